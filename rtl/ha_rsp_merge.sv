// ============================================================================
// ha_rsp_merge.sv : response register, bit merge and completion check
// ============================================================================

module ha_rsp_merge
  import ha_pkg::*;
#(
  parameter int ENTRIES = SLICE_ENTRIES
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic                           rsp_valid,
  // the home slice field has done its work in the top
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SLICE_RSP_W-1:0]         rsp_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [NODES-1:0]               participants,

  input  logic [ENTRIES-1:0]             live,
  input  logic [ENTRIES-1:0]             request_in,
  input  logic [ENTRIES-1:0]             writeback,
  input  logic [ENTRIES-1:0]             served,
  input  logic [ENTRIES-1:0]             answering,
  input  logic [ENTRIES-1:0][NODE_W-1:0] node,
  input  logic [ENTRIES-1:0]             retire,

  output logic                           read_ack_valid,
  output logic [INDEX_W-1:0]             read_index,

  output logic                           merge_valid,
  output logic [2:0]                     merge_type,
  output logic [INDEX_W-1:0]             merge_index,
  output logic [NODE_W-1:0]              merge_requester,
  output logic [INDEX_W-1:0]             merge_conflictor,
  output logic                           merge_complete,
  output logic [ERROR_W-1:0]             response_error,

  output logic [ENTRIES-1:0]             became_live_response,
  output logic [ENTRIES-1:0]             response_in_flight
);

  localparam logic [INDEX_W-1:0] LAST_INDEX = INDEX_W'(ENTRIES - 1);

  // --------------------------------------------------------------- input register
  logic               response_valid_q;
  logic [2:0]         response_type_q;
  logic [NODE_W-1:0]  response_responder_q;
  logic [NODE_W-1:0]  response_requester_q;
  logic [INDEX_W-1:0] response_index_q;
  logic [INDEX_W-1:0] response_conflictor_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid_q <= 1'b0;
    end else begin
      response_valid_q <= rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_valid) begin
      response_type_q       <= rsp_data[RSP_TYPE_LSB +: 3];
      response_responder_q  <= rsp_data[RSP_RESPONDER_LSB +: NODE_W];
      response_requester_q  <= rsp_data[RSP_REQUESTER_LSB +: NODE_W];
      response_index_q      <= rsp_data[RSP_INDEX_LSB +: INDEX_W];
      response_conflictor_q <= rsp_data[RSP_CONFLICTOR_LSB +: INDEX_W];
    end
  end

  // --------------------------------------------------------------- field checks
  logic               input_bad_type;
  logic               input_bad_index;
  logic               input_ok;
  logic               input_ack;
  logic [ENTRIES-1:0] input_select;
  logic               input_fresh;

  assign input_bad_type  = response_valid_q && response_type_q > ACK_CNFLT;
  assign input_bad_index = response_valid_q && !input_bad_type
                           && (response_index_q > LAST_INDEX
                               || (response_type_q == RSP_CNFLT && response_conflictor_q > LAST_INDEX));
  assign input_ok        = response_valid_q && !input_bad_type && !input_bad_index;
  assign input_ack       = response_type_q == ACK_CNFLT;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_input_select
    assign input_select[e] = response_index_q == INDEX_W'(e);
  end

  // --------------------------------------------------------------- stale words
  // The response word is not cleared at retirement. The first response taken
  // in afterwards ignores the stored word and writes the whole word, even when
  // it is dropped, so the flag can clear here before the checks are done.
  logic [ENTRIES-1:0] stale_q;

  assign input_fresh = |(input_select & stale_q);

  for (genvar e = 0; e < ENTRIES; e++) begin : g_stale
    always_ff @(posedge clk) begin
      if (!rst_n || retire[e]) begin
        stale_q[e] <= 1'b1;
      end else if (input_ok && !input_ack && input_select[e]) begin
        stale_q[e] <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------- response SRAM
  logic        sram_read_enable;
  logic [63:0] sram_read_data;

  logic               merge_write_q;
  logic [INDEX_W-1:0] merge_index_q;
  logic [63:0]        merge_word_q;
  logic [63:0]        merge_mask_q;

  assign sram_read_enable = input_ok && !input_ack && !input_fresh;

  ha_sram_1r1w_64x64 u_response_sram (
    .clk               (clk),
    .scan_en           (scan_en),
    .read_clock_enable (sram_read_enable),
    .read_enable       (sram_read_enable),
    .read_address      (response_index_q),
    .read_data         (sram_read_data),
    .write_enable      (merge_write_q),
    .write_address     (merge_index_q),
    .write_data        (merge_word_q),
    .write_mask        (merge_mask_q)
  );

  // --------------------------------------------------------------- read stage
  logic               read_valid_q;
  logic               read_ack_q;
  logic               read_fresh_q;
  logic               read_bad_type_q;
  logic               read_bad_index_q;
  logic [2:0]         read_type_q;
  logic [NODE_W-1:0]  read_responder_q;
  logic [NODE_W-1:0]  read_requester_q;
  logic [INDEX_W-1:0] read_index_q;
  logic [INDEX_W-1:0] read_conflictor_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q     <= 1'b0;
      read_bad_type_q  <= 1'b0;
      read_bad_index_q <= 1'b0;
    end else begin
      read_valid_q     <= input_ok;
      read_bad_type_q  <= input_bad_type;
      read_bad_index_q <= input_bad_index;
    end
  end

  always_ff @(posedge clk) begin
    if (input_ok) begin
      read_ack_q        <= input_ack;
      read_fresh_q      <= input_fresh;
      read_type_q       <= response_type_q;
      read_responder_q  <= response_responder_q;
      read_requester_q  <= response_requester_q;
      read_index_q      <= response_index_q;
      read_conflictor_q <= response_conflictor_q;
    end
  end

  assign read_ack_valid = read_valid_q && read_ack_q;
  assign read_index     = read_index_q;

  // --------------------------------------------------------------- word forwarding
  // A word is written one cycle after it leaves the merge, and a read on the
  // write edge returns the old word, so the merge takes the newest of the two
  // words still in flight before it trusts the SRAM.
  logic               written_valid_q;
  logic [INDEX_W-1:0] written_index_q;
  logic [63:0]        written_word_q;
  logic               merge_valid_q;
  logic               merge_ack_q;
  logic [NODE_W-1:0]  merge_requester_q;
  logic [63:0]        stored_word;

  always_comb begin
    if (read_fresh_q) begin
      stored_word = '0;
    end else if (merge_write_q && merge_index_q == read_index_q) begin
      stored_word = merge_word_q;
    end else if (written_valid_q && written_index_q == read_index_q) begin
      stored_word = written_word_q;
    end else begin
      stored_word = sram_read_data;
    end
  end

  // --------------------------------------------------------------- merge and checks
  logic [ENTRIES-1:0] read_select;
  logic               merge_ahead;
  logic               entry_live;
  logic [NODE_W-1:0]  entry_node;
  logic [NODES-1:0]   responder_bit;
  logic [NODES-1:0]   requester_bit;
  logic [NODES-1:0]   expected;
  logic [NODES-1:0]   conflict_bit;
  logic [63:0]        merged_word;
  logic               wrong_requester;
  logic               awaiting_ack;
  logic               unexpected;
  logic               duplicate;
  logic               bad_ack;
  logic               merge_accept;
  logic               merge_write;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_read_select
    assign read_select[e] = read_index_q == INDEX_W'(e);
  end

  always_comb begin
    entry_node = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      entry_node = entry_node | (node[e] & {NODE_W{read_select[e]}});
    end
  end

  // the message ahead commits this cycle and may be the entry's first
  assign merge_ahead = merge_valid_q && merge_index_q == read_index_q;
  assign entry_live  = |(read_select & live) || merge_ahead;

  always_comb begin
    wrong_requester = entry_live && entry_node != read_requester_q;
    if (merge_ahead) begin
      wrong_requester = merge_requester_q != read_requester_q;
    end
  end

  always_comb begin
    responder_bit = '0;
    requester_bit = '0;
    responder_bit[read_responder_q] = 1'b1;
    requester_bit[read_requester_q] = 1'b1;
  end

  assign expected     = participants & ~requester_bit;
  assign conflict_bit = read_type_q == RSP_CNFLT ? responder_bit : '0;
  assign merged_word  = stored_word | {conflict_bit, responder_bit};

  assign awaiting_ack = |(read_select & served & ~answering) && !(merge_ahead && merge_ack_q);

  always_comb begin
    unexpected = 1'b0;
    duplicate  = 1'b0;
    bad_ack    = 1'b0;
    if (read_ack_q) begin
      bad_ack    = entry_live && !awaiting_ack;
      unexpected = !bad_ack && wrong_requester;
    end else begin
      unexpected = !(|(responder_bit & expected))
                   || |(read_select & request_in & writeback)
                   || wrong_requester;
      duplicate  = !unexpected && |(responder_bit & stored_word[NODES-1:0]);
    end
  end

  assign merge_accept = read_valid_q && !unexpected && !duplicate && !bad_ack;
  assign merge_write  = read_valid_q && !read_ack_q && (merge_accept || read_fresh_q);

  // --------------------------------------------------------------- merge register
  logic [2:0]         merge_type_q;
  logic [INDEX_W-1:0] merge_conflictor_q;
  logic               merge_complete_q;
  logic [ERROR_W-1:0] merge_error_q;

  logic [ERROR_W-1:0] merge_error;

  always_comb begin
    merge_error = '0;
    merge_error[ERR_BAD_TYPE]     = read_bad_type_q;
    merge_error[ERR_BAD_INDEX]    = read_bad_index_q;
    merge_error[ERR_DUP_RESPONSE] = read_valid_q && duplicate;
    merge_error[ERR_UNEXPECTED]   = read_valid_q && unexpected;
    merge_error[ERR_BAD_ACK]      = read_valid_q && bad_ack;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid_q <= 1'b0;
      merge_write_q <= 1'b0;
      merge_error_q <= '0;
    end else begin
      merge_valid_q <= merge_accept;
      merge_write_q <= merge_write;
      merge_error_q <= merge_error;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid_q) begin
      merge_ack_q        <= read_ack_q;
      merge_type_q       <= read_type_q;
      merge_index_q      <= read_index_q;
      merge_requester_q  <= read_requester_q;
      merge_conflictor_q <= read_conflictor_q;
      merge_complete_q   <= &(merged_word[NODES-1:0] | ~expected);
    end
  end

  // a dropped first response still clears the stale word
  always_ff @(posedge clk) begin
    if (merge_write) begin
      merge_word_q <= merge_accept ? merged_word : '0;
      merge_mask_q <= read_fresh_q ? '1 : {conflict_bit, responder_bit};
    end
  end

  assign merge_valid      = merge_valid_q;
  assign merge_type       = merge_type_q;
  assign merge_index      = merge_index_q;
  assign merge_requester  = merge_requester_q;
  assign merge_conflictor = merge_conflictor_q;
  assign merge_complete   = merge_complete_q;
  assign response_error   = merge_error_q;

  // --------------------------------------------------------------- arrival age
  // A response takes its entry's age in the input register, the stage in
  // which a request links, so that age follows arrival at the slice. A
  // message for the same entry further down the pipe has taken it already.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_in_flight
    assign response_in_flight[e] = (read_valid_q && read_select[e])
                                   || (merge_valid_q && merge_index_q == INDEX_W'(e));
  end

  assign became_live_response = input_select & ~live & ~response_in_flight & {ENTRIES{input_ok}};

  // --------------------------------------------------------------- written word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_valid_q <= 1'b0;
    end else begin
      written_valid_q <= merge_write_q;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_write_q) begin
      written_index_q <= merge_index_q;
      written_word_q  <= merge_word_q;
    end
  end

endmodule
