// ============================================================================
// kit_flop_race_tb.sv : stimulus of the gated flop pair
// ============================================================================

`timescale 1ns/1ps

module kit_flop_race_tb;

  logic clk = 1'b0;
  logic d   = 1'b0;
  wire  launch_qn;
  wire  capture_qn;

  kit_flop_race dut (
    .clk        (clk),
    .d          (d),
    .launch_qn  (launch_qn),
    .capture_qn (capture_qn)
  );

  always #5 clk = ~clk;

  // The capture flop must take the launch flop's output of the cycle before
  logic launch_before;
  int   errors = 0;

  initial begin
    repeat (2) @(negedge clk);
    for (int cycle = 0; cycle < 16; cycle++) begin
      launch_before = launch_qn;
      d = cycle[0] ^ cycle[2];
      @(negedge clk);
      if (capture_qn !== ~launch_before) begin
        if (errors == 0)
          $display("cycle %0d: capture_qn %b after launch_qn %b, the capture flop took the launch flop's new value",
                   cycle, capture_qn, launch_before);
        errors++;
      end
    end
    if (errors == 0) $display("KIT FLOP RACE PASS");
    else             $display("KIT FLOP RACE FAIL: %0d of 16 cycles", errors);
    $finish;
  end

endmodule
