// ============================================================================
// ha_issue.sv : age matrix and age-ordered pick
// ============================================================================

module ha_issue
  import ha_pkg::*;
#(
  parameter int ENTRIES = SLICE_ENTRIES
) (
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic [ENTRIES-1:0]              became_live_request,
  input  logic [ENTRIES-1:0]              became_live_response,
  input  logic [ENTRIES-1:0]              writeback_class,
  input  logic [ENTRIES-1:0]              ready_serve,
  input  logic [ENTRIES-1:0]              ready_answer,
  input  logic [ENTRIES-1:0][1:0]         service_type,
  input  logic [ENTRIES-1:0]              service_memory,
  input  logic [ENTRIES-1:0]              acknowledge,
  input  logic                            room,

  output logic [ENTRIES-1:0][ENTRIES-1:0] older,
  output logic [ENTRIES-1:0]              pick,

  output logic                            record_read_clock_enable,
  output logic                            record_read_enable,
  output logic [INDEX_W-1:0]              record_read_index,

  output logic                            pick_valid_q,
  output logic [INDEX_W-1:0]              pick_index_q,
  output logic                            pick_answer_q,
  output logic [1:0]                      pick_type_q,
  output logic                            pick_acknowledge_q,
  output logic                            pick_memory_q
);

  // --------------------------------------------------------------- age matrix
  // older[e] holds the entries that became live before e. Of two entries
  // that become live in one cycle, the one linked by a request is younger.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_diagonal
    assign older[e][e] = 1'b0;
  end

  for (genvar i = 1; i < ENTRIES; i++) begin : g_row
    for (genvar j = 0; j < i; j++) begin : g_pair
      logic i_older_q;

      always_ff @(posedge clk) begin
        if (became_live_request[i]) begin
          i_older_q <= 1'b0;
        end else if (became_live_request[j]) begin
          i_older_q <= 1'b1;
        end else if (became_live_response[i]) begin
          i_older_q <= 1'b0;
        end else if (became_live_response[j]) begin
          i_older_q <= 1'b1;
        end
      end

      assign older[j][i] = i_older_q;
      assign older[i][j] = !i_older_q;
    end
  end

  // --------------------------------------------------------------- pick
  logic [ENTRIES-1:0]              ready;
  logic [ENTRIES-1:0][ENTRIES-1:0] beaten_by;

  assign ready = ready_serve | ready_answer;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_priority
    for (genvar f = 0; f < ENTRIES; f++) begin : g_other
      assign beaten_by[e][f] = writeback_class[f] == writeback_class[e] ? older[e][f]
                                                                        : writeback_class[f];
    end
    assign pick[e] = room && ready[e] && !(|(ready & beaten_by[e]));
  end

  logic [INDEX_W-1:0] pick_index;
  logic               pick_answer;
  logic [1:0]         pick_type;
  logic               pick_acknowledge;
  logic               pick_memory;

  always_comb begin
    pick_index       = '0;
    pick_type        = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      pick_index = pick_index | (INDEX_W'(e) & {INDEX_W{pick[e]}});
      pick_type  = pick_type | (service_type[e] & {2{pick[e]}});
    end
  end

  assign pick_answer      = |(pick & ready_answer);
  assign pick_acknowledge = |(pick & acknowledge);
  assign pick_memory      = |(pick & ready_serve & service_memory);

  // The read clock gate takes every entry that could be served from memory,
  // without the age compare, because its clock comes early.
  assign record_read_clock_enable = room && |(ready_serve & service_memory);
  assign record_read_enable       = pick_memory;
  assign record_read_index        = pick_index;

  // --------------------------------------------------------------- pick register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid_q <= 1'b0;
    end else begin
      pick_valid_q <= |pick;
    end
  end

  always_ff @(posedge clk) begin
    if (|pick) begin
      pick_index_q       <= pick_index;
      pick_answer_q      <= pick_answer;
      pick_type_q        <= pick_type;
      pick_acknowledge_q <= pick_acknowledge;
      pick_memory_q      <= pick_memory;
    end
  end

endmodule
