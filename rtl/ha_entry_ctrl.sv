// ============================================================================
// ha_entry_ctrl.sv : entry states, wait matrix and acknowledgement answers
// ============================================================================

module ha_entry_ctrl
  import ha_pkg::*;
#(
  parameter int ENTRIES = SLICE_ENTRIES
) (
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic [NODES-1:0]                 participants,

  input  logic [ENTRIES-1:0]               link_select,
  input  logic [1:0]                       link_type,
  input  logic [NODE_W-1:0]                link_node,

  input  logic [ENTRIES-1:0][ENTRIES-1:0]  same_line,
  input  logic [ENTRIES-1:0][ENTRIES-1:0]  ahead_of,
  input  logic [ENTRIES-1:0]               head,
  input  logic [ENTRIES-1:0]               first_read,
  input  logic [ENTRIES-1:0]               chain_mate,

  input  logic                             read_ack_valid,
  input  logic [INDEX_W-1:0]               read_index,

  input  logic                             merge_valid,
  input  logic [2:0]                       merge_type,
  input  logic [INDEX_W-1:0]               merge_index,
  input  logic [NODE_W-1:0]                merge_requester,
  input  logic [INDEX_W-1:0]               merge_conflictor,
  input  logic                             merge_complete,
  input  logic [ENTRIES-1:0]               response_in_flight,

  input  logic [ENTRIES-1:0][ENTRIES-1:0]  older,
  input  logic [ENTRIES-1:0]               pick,

  output logic [ENTRIES-1:0]               live,
  output logic [ENTRIES-1:0]               request_in,
  output logic [ENTRIES-1:0]               writeback,
  output logic [ENTRIES-1:0]               served,
  output logic [ENTRIES-1:0]               answering,
  output logic [ENTRIES-1:0][NODE_W-1:0]   node,
  output logic [ENTRIES-1:0][1:0]          answer_type,
  output logic [ENTRIES-1:0][INDEX_W-1:0]  answer_target,

  output logic [ENTRIES-1:0]               served_next,
  output logic [ENTRIES-1:0]               front_pending,
  output logic [ENTRIES-1:0]               retire,
  output logic [ENTRIES-1:0]               move_target,
  output logic [ENTRIES-1:0]               move_forwarded,

  output logic [ENTRIES-1:0]               became_live_request,
  output logic [ENTRIES-1:0]               writeback_class,
  output logic [ENTRIES-1:0]               ready_serve,
  output logic [ENTRIES-1:0]               ready_answer,
  output logic [ENTRIES-1:0][1:0]          service_type,
  output logic [ENTRIES-1:0]               service_memory,
  output logic [ENTRIES-1:0]               acknowledge
);

  // --------------------------------------------------------------- entry state
  logic [ENTRIES-1:0]        live_q;
  logic [ENTRIES-1:0]        request_in_q;
  logic [ENTRIES-1:0][1:0]   type_q;
  logic [ENTRIES-1:0]        done_q;
  logic [ENTRIES-1:0]        conflict_q;
  logic [ENTRIES-1:0]        peer_forward_q;
  logic [ENTRIES-1:0]        home_forward_q;
  logic [ENTRIES-1:0]        served_q;
  logic [ENTRIES-1:0]        answering_q;
  logic [ENTRIES-1:0][ENTRIES-1:0] wait_q;

  // a request linked this cycle counts as in for the wait rules
  logic [ENTRIES-1:0] request_in_next;

  assign request_in_next = request_in_q | link_select;

  // --------------------------------------------------------------- merge events
  logic               merge_ack;
  logic               merge_conflict;
  logic               merge_forward;
  logic [ENTRIES-1:0] merge_select;
  logic [ENTRIES-1:0] conflictor_select;
  logic               conflictor_resolved;
  logic [ENTRIES-1:0] response_now;
  logic [ENTRIES-1:0] answer_now;
  logic [ENTRIES-1:0] complete_now;
  logic [ENTRIES-1:0] forward_now;
  logic [ENTRIES-1:0] conflict_now;
  logic [ENTRIES-1:0] named_now;
  logic [ENTRIES-1:0] wait_now;
  logic [ENTRIES-1:0] wait_hold;

  assign merge_ack      = merge_type == ACK_CNFLT;
  assign merge_conflict = merge_type == RSP_CNFLT;
  assign merge_forward  = merge_type == RSP_FWD_I || merge_type == RSP_FWD_S;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_merge_select
    assign merge_select[e]      = merge_valid && merge_index == INDEX_W'(e);
    assign conflictor_select[e] = merge_conflictor == INDEX_W'(e);
  end

  assign conflictor_resolved = |(conflictor_select & request_in_q & done_q);

  assign response_now = merge_select & {ENTRIES{!merge_ack}};
  assign answer_now   = merge_select & {ENTRIES{merge_ack}};
  assign complete_now = response_now & {ENTRIES{merge_complete}};
  assign forward_now  = response_now & {ENTRIES{merge_forward}};
  assign conflict_now = response_now & {ENTRIES{merge_conflict}};
  assign named_now    = conflictor_select & ~merge_select & {ENTRIES{merge_valid && merge_conflict}};

  // The wait matrix drops a new bit at once when the row's request is in and
  // the named entry is resolved. Service holds the entry on the registered
  // view instead, which can cost it one cycle but keeps the link and the
  // merge out of the pick path.
  assign wait_now  = conflict_now & ~conflictor_select;
  assign wait_hold = conflict_now & ~conflictor_select
                     & ~({ENTRIES{conflictor_resolved}} & request_in_q);

  // --------------------------------------------------------------- answer target
  // The target is taken one cycle before the acknowledgement commits, from the
  // state plus the message committing ahead of it, which may add a waiter or
  // move an entry behind the acknowledged head.
  logic [ENTRIES-1:0] answer_select;
  logic [ENTRIES-1:0] answer_row;
  logic [ENTRIES-1:0] successor;
  logic [ENTRIES-1:0] moving;
  logic               mover_in_chain;
  logic [ENTRIES-1:0] next_in_chain;
  logic               has_successor;
  logic               conflictor_is_answered;
  logic [ENTRIES-1:0] known_writeback;
  logic [ENTRIES-1:0] waiter_column;
  logic [ENTRIES-1:0] waiters;
  logic [ENTRIES-1:0] oldest_waiter;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_answer_select
    assign answer_select[e] = read_index == INDEX_W'(e);
  end

  always_comb begin
    answer_row = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      answer_row = answer_row | (same_line[e] & {ENTRIES{answer_select[e]}});
    end
  end

  assign successor      = answer_row & first_read;
  assign moving         = move_target | move_forwarded;
  assign mover_in_chain = |(moving & answer_row);
  assign next_in_chain  = mover_in_chain ? moving : successor;
  assign has_successor  = mover_in_chain || |successor;

  // Waiters that are writebacks, or link as one now, are never a target. A
  // wait added by the message ahead is judged without this cycle's link, to
  // keep the link off this path. The only extra waiter this admits is a read
  // linking behind the acknowledged head, which is a valid target as well.
  assign conflictor_is_answered = merge_conflictor == read_index;
  assign known_writeback        = (request_in_q & writeback)
                                  | (link_select & {ENTRIES{link_type == WB}});

  for (genvar b = 0; b < ENTRIES; b++) begin : g_waiters
    assign waiter_column[b] = |(wait_q[b] & answer_select) || (wait_hold[b] && conflictor_is_answered);
  end

  assign waiters = waiter_column & ~known_writeback;

  for (genvar b = 0; b < ENTRIES; b++) begin : g_oldest
    assign oldest_waiter[b] = waiters[b] && !(|(waiters & older[b]));
  end

  // --------------------------------------------------------------- answer stage
  logic [ENTRIES-1:0] target_q;
  logic [ENTRIES-1:0] waiters_q;
  logic               has_target_q;
  logic               answered_writeback_q;

  always_ff @(posedge clk) begin
    if (read_ack_valid) begin
      target_q             <= has_successor ? next_in_chain : oldest_waiter;
      waiters_q            <= waiter_column;
      has_target_q         <= has_successor || |waiters;
      answered_writeback_q <= |(answer_select & writeback);
    end
  end

  logic               answer_commit;
  logic               forward_to_target;
  logic [ENTRIES-1:0] target_now;
  logic [ENTRIES-1:0] target_later;
  logic [ENTRIES-1:0] moved_waiters;
  logic [ENTRIES-1:0] shared;
  logic               target_in_next;
  logic               target_shared;
  logic               later_exclusive;
  logic               waiter_exclusive;
  logic [1:0]         answer_type_now;
  logic [INDEX_W-1:0] answer_target_now;

  assign answer_commit     = merge_valid && merge_ack;
  assign forward_to_target = answer_commit && has_target_q && !answered_writeback_q;
  assign target_now        = target_q & {ENTRIES{forward_to_target}};

  for (genvar e = 0; e < ENTRIES; e++) begin : g_shared
    assign shared[e] = request_in_q[e] && type_q[e] == RD_SHARED;
  end

  // entries behind the target in its chain, before it moves to the front
  always_comb begin
    target_later      = '0;
    answer_target_now = '0;
    for (int f = 0; f < ENTRIES; f++) begin
      target_later[f] = |(target_q & same_line[f] & ahead_of[f]);
    end
    for (int e = 0; e < ENTRIES; e++) begin
      answer_target_now = answer_target_now | (INDEX_W'(e) & {INDEX_W{target_q[e]}});
    end
  end

  assign target_shared    = |(target_q & shared);
  assign later_exclusive  = |(target_later & ~shared);
  assign waiter_exclusive = |(waiters_q & ~target_q & ~shared);
  assign target_in_next   = |(target_q & request_in_next);

  always_comb begin
    if (!forward_to_target) begin
      answer_type_now = CMP;
    end else if (target_shared && !later_exclusive && !waiter_exclusive) begin
      answer_type_now = CMP_FWD_S;
    end else begin
      answer_type_now = CMP_FWD_I;
    end
  end

  // the other waiters follow the target unless chain order already decides
  assign moved_waiters = waiters_q & ~target_q & {ENTRIES{forward_to_target}}
                         & ~(request_in_next & {ENTRIES{target_in_next}});

  logic [ENTRIES-1:0][1:0]         answer_type_q;
  logic [ENTRIES-1:0][INDEX_W-1:0] answer_target_q;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_answer
    always_ff @(posedge clk) begin
      if (answer_now[e]) begin
        answer_type_q[e]   <= answer_type_now;
        answer_target_q[e] <= answer_target_now;
      end
    end
  end

  // --------------------------------------------------------------- service
  logic [ENTRIES-1:0] pick_service;
  logic [ENTRIES-1:0] forwarded;
  logic [ENTRIES-1:0] waited_on;
  logic [ENTRIES-1:0] waiting;
  logic               memory_hold;
  logic               link_expects_none;
  logic [NODES-1:0]   link_node_bit;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_wait_view
    logic [ENTRIES-1:0] column;
    for (genvar b = 0; b < ENTRIES; b++) begin : g_column
      assign column[b] = wait_q[b][e];
    end
    assign waited_on[e] = |column;
    assign waiting[e]   = |wait_q[e];
  end

  assign forwarded = peer_forward_q | home_forward_q | forward_now;

  // A forward to an entry whose request is missing may be for any line, so
  // every read that needs memory waits until that request links.
  assign memory_hold = |(front_pending & ~request_in_q);

  // An entry named by a conflict committing now keeps its place for an
  // acknowledgement, because the wait that conflict may record is not yet seen.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_ready
    assign writeback_class[e] = request_in_q[e] && type_q[e] == WB;
    assign ready_serve[e]     = head[e] && !served_q[e] && !waiting[e] && !wait_hold[e]
                                && (writeback_class[e] || done_q[e] || complete_now[e])
                                && (writeback_class[e] || forwarded[e] || !memory_hold);
    assign ready_answer[e]    = answering_q[e] || answer_now[e];
    assign service_type[e]    = writeback_class[e] || forwarded[e] ? CMP : CMP_MEM;
    assign service_memory[e]  = writeback_class[e] || !forwarded[e];
    assign acknowledge[e]     = chain_mate[e] || conflict_q[e] || conflict_now[e]
                                || waited_on[e] || named_now[e];
  end

  assign pick_service = pick & ready_serve;
  assign retire       = pick & (ready_answer | ~acknowledge);
  assign served_next  = served_q | pick_service;

  assign move_forwarded = forward_now & request_in_q;
  assign move_target    = target_now & request_in_q;
  assign front_pending  = peer_forward_q | home_forward_q | forward_now | target_now;

  assign became_live_request = link_select & ~live_q & ~response_in_flight;

  always_comb begin
    link_node_bit = '0;
    link_node_bit[link_node] = 1'b1;
  end

  assign link_expects_none = !(|(participants & ~link_node_bit));

  // --------------------------------------------------------------- resolved entries
  // An entry is resolved once its request is in and it has every expected
  // response, counting this cycle's link and merge. A writeback expects none.
  logic [ENTRIES-1:0] done_next;
  logic [ENTRIES-1:0] resolved;

  assign done_next = done_q | complete_now
                     | (link_select & {ENTRIES{link_expects_none || link_type == WB}});
  assign resolved  = request_in_next & done_next;

  // --------------------------------------------------------------- state update
  for (genvar e = 0; e < ENTRIES; e++) begin : g_state
    always_ff @(posedge clk) begin
      if (!rst_n || retire[e]) begin
        live_q[e]         <= 1'b0;
        request_in_q[e]   <= 1'b0;
        done_q[e]         <= 1'b0;
        conflict_q[e]     <= 1'b0;
        peer_forward_q[e] <= 1'b0;
        home_forward_q[e] <= 1'b0;
        served_q[e]       <= 1'b0;
        answering_q[e]    <= 1'b0;
      end else begin
        if (link_select[e] || merge_select[e]) begin
          live_q[e] <= 1'b1;
        end
        if (link_select[e]) begin
          request_in_q[e] <= 1'b1;
        end
        done_q[e] <= done_next[e];
        if (conflict_now[e]) begin
          conflict_q[e] <= 1'b1;
        end
        if (forward_now[e]) begin
          peer_forward_q[e] <= 1'b1;
        end
        if (target_now[e]) begin
          home_forward_q[e] <= 1'b1;
        end
        if (pick_service[e]) begin
          served_q[e] <= 1'b1;
        end
        if (answer_now[e]) begin
          answering_q[e] <= 1'b1;
        end
      end
    end

    // the type outlives the entry, because an acknowledgement for a retired
    // writeback must still be answered without a forward
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        type_q[e] <= RD_SHARED;
      end else if (link_select[e]) begin
        type_q[e] <= link_type;
      end
    end

    always_ff @(posedge clk) begin
      if (link_select[e]) begin
        node[e] <= link_node;
      end else if (merge_select[e] && !live_q[e]) begin
        node[e] <= merge_requester;
      end
    end
  end

  // --------------------------------------------------------------- wait matrix
  // Row waits on column. A bit clears once the row's request is in and the
  // column's entry is resolved, judged on this cycle's link and merge, so a
  // bit written in that cycle is dropped too. The column of an acknowledged
  // entry is kept until its answer is picked, so that the target is never
  // served ahead of the forward that feeds it.
  for (genvar b = 0; b < ENTRIES; b++) begin : g_wait_row
    for (genvar a = 0; a < ENTRIES; a++) begin : g_wait_column
      if (a == b) begin : g_diagonal
        assign wait_q[b][a] = 1'b0;
      end else begin : g_bit
        always_ff @(posedge clk) begin
          if (!rst_n || retire[a] || retire[b] || (request_in_next[b] && resolved[a])) begin
            wait_q[b][a] <= 1'b0;
          end else if ((wait_now[b] && conflictor_select[a])
                       || (moved_waiters[b] && target_now[a])) begin
            wait_q[b][a] <= 1'b1;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------- outputs
  for (genvar e = 0; e < ENTRIES; e++) begin : g_writeback
    assign writeback[e] = type_q[e] == WB;
  end

  assign live          = live_q;
  assign request_in    = request_in_q;
  assign served        = served_q;
  assign answering     = answering_q;
  assign answer_type   = answer_type_q;
  assign answer_target = answer_target_q;

endmodule
