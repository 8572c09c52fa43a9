// ============================================================================
// scan_shift.sv : shift through every scan chain of a netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_bench #(
  parameter int SLICE_FLOPS = 0,
  parameter int TOP_FLOPS   = 0,
  parameter int CYCLES      = 0
);

`ifdef TOP_LEVEL
  localparam int CHAINS = 36;
`else
  localparam int CHAINS = 4;
`endif

  localparam int SLICE_CHAINS = 4;
  localparam int WINDOW       = 256;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // ---------------------------------------------------------------- netlist
  // Every other input is held at 0. The reset ports are released, which the
  // top's test mode also forces at its synchronizers.
`ifdef TOP_LEVEL
  ha_top dut (
    .clk_core         (1'b0),
    .clk_reg          (1'b0),
    .clk_scan         (clk),
    .rst_core_n       (1'b1),
    .rst_reg_n        (1'b1),
    .test_mode        (1'b1),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .mesh_req_valid   (1'b0),
    .mesh_req_data    ('0),
    .mesh_req_credit  (),
    .mesh_rsp0_valid  (1'b0),
    .mesh_rsp0_data   ('0),
    .mesh_rsp0_credit (),
    .mesh_rsp1_valid  (1'b0),
    .mesh_rsp1_data   ('0),
    .mesh_rsp1_credit (),
    .mesh_cmp_valid   (),
    .mesh_cmp_data    (),
    .mesh_cmp_credit  (1'b0),
    .mesh_mem_valid   (),
    .mesh_mem_data    (),
    .mesh_mem_credit  (1'b0),
    .reg_req          (1'b0),
    .reg_write        (1'b0),
    .reg_addr         ('0),
    .reg_wdata        ('0),
    .reg_ack          (),
    .reg_rdata        ()
  );
`else
  ha_slice dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .cfg_participants ('0),
    .req_valid        (1'b0),
    .req_data         ('0),
    .rsp_valid        (1'b0),
    .rsp_data         ('0),
    .cmp_valid        (),
    .cmp_data         (),
    .cmp_credit       (1'b0),
    .mem_valid        (),
    .mem_data         (),
    .mem_credit       (1'b0),
    .busy             (),
    .error_set        (),
    .count_req        (),
    .count_cmp        ()
  );
`endif

  // ---------------------------------------------------------------- shift
  // Each chain gets its own pseudo-random stream, so that a chain that comes
  // out on another chain's output is told apart from one that comes out late.
  bit          shifted  [CHAINS][CYCLES];
  bit          observed [CHAINS][CYCLES];
  logic [31:0] stream   [CHAINS];

  function automatic logic [31:0] xorshift(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  task automatic shift_all();
    for (int chain = 0; chain < CHAINS; chain++) begin
      stream[chain] = 32'h9e37_79b9 ^ (32'(chain + 1) * 32'h0101_0101);
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        stream[chain]          = xorshift(stream[chain]);
        shifted[chain][cycle]  = stream[chain][16];
        scan_in[chain]         = stream[chain][16];
      end
      #5 clk = 1'b1;
      #5 clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
      end
    end
  endtask

  // ---------------------------------------------------------------- delay search
  // After edge t a chain of n flops shows the bit shifted in at edge t-n+1,
  // inverted when n is odd. The bits before the first full pass are the
  // flops' initial state and are not compared.
  function automatic bit follows(int output_chain, int input_chain, int length, bit inverted);
    for (int cycle = length - 1; cycle < CYCLES; cycle++) begin
      if (observed[output_chain][cycle] != (shifted[input_chain][cycle - length + 1] ^ inverted)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  int length   [CHAINS];
  bit inverted [CHAINS];
  int source   [CHAINS];

  task automatic find_delay(int output_chain);
    length[output_chain] = 0;
    source[output_chain] = -1;
    for (int offset = 0; offset < CHAINS; offset++) begin
      int input_chain = (output_chain + offset) % CHAINS;
      for (int candidate = 1; candidate + WINDOW <= CYCLES; candidate++) begin
        bit parity = observed[output_chain][candidate - 1] ^ shifted[input_chain][0];
        if (follows(output_chain, input_chain, candidate, parity)) begin
          length[output_chain]   = candidate;
          inverted[output_chain] = parity;
          source[output_chain]   = input_chain;
          return;
        end
      end
    end
  endtask

  // ---------------------------------------------------------------- judgement
  int    failures = 0;
  string first_failure;

  task automatic fail(string message);
    $display("scan_shift: %s", message);
    if (failures == 0) first_failure = message;
    failures++;
  endtask

  // A group of chains shares one partition's scan flops. The stitcher gives
  // every chain of a domain an equal share, so lengths differ by one at most.
  task automatic check_group(string name, int first, int count, int balanced, int flops);
    int total   = 0;
    int longest = 0;
    int shortest = CYCLES;
    for (int chain = first; chain < first + count; chain++) begin
      total += length[chain];
      if (chain < first + balanced) begin
        longest  = (length[chain] > longest) ? length[chain] : longest;
        shortest = (length[chain] < shortest) ? length[chain] : shortest;
      end
    end
    if (total != flops) begin
      fail($sformatf("%s chains hold %0d flops of %0d", name, total, flops));
    end
    if (longest - shortest > 1) begin
      fail($sformatf("%s chains range from %0d to %0d flops", name, shortest, longest));
    end
  endtask

  initial begin
    if (CYCLES < WINDOW + 1 || SLICE_FLOPS == 0) begin
      $display("SCAN SHIFT FAIL: bench parameters not set");
      $finish;
    end

    shift_all();

    for (int chain = 0; chain < CHAINS; chain++) begin
      find_delay(chain);
      if (source[chain] < 0) begin
        fail($sformatf("chain %0d: scan_out[%0d] follows no scan input", chain, chain));
      end else if (source[chain] != chain) begin
        fail($sformatf("chain %0d: scan_out[%0d] carries scan_in[%0d] after %0d cycles",
                       chain, chain, source[chain], length[chain]));
      end else begin
        $display("chain %2d  %5d flops  %s", chain, length[chain],
                 inverted[chain] ? "inverting" : "non-inverting");
        if (inverted[chain] != length[chain][0]) begin
          fail($sformatf("chain %0d: %0d flops but %s", chain, length[chain],
                         inverted[chain] ? "inverting" : "non-inverting"));
        end
      end
    end

`ifdef TOP_LEVEL
    for (int slice = 0; slice < 8; slice++) begin
      check_group($sformatf("slice %0d", slice), slice * SLICE_CHAINS, SLICE_CHAINS, SLICE_CHAINS,
                  SLICE_FLOPS);
    end
    check_group("top", 32, 4, 3, TOP_FLOPS);
`else
    check_group("slice", 0, SLICE_CHAINS, SLICE_CHAINS, SLICE_FLOPS);
`endif

    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end else begin
      $display("SCAN SHIFT FAIL: %s%s", first_failure,
               (failures > 1) ? $sformatf(" (and %0d more)", failures - 1) : "");
    end
    $finish;
  end

endmodule
