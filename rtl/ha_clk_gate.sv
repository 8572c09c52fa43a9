// ============================================================================
// ha_clk_gate.sv : integrated clock gate with scan enable
// ============================================================================

// DRIVE 2 is for a gate that drives a register-file clock pin, whose load
// and wire take an ICGx1 over the kit's slew limit.
module ha_clk_gate #(
  parameter int DRIVE = 1
) (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  if (DRIVE == 2) begin : g_double
    ICGx2_ASAP7_75t_R u_icg (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (scan_en),
      .GCLK (gated_clk)
    );
  end else begin : g_single
    ICGx1_ASAP7_75t_R u_icg (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (scan_en),
      .GCLK (gated_clk)
    );
  end

endmodule
