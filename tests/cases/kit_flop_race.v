// ============================================================================
// kit_flop_race.v : flop pair across a gated clock branch
// ============================================================================

// An ungated launch flop drives a flop behind a clock gate and a branch of
// four tree buffers. Every cell has zero delay, so the capture flop must
// still take the launch flop's output of the cycle before.
module kit_flop_race (
  input  clk,
  input  d,
  output launch_qn,
  output capture_qn
);

  wire tie_low;
  wire tie_high;
  wire gated_clk;
  wire [2:0] tree_clk;
  wire leaf_clk;

  TIELOx1_ASAP7_75t_R u_tie_low  (.L(tie_low));
  TIEHIx1_ASAP7_75t_R u_tie_high (.H(tie_high));

  SDFHx1_ASAP7_75t_R u_launch (
    .CLK (clk),
    .D   (d),
    .SE  (tie_low),
    .SI  (tie_low),
    .QN  (launch_qn)
  );

  ICGx1_ASAP7_75t_R u_gate (
    .CLK  (clk),
    .ENA  (tie_high),
    .SE   (tie_low),
    .GCLK (gated_clk)
  );

  BUFx2_ASAP7_75t_R u_tree0 (
    .A (gated_clk),
    .Y (tree_clk[0])
  );

  BUFx2_ASAP7_75t_R u_tree1 (
    .A (tree_clk[0]),
    .Y (tree_clk[1])
  );

  BUFx2_ASAP7_75t_R u_tree2 (
    .A (tree_clk[1]),
    .Y (tree_clk[2])
  );

  BUFx2_ASAP7_75t_R u_tree3 (
    .A (tree_clk[2]),
    .Y (leaf_clk)
  );

  SDFHx1_ASAP7_75t_R u_capture (
    .CLK (leaf_clk),
    .D   (launch_qn),
    .SE  (tie_low),
    .SI  (tie_low),
    .QN  (capture_qn)
  );

endmodule
