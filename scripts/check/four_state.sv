// ============================================================================
// four_state.sv : control outputs known after reset, both levels
// ============================================================================

`timescale 1ps / 1ps

// ---------------------------------------------------------------- slice
module four_state_slice;

  localparam int CORE_PERIOD = 1250;

  // Message data is unknown whenever its valid is 0, as the interface allows
  logic        clk       = 1'b0;
  logic        rst_n     = 1'b0;
  logic        req_valid = 1'b0;
  logic [58:0] req_data  = 'x;
  logic        rsp_valid = 1'b0;
  logic [27:0] rsp_data  = 'x;

  logic [3:0]  scan_out;
  logic        cmp_valid;
  logic [27:0] cmp_data;
  logic        mem_valid;
  logic [57:0] mem_data;
  logic        busy;
  logic [5:0]  error_set;
  logic        count_req;
  logic        count_cmp;

  ha_slice dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .scan_in          (4'b0),
    .scan_out         (scan_out),
    .cfg_participants (32'h0000_000b),
    .req_valid        (req_valid),
    .req_data         (req_data),
    .rsp_valid        (rsp_valid),
    .rsp_data         (rsp_data),
    .cmp_valid        (cmp_valid),
    .cmp_data         (cmp_data),
    .cmp_credit       (1'b0),
    .mem_valid        (mem_valid),
    .mem_data         (mem_data),
    .mem_credit       (1'b0),
    .busy             (busy),
    .error_set        (error_set),
    .count_req        (count_req),
    .count_cmp        (count_cmp)
  );

  always #(CORE_PERIOD / 2) clk = ~clk;

  // ---------------------------------------------------------------- checker
  // Outputs are sampled on the rising edge, so they hold the previous cycle's
  // values. Data counts only while its valid is 1.
  localparam int SIGNALS = 9;

  bit    checking    = 1'b0;
  int    cycles      = 0;
  int    unknown     = 0;
  int    completions = 0;
  int    commands    = 0;
  string signal_name  [SIGNALS];
  int    unknown_count[SIGNALS];
  int    first_cycle  [SIGNALS];
  string unknown_names;

  task automatic expect_known(int index, string name, logic [63:0] value);
    signal_name[index] = name;
    if ($isunknown(value)) begin
      unknown++;
      if (unknown_count[index] == 0) begin
        first_cycle[index] = cycles;
        $display("four_state slice: cycle %0d: %s is %b", cycles, name, value);
      end
      unknown_count[index]++;
    end
  endtask

  always @(posedge clk) begin
    if (checking) begin
      cycles++;
      expect_known(0, "scan_out", 64'(scan_out));
      expect_known(1, "cmp_valid", 64'(cmp_valid));
      expect_known(2, "mem_valid", 64'(mem_valid));
      expect_known(3, "busy", 64'(busy));
      expect_known(4, "error_set", 64'(error_set));
      expect_known(5, "count_req", 64'(count_req));
      expect_known(6, "count_cmp", 64'(count_cmp));
      if (cmp_valid === 1'b1) expect_known(7, "cmp_data", 64'(cmp_data));
      if (mem_valid === 1'b1) expect_known(8, "mem_data", 64'(mem_data));
      if (mem_valid === 1'b1) expect_command(mem_data);
      completions += int'(cmp_valid === 1'b1);
      commands    += int'(mem_valid === 1'b1);
    end
  end

  // The writeback's record is written over an unknown word, and its MEM_WR
  // must carry its own line. The read's MEM_RD follows.
  localparam logic [57:0] WRITEBACK_COMMAND = {6'd5, 5'd3, 46'h0123_4567_89ab, 1'b1};
  localparam logic [57:0] READ_COMMAND      = {6'd6, 5'd3, 46'h0fed_cba9_8765, 1'b0};

  int    wrong_commands = 0;
  string wrong_command  = "";

  task automatic expect_command(logic [57:0] command);
    logic [57:0] expected;
    expected = (commands == 0) ? WRITEBACK_COMMAND : READ_COMMAND;
    if (command !== expected || commands > 1) begin
      if (wrong_commands == 0)
        wrong_command = $sformatf("memory command %0d is %h, expected %h", commands, command, expected);
      wrong_commands++;
    end
  endtask

  function automatic string summary();
    string names = "";
    for (int index = 0; index < SIGNALS; index++) begin
      if (unknown_count[index] != 0) begin
        $display("four_state slice: %s unknown in %0d of %0d cycles, first in cycle %0d",
                 signal_name[index], unknown_count[index], cycles, first_cycle[index]);
        names = {names, (names == "") ? "" : ", ", signal_name[index]};
      end
    end
    return names;
  endfunction

  // ---------------------------------------------------------------- messages
  function automatic logic [58:0] request(logic [1:0] kind, logic [4:0] node, logic [5:0] index,
                                          logic [45:0] address);
    return {address, index, node, kind};
  endfunction

  function automatic logic [27:0] response(logic [2:0] kind, logic [4:0] responder,
                                           logic [4:0] requester, logic [5:0] index);
    return {6'd0, index, 3'd0, requester, responder, kind};
  endfunction

  task automatic send_request(logic [58:0] message);
    @(negedge clk);
    req_valid = 1'b1;
    req_data  = message;
    @(negedge clk);
    req_valid = 1'b0;
    req_data  = 'x;
  endtask

  task automatic send_response(logic [27:0] message);
    @(negedge clk);
    rsp_valid = 1'b1;
    rsp_data  = message;
    @(negedge clk);
    rsp_valid = 1'b0;
    rsp_data  = 'x;
  endtask

  // ---------------------------------------------------------------- sequence
  // The slice retimes rst_n by one flop, so checking starts on the third
  // cycle of reset.
  initial begin
    repeat (3) @(negedge clk);
    checking = 1'b1;
    repeat (7) @(negedge clk);
    rst_n = 1'b1;
    repeat (24) @(negedge clk);

    // writeback, then a read that draws responses from nodes 0 and 1
    send_request(request(2'd2, 5'd3, 6'd5, 46'h0123_4567_89ab));
    send_request(request(2'd0, 5'd3, 6'd6, 46'h0fed_cba9_8765));
    send_response(response(3'd0, 5'd0, 5'd3, 6'd6));
    send_response(response(3'd1, 5'd1, 5'd3, 6'd6));
    repeat (32) @(negedge clk);

    unknown_names = summary();
    if (unknown != 0) begin
      $display("FOUR STATE slice FAIL: %s unknown after reset (%0d samples in %0d cycles)",
               unknown_names, unknown, cycles);
    end else if (wrong_commands != 0 || commands != 2) begin
      $display("FOUR STATE slice FAIL: %0d memory commands, %0d wrong, %s", commands, wrong_commands, wrong_command);
    end else begin
      $display("FOUR STATE slice PASS: every control output known in %0d cycles (%0d completions, %0d memory commands)",
               cycles, completions, commands);
    end
    $finish;
  end

endmodule

// ---------------------------------------------------------------- top
module four_state_top;

  localparam int CORE_PERIOD = 1250;
  localparam int REG_PERIOD  = 10000;

  // Message data is unknown whenever its valid is 0, and the register port's
  // address, data and direction whenever reg_req is 0
  logic        clk_core        = 1'b0;
  logic        clk_reg         = 1'b0;
  logic        rst_core_n      = 1'b0;
  logic        rst_reg_n       = 1'b0;
  logic        mesh_req_valid  = 1'b0;
  logic [95:0] mesh_req_data   = 'x;
  logic        mesh_rsp0_valid = 1'b0;
  logic [31:0] mesh_rsp0_data  = 'x;
  logic        mesh_rsp1_valid = 1'b0;
  logic [31:0] mesh_rsp1_data  = 'x;
  logic        reg_req         = 1'b0;
  logic        reg_write       = 1'bx;
  logic [15:0] reg_addr        = 'x;
  logic [31:0] reg_wdata       = 'x;

  logic [35:0] scan_out;
  logic        mesh_req_credit;
  logic        mesh_rsp0_credit;
  logic        mesh_rsp1_credit;
  logic        mesh_cmp_valid;
  logic [71:0] mesh_cmp_data;
  logic        mesh_mem_valid;
  logic [63:0] mesh_mem_data;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  ha_top dut (
    .clk_core         (clk_core),
    .clk_reg          (clk_reg),
    .clk_scan         (1'b0),
    .rst_core_n       (rst_core_n),
    .rst_reg_n        (rst_reg_n),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (36'b0),
    .scan_out         (scan_out),
    .mesh_req_valid   (mesh_req_valid),
    .mesh_req_data    (mesh_req_data),
    .mesh_req_credit  (mesh_req_credit),
    .mesh_rsp0_valid  (mesh_rsp0_valid),
    .mesh_rsp0_data   (mesh_rsp0_data),
    .mesh_rsp0_credit (mesh_rsp0_credit),
    .mesh_rsp1_valid  (mesh_rsp1_valid),
    .mesh_rsp1_data   (mesh_rsp1_data),
    .mesh_rsp1_credit (mesh_rsp1_credit),
    .mesh_cmp_valid   (mesh_cmp_valid),
    .mesh_cmp_data    (mesh_cmp_data),
    .mesh_cmp_credit  (1'b0),
    .mesh_mem_valid   (mesh_mem_valid),
    .mesh_mem_data    (mesh_mem_data),
    .mesh_mem_credit  (1'b0),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata)
  );

  // The register clock starts out of phase with the core clock
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #3100;
    forever #(REG_PERIOD / 2) clk_reg = ~clk_reg;
  end

  // ---------------------------------------------------------------- checker
  localparam int SIGNALS = 10;

  bit    checking    = 1'b0;
  int    cycles      = 0;
  int    unknown     = 0;
  int    completions = 0;
  int    commands    = 0;
  string signal_name  [SIGNALS];
  int    unknown_count[SIGNALS];
  int    first_cycle  [SIGNALS];
  string unknown_names;

  task automatic expect_known(int index, string name, logic [71:0] value);
    signal_name[index] = name;
    if ($isunknown(value)) begin
      unknown++;
      if (unknown_count[index] == 0) begin
        first_cycle[index] = cycles;
        $display("four_state top: core cycle %0d: %s is %b", cycles, name, value);
      end
      unknown_count[index]++;
    end
  endtask

  always @(posedge clk_core) begin
    if (checking) begin
      cycles++;
      expect_known(0, "scan_out", 72'(scan_out));
      expect_known(1, "mesh_req_credit", 72'(mesh_req_credit));
      expect_known(2, "mesh_rsp0_credit", 72'(mesh_rsp0_credit));
      expect_known(3, "mesh_rsp1_credit", 72'(mesh_rsp1_credit));
      expect_known(4, "mesh_cmp_valid", 72'(mesh_cmp_valid));
      expect_known(5, "mesh_mem_valid", 72'(mesh_mem_valid));
      if (mesh_cmp_valid === 1'b1) expect_known(6, "mesh_cmp_data", 72'(mesh_cmp_data));
      if (mesh_mem_valid === 1'b1) expect_known(7, "mesh_mem_data", 72'(mesh_mem_data));
      if (mesh_mem_valid === 1'b1) expect_command(mesh_mem_data);
      completions += int'(mesh_cmp_valid === 1'b1);
      commands    += int'(mesh_mem_valid === 1'b1);
    end
  end

  // reg_ack and reg_rdata are counted in register cycles
  always @(posedge clk_reg) begin
    if (checking) begin
      expect_known(8, "reg_ack", 72'(reg_ack));
      if (reg_ack === 1'b1) expect_known(9, "reg_rdata", 72'(reg_rdata));
    end
  end

  function automatic string summary();
    string names = "";
    for (int index = 0; index < SIGNALS; index++) begin
      if (unknown_count[index] != 0) begin
        $display("four_state top: %s unknown in %0d samples, first in core cycle %0d",
                 signal_name[index], unknown_count[index], first_cycle[index]);
        names = {names, (names == "") ? "" : ", ", signal_name[index]};
      end
    end
    return names;
  endfunction

  // ---------------------------------------------------------------- register port
  int lost_accesses = 0;

  task automatic register_access(logic write, logic [15:0] address, logic [31:0] data);
    @(negedge clk_reg);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = write ? data : 'x;
    for (int wait_cycles = 0; wait_cycles < 32 && reg_ack !== 1'b1; wait_cycles++) begin
      @(negedge clk_reg);
    end
    if (reg_ack !== 1'b1) lost_accesses++;
    reg_req   = 1'b0;
    reg_write = 1'bx;
    reg_addr  = 'x;
    reg_wdata = 'x;
    for (int wait_cycles = 0; wait_cycles < 32 && reg_ack !== 1'b0; wait_cycles++) begin
      @(negedge clk_reg);
    end
  endtask

  // ---------------------------------------------------------------- messages
  function automatic logic [2:0] home_slice(logic [45:0] address);
    logic [2:0] slice = '0;
    for (int bit_index = 0; bit_index < 46; bit_index++) begin
      slice[bit_index % 3] ^= address[bit_index];
    end
    return slice;
  endfunction

  task automatic send_request(logic [1:0] kind, logic [4:0] node, logic [5:0] index,
                              logic [45:0] address);
    @(negedge clk_core);
    mesh_req_valid = 1'b1;
    mesh_req_data  = {37'd0, address, index, node, kind};
    @(negedge clk_core);
    mesh_req_valid = 1'b0;
    mesh_req_data  = 'x;
  endtask

  function automatic logic [31:0] response(logic [2:0] kind, logic [4:0] responder,
                                           logic [4:0] requester, logic [2:0] slice,
                                           logic [5:0] index);
    return {4'd0, 6'd0, index, slice, requester, responder, kind};
  endfunction

  // ---------------------------------------------------------------- sequence
  // Both resets are asserted from the start and released away from the clock
  // edges, the core's first. Checking starts once both domains have seen two
  // edges of their own clock in reset.
  localparam logic [45:0] WRITEBACK_LINE = 46'h0123_4567_89ab;
  localparam logic [45:0] READ_LINE      = 46'h0fed_cba9_8765;

  // The first message after reset is a writeback on an entry whose record is
  // unknown, and its MEM_WR must carry its own line. The read's MEM_RD follows.
  int    wrong_commands = 0;
  string wrong_command  = "";

  task automatic expect_command(logic [63:0] command);
    logic [63:0] expected;
    if (commands == 0) expected = {3'd0, home_slice(WRITEBACK_LINE), 6'd5, 5'd3, WRITEBACK_LINE, 1'b1};
    else               expected = {3'd0, home_slice(READ_LINE), 6'd6, 5'd3, READ_LINE, 1'b0};
    if (command !== expected || commands > 1) begin
      if (wrong_commands == 0)
        wrong_command = $sformatf("memory command %0d is %h, expected %h", commands, command, expected);
      wrong_commands++;
    end
  endtask

  initial begin
    #24000;
    checking = 1'b1;
    #16300;
    rst_core_n = 1'b1;
    #5400;
    rst_reg_n = 1'b1;
    repeat (24) @(negedge clk_core);

    // participants 0, 1 and 3, then enable, then a status read
    register_access(1'b1, 16'h000c, 32'h0000_000b);
    register_access(1'b1, 16'h0004, 32'h0000_0001);
    register_access(1'b0, 16'h0008, 'x);
    repeat (16) @(negedge clk_core);

    // writeback, then a read that draws responses from nodes 0 and 1
    send_request(2'd2, 5'd3, 6'd5, WRITEBACK_LINE);
    send_request(2'd0, 5'd3, 6'd6, READ_LINE);
    @(negedge clk_core);
    mesh_rsp0_valid = 1'b1;
    mesh_rsp0_data  = response(3'd0, 5'd0, 5'd3, home_slice(READ_LINE), 6'd6);
    mesh_rsp1_valid = 1'b1;
    mesh_rsp1_data  = response(3'd1, 5'd1, 5'd3, home_slice(READ_LINE), 6'd6);
    @(negedge clk_core);
    mesh_rsp0_valid = 1'b0;
    mesh_rsp0_data  = 'x;
    mesh_rsp1_valid = 1'b0;
    mesh_rsp1_data  = 'x;
    repeat (48) @(negedge clk_core);

    unknown_names = summary();
    if (unknown != 0) begin
      $display("FOUR STATE top FAIL: %s unknown after reset (%0d samples in %0d core cycles)",
               unknown_names, unknown, cycles);
    end else if (lost_accesses != 0) begin
      $display("FOUR STATE top FAIL: %0d register accesses without an acknowledge", lost_accesses);
    end else if (wrong_commands != 0 || commands != 2) begin
      $display("FOUR STATE top FAIL: %0d memory commands, %0d wrong, %s", commands, wrong_commands, wrong_command);
    end else begin
      $display("FOUR STATE top PASS: every control output known in %0d core cycles (%0d completions, %0d memory commands)",
               cycles, completions, commands);
    end
    $finish;
  end

endmodule
