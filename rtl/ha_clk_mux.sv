// ============================================================================
// ha_clk_mux.sv : clock multiplexer at a domain root
// ============================================================================

module ha_clk_mux (
  input  logic clk_in,
  input  logic clk_scan,
  input  logic test_mode,
  output logic clk_out
);

  logic mode_n;

  // The kit has no multiplexer cell, so the select is built from an AND-OR.
  // test_mode is static in every mode, so the mux needs no glitch protection.
  INVx2_ASAP7_75t_R u_select_inverter (
    .A (test_mode),
    .Y (mode_n)
  );

  AO22x2_ASAP7_75t_R u_select (
    .A1 (clk_in),
    .A2 (mode_n),
    .B1 (clk_scan),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
