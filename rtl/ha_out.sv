// ============================================================================
// ha_out.sv : record SRAM, output credits and message formatting
// ============================================================================

module ha_out
  import ha_pkg::*;
#(
  parameter int ENTRIES = SLICE_ENTRIES
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            record_write,
  input  logic [INDEX_W-1:0]              record_write_index,
  input  logic [1:0]                      record_type,
  input  logic [NODE_W-1:0]               record_node,
  input  logic [ADDR_W-1:0]               record_address,

  input  logic                            record_read_clock_enable,
  input  logic                            record_read_enable,
  input  logic [INDEX_W-1:0]              record_read_index,

  input  logic                            pick_valid_q,
  input  logic [INDEX_W-1:0]              pick_index_q,
  input  logic                            pick_answer_q,
  input  logic [1:0]                      pick_type_q,
  input  logic                            pick_acknowledge_q,
  input  logic                            pick_memory_q,

  input  logic [ENTRIES-1:0][NODE_W-1:0]  node,
  input  logic [ENTRIES-1:0][1:0]         answer_type,
  input  logic [ENTRIES-1:0][INDEX_W-1:0] answer_target,

  input  logic                            cmp_credit,
  input  logic                            mem_credit,
  output logic                            room,

  output logic                            cmp_valid,
  output logic [SLICE_CMP_W-1:0]          cmp_data,
  output logic                            mem_valid,
  output logic [SLICE_MEM_W-1:0]          mem_data
);

  // --------------------------------------------------------------- record SRAM
  localparam int RECORD_NODE_LSB = ADDR_W;
  localparam int RECORD_TYPE_LSB = ADDR_W + NODE_W;
  localparam int RECORD_W        = ADDR_W + NODE_W + 2;

  logic [63:0] record_word;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] record_data;
  // verilator lint_on UNUSEDSIGNAL

  assign record_word = {{(64 - RECORD_W){1'b0}}, record_type, record_node, record_address};

  ha_sram_1r1w_64x64 u_record_sram (
    .clk               (clk),
    .scan_en           (scan_en),
    .read_clock_enable (record_read_clock_enable),
    .read_enable       (record_read_enable),
    .read_address      (record_read_index),
    .read_data         (record_data),
    .write_enable      (record_write),
    .write_address     (record_write_index),
    .write_data        (record_word),
    .write_mask        ('1)
  );

  // --------------------------------------------------------------- credits
  // A credit is taken when the pick is registered, so the pick in flight is
  // subtracted before the next one is allowed.
  localparam logic [2:0] CREDITS = 3'(SKID_CREDITS);

  logic [2:0] cmp_credits_q;
  logic [2:0] mem_credits_q;
  logic       cmp_take;
  logic       mem_take;

  assign cmp_take = pick_valid_q;
  assign mem_take = pick_valid_q && pick_memory_q;
  assign room     = cmp_credits_q > {2'b0, cmp_take} && mem_credits_q > {2'b0, mem_take};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_credits_q <= CREDITS;
      mem_credits_q <= CREDITS;
    end else begin
      cmp_credits_q <= cmp_credits_q - {2'b0, cmp_take} + {2'b0, cmp_credit};
      mem_credits_q <= mem_credits_q - {2'b0, mem_take} + {2'b0, mem_credit};
    end
  end

  // --------------------------------------------------------------- entry fields
  logic [ENTRIES-1:0] pick_select;
  logic [ENTRIES-1:0] target_select;
  logic [NODE_W-1:0]  entry_node;
  logic [1:0]         entry_answer_type;
  logic [INDEX_W-1:0] entry_answer_target;
  logic [NODE_W-1:0]  target_node;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_pick_select
    assign pick_select[e] = pick_index_q == INDEX_W'(e);
  end

  always_comb begin
    entry_node          = '0;
    entry_answer_type   = '0;
    entry_answer_target = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      entry_node          = entry_node | (node[e] & {NODE_W{pick_select[e]}});
      entry_answer_type   = entry_answer_type | (answer_type[e] & {2{pick_select[e]}});
      entry_answer_target = entry_answer_target | (answer_target[e] & {INDEX_W{pick_select[e]}});
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_target_select
    assign target_select[e] = entry_answer_target == INDEX_W'(e);
  end

  always_comb begin
    target_node = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      target_node = target_node | (node[e] & {NODE_W{target_select[e]}});
    end
  end

  // --------------------------------------------------------------- formatting
  logic                   forward;
  logic [SLICE_CMP_W-1:0] completion;
  logic [SLICE_MEM_W-1:0] command;

  assign forward = pick_answer_q && entry_answer_type[1];

  always_comb begin
    completion = '0;
    completion[CMP_TYPE_LSB +: 2]           = pick_answer_q ? entry_answer_type : pick_type_q;
    completion[CMP_NODE_LSB +: NODE_W]      = entry_node;
    completion[CMP_INDEX_LSB +: INDEX_W]    = pick_index_q;
    completion[CMP_ACK_BIT]                 = !pick_answer_q && pick_acknowledge_q;
    completion[CMP_FWD_NODE_LSB +: NODE_W]  = forward ? target_node : '0;
    completion[CMP_FWD_INDEX_LSB +: INDEX_W] = forward ? entry_answer_target : '0;
  end

  always_comb begin
    command = '0;
    command[MEM_TYPE_BIT]            = record_data[RECORD_TYPE_LSB +: 2] == WB ? MEM_WR : MEM_RD;
    command[MEM_ADDR_LSB +: ADDR_W]  = record_data[ADDR_W-1:0];
    command[MEM_NODE_LSB +: NODE_W]  = record_data[RECORD_NODE_LSB +: NODE_W];
    command[MEM_INDEX_LSB +: INDEX_W] = pick_index_q;
  end

  // --------------------------------------------------------------- output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_valid <= 1'b0;
      mem_valid <= 1'b0;
    end else begin
      cmp_valid <= pick_valid_q;
      mem_valid <= pick_valid_q && pick_memory_q;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid_q) begin
      cmp_data <= completion;
    end
    if (mem_take) begin
      mem_data <= command;
    end
  end

endmodule
