// ============================================================================
// ha_rst_sync.sv : reset synchronizer, asynchronous assertion
// ============================================================================

module ha_rst_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic first_n;
  logic second_n;

  // Both stages have an inverted output. The first is cleared by the reset
  // and loads 1, the second is set by it and loads the first's output, so
  // second_n is low in reset and rises on the second edge after release.
  DFFASRHQNx1_ASAP7_75t_R u_first_stage (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_in_n),
    .SETN   (1'b1),
    .QN     (first_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second_stage (
    .CLK    (clk),
    .D      (first_n),
    .RESETN (1'b1),
    .SETN   (rst_in_n),
    .QN     (second_n)
  );

  // Held released in test mode, so that no synchronous reset blocks a shift
  assign rst_out_n = second_n | test_mode;

endmodule
