// ============================================================================
// ha_ref_pkg.sv : reference model of one tracker slice
// ============================================================================

package ha_ref_pkg;

  import ha_pkg::*;

  localparam int MAX_ENTRIES = 64;

  // Answer to an acknowledgement that the model has taken ahead of its completion.
  localparam int NO_PROMISE  = -2;
  localparam int NO_TARGET   = -1;

  // ---------------------------------------------------------------- owed outputs
  // A memory command owed by a service, or one seen ahead of its completion.
  typedef struct {
    bit          early;
    int          index;
    logic [45:0] address;
    logic        mem_type;
    logic [4:0]  node;
    longint      due;
    longint      order;
  } owed_t;

  typedef struct {
    logic [1:0]  cmp_type;
    int          target;
    logic [63:0] assumed;
    longint      cutoff;
  } answer_t;

  class ha_slice_model;

    // ---------------------------------------------------------------- settings
    int     entries;
    int     slice_number = 0;

    // The design may decide on a state that lags its inputs by up to this many cycles.
    int     lag = 4;

    // Largest distance between the completion and the memory command of one service.
    int     pair_bound = 8;

    // ---------------------------------------------------------------- state
    logic [31:0] participants;
    logic [5:0]  errors;
    bit          dropped;
    longint      now;

    bit          live          [MAX_ENTRIES];
    bit          request_in    [MAX_ENTRIES];
    logic [1:0]  kind          [MAX_ENTRIES];
    logic [4:0]  node          [MAX_ENTRIES];
    bit          node_known    [MAX_ENTRIES];
    logic [45:0] address       [MAX_ENTRIES];
    logic [31:0] received      [MAX_ENTRIES];
    logic [31:0] conflict      [MAX_ENTRIES];
    bit          peer_forward  [MAX_ENTRIES];
    bit          home_forward  [MAX_ENTRIES];
    longint      forward_cycle [MAX_ENTRIES];
    bit          served        [MAX_ENTRIES];
    bit          await_ack     [MAX_ENTRIES];
    bit          ack_in        [MAX_ENTRIES];
    logic [4:0]  ack_node      [MAX_ENTRIES];
    int          promised      [MAX_ENTRIES];
    logic [4:0]  promised_node [MAX_ENTRIES];
    logic [3:0]  promised_types[MAX_ENTRIES];
    longint      ack_cycle     [MAX_ENTRIES];
    longint      live_cycle    [MAX_ENTRIES];
    longint      live_late     [MAX_ENTRIES];
    longint      link_cycle    [MAX_ENTRIES];
    longint      order_key     [MAX_ENTRIES];
    longint      previous_key  [MAX_ENTRIES];
    longint      service_order [MAX_ENTRIES];
    longint      ready_first   [MAX_ENTRIES];
    longint      moved_cycle   [MAX_ENTRIES];
    longint      move_floor    [MAX_ENTRIES];
    longint      release_floor [MAX_ENTRIES];
    logic [63:0] wait_row      [MAX_ENTRIES];
    longint      wait_cycle    [MAX_ENTRIES][MAX_ENTRIES];
    longint      wait_resolved [MAX_ENTRIES][MAX_ENTRIES];
    logic [63:0] maybe_row     [MAX_ENTRIES];
    longint      named_cycle   [MAX_ENTRIES][MAX_ENTRIES];
    longint      service_start [MAX_ENTRIES];

    longint      column_change [MAX_ENTRIES];
    logic [1:0]  last_kind     [MAX_ENTRIES];
    logic [45:0] last_address  [MAX_ENTRIES];
    bit          last_valid    [MAX_ENTRIES];

    longint      line_event [logic [45:0]];
    owed_t       owed[$];
    longint      front_count;
    longint      back_count;
    longint      service_count;
    longint      early_count;
    longint      adopted_count;

    // ---------------------------------------------------------------- construction
    function new(int entries);
      this.entries = entries;
      participants = '0;
      reset();
    endfunction

    function void reset();
      errors        = '0;
      now           = 0;
      front_count   = 0;
      back_count    = 0;
      service_count = 0;
      early_count   = 0;
      adopted_count = 0;
      owed.delete();
      line_event.delete();
      for (int index = 0; index < MAX_ENTRIES; index++) begin
        clear_entry(index);
        last_valid[index]    = 0;
        last_kind[index]     = '0;
        ack_in[index]        = 0;
        promised[index]      = NO_PROMISE;
        column_change[index] = -1000;
      end
    endfunction

    function void set_participants(logic [31:0] mask);
      participants = mask;
    endfunction

    function void clear_entry(int index);
      live[index]          = 0;
      request_in[index]    = 0;
      kind[index]          = '0;
      node[index]          = '0;
      node_known[index]    = 0;
      address[index]       = '0;
      received[index]      = '0;
      conflict[index]      = '0;
      peer_forward[index]  = 0;
      home_forward[index]  = 0;
      forward_cycle[index] = -1000;
      served[index]        = 0;
      await_ack[index]     = 0;
      live_cycle[index]    = 0;
      live_late[index]     = 0;
      link_cycle[index]    = 0;
      order_key[index]     = 0;
      previous_key[index]  = 0;
      service_order[index] = 0;
      ready_first[index]   = -1;
      moved_cycle[index]   = -1000;
      move_floor[index]    = -1000;
      release_floor[index] = -1;
      wait_row[index]      = '0;
      maybe_row[index]     = '0;
      service_start[index] = 0;
      for (int column = 0; column < MAX_ENTRIES; column++) begin
        named_cycle[index][column]   = -1000;
        wait_resolved[index][column] = -1000;
      end
    endfunction

    // ---------------------------------------------------------------- entry queries
    function logic [31:0] expected_set(int index);
      if (request_in[index] && kind[index] == WB) return '0;
      return participants & ~(32'd1 << node[index]);
    endfunction

    function bit responses_complete(int index);
      logic [31:0] expected;
      expected = expected_set(index);
      return (received[index] & expected) == expected;
    endfunction

    function bit is_waited_on(int index);
      for (int row = 0; row < entries; row++)
        if (wait_row[row][index]) return 1;
      return 0;
    endfunction

    function bit is_maybe_waited_on(int index);
      for (int row = 0; row < entries; row++)
        if (maybe_row[row][index]) return 1;
      return 0;
    endfunction

    function void touch_line(logic [45:0] line);
      line_event[line] = now;
    endfunction

    function longint last_line_event(logic [45:0] line);
      if (line_event.exists(line)) return line_event[line];
      return -1000;
    endfunction

    // Chain of a line in order, leaving out requests linked after the cutoff.
    function void chain_of(logic [45:0] line, longint cutoff, ref int chain[$]);
      chain.delete();
      for (int index = 0; index < entries; index++) begin
        int place;
        if (!(live[index] && request_in[index] && address[index] == line)) continue;
        if (link_cycle[index] > cutoff) continue;
        place = chain.size();
        for (int slot = 0; slot < chain.size(); slot++) begin
          if (precedes_at(index, chain[slot], cutoff)) begin
            place = slot;
            break;
          end
        end
        chain.insert(place, index);
      end
    endfunction

    // A read already served from memory cannot have been the target of a home forward,
    // though the design may have served it before the answer was seen.
    function bit served_from_memory(int index);
      if (kind[index] == WB || !request_in[index]) return 0;
      if (served[index]) return !peer_forward[index] && !home_forward[index];
      foreach (owed[slot])
        if (owed[slot].index == index && owed[slot].early) return 1;
      return 0;
    endfunction

    // Two entries moved to the front so close together that the design may have
    // taken the moves in either order.
    function bit order_free(int first, int second);
      if (served[first] || served[second] || order_key[first] >= 0 || order_key[second] >= 0) return 0;
      return move_floor[first] <= moved_cycle[second] + lag && move_floor[second] <= moved_cycle[first] + lag;
    endfunction

    function bit precedes(int first, int second);
      if (served[first] != served[second]) return served[first];
      if (served[first]) return service_order[first] < service_order[second];
      return order_key[first] < order_key[second];
    endfunction

    // Order as it stood at the cutoff, undoing the last move to the front.
    function bit precedes_at(int first, int second, longint cutoff);
      longint first_key;
      longint second_key;
      if (served[first] != served[second]) return served[first];
      if (served[first]) return service_order[first] < service_order[second];
      first_key  = (moved_cycle[first] > cutoff) ? previous_key[first] : order_key[first];
      second_key = (moved_cycle[second] > cutoff) ? previous_key[second] : order_key[second];
      return first_key < second_key;
    endfunction

    function int head_of(logic [45:0] line);
      int chain[$];
      chain_of(line, now, chain);
      if (chain.size() == 0) return -1;
      return chain[0];
    endfunction

    // A read from memory waits while a live entry has a forward but no request,
    // since that entry may be on the same line. Forwards from the floor on may
    // have come after the design decided, and so may one in the same cycle.
    function int memory_blocked(int index, longint floor);
      if (kind[index] == WB || peer_forward[index] || home_forward[index]) return -1;
      for (int other = 0; other < entries; other++) begin
        if (other == index || !live[other] || request_in[other]) continue;
        if ((peer_forward[other] || home_forward[other]) && forward_cycle[other] < floor) return other;
      end
      return -1;
    endfunction

    // Earliest cycle in which the design may have decided the entry's service.
    function longint block_floor(int index);
      if (ready_first[index] >= 0) return ready_first[index];
      if (release_floor[index] >= 0) return release_floor[index];
      return now - lag;
    endfunction

    function bit serviceable(int index, bit need_head);
      if (!(live[index] && request_in[index]) || served[index]) return 0;
      if (!responses_complete(index) || wait_row[index] != 0) return 0;
      if (memory_blocked(index, now) >= 0) return 0;
      if (need_head && head_of(address[index]) != index) return 0;
      return 1;
    endfunction

    // Note the first cycle in which each entry could be served. The design retires an
    // entry when it decides its completion, before the model sees it, so an entry behind
    // a ready entry, or behind a head whose acknowledgement is in, counts as ready too.
    function void refresh_ready();
      bit changed;
      changed = 1;
      while (changed) begin
        changed = 0;
        for (int index = 0; index < entries; index++) begin
          bit     head;
          longint candidate;
          if (ready_first[index] >= 0) continue;
          if (!serviceable(index, 0)) continue;
          candidate = (release_floor[index] >= 0) ? release_floor[index] : now;
          head = 1;
          for (int other = 0; other < entries; other++) begin
            if (other == index || !(live[other] && request_in[other]) || address[other] != address[index]) continue;
            if (!precedes(other, index)) continue;
            if (served[other] && ack_in[other]) continue;
            if (!served[other] && ready_first[other] >= 0) continue;
            if (!served[other] && moved_cycle[other] >= candidate - lag) continue;
            head = 0;
          end
          if (head) begin
            ready_first[index] = candidate;
            changed = 1;
          end
        end
      end
    endfunction

    function void move_to_front(int index, longint floor);
      front_count++;
      previous_key[index] = order_key[index];
      order_key[index]    = -front_count;
      moved_cycle[index]  = now;
      move_floor[index]   = floor;
      touch_line(address[index]);
    endfunction

    function void retire(int index);
      logic [45:0] line;
      line = address[index];

      // A conflict naming this entry that arrived while its service was being decided
      // may have found it free in the design.
      if (served[index]) begin
        for (int row = 0; row < entries; row++) begin
          if (live[row] && !served[row] && !wait_row[row][index] && named_cycle[row][index] >= service_start[index])
            maybe_row[row][index] = 1'b1;
        end
      end
      last_valid[index]   = request_in[index];
      last_kind[index]    = kind[index];
      last_address[index] = address[index];
      // Waits on the entry stay until its acknowledgement, even when it was served
      // without asking for one because the wait came in the cycle of the decision.
      for (int row = 0; row < entries; row++) wait_resolved[row][index] = -1000;
      clear_entry(index);
      touch_line(line);
    endfunction

    function bit both_in(int row, int column);
      return live[row] && request_in[row] && live[column] && request_in[column];
    endfunction

    // Chain order alone decides between the two entries.
    function bit wait_settled(int row, int column);
      return both_in(row, column) && responses_complete(column);
    endfunction

    function void set_wait(int row, int column);
      wait_row[row][column]      = 1'b1;
      wait_cycle[row][column]    = now;
      wait_resolved[row][column] = -1000;
      column_change[column]      = now;
    endfunction

    // The cycle is kept because the design may answer an acknowledgement from the
    // state just before the wait cleared.
    function void resolve_wait(int row, int column);
      if (wait_row[row][column]) begin
        wait_row[row][column]      = 1'b0;
        wait_resolved[row][column] = now;
        column_change[column]      = now;
      end
      maybe_row[row][column] = 1'b0;
    endfunction

    // Wait as it stood at the cutoff. A wait recorded before the column's
    // acknowledgement always counts, because the conflict that set it comes from
    // the same requester, ahead of the acknowledgement on one channel.
    function bit waited_at(int row, int column, longint cutoff);
      bit before_ack;
      before_ack = ack_in[column] && wait_cycle[row][column] <= ack_cycle[column];
      if (wait_cycle[row][column] > cutoff && !before_ack) return 0;
      return wait_row[row][column] || wait_resolved[row][column] > cutoff;
    endfunction

    // ---------------------------------------------------------------- inbound
    function void note_error(int bit_index);
      errors[bit_index] = 1'b1;
      dropped           = 1;
    endfunction

    function void advance(longint cycle);
      if (cycle > now) now = cycle;
    endfunction

    function void put_request(logic [58:0] req, longint cycle);
      logic [1:0]  req_type;
      logic [4:0]  req_node;
      int          index;
      logic [45:0] line;
      advance(cycle);
      dropped  = 0;
      req_type = req[REQ_TYPE_LSB +: 2];
      req_node = req[REQ_NODE_LSB +: NODE_W];
      index    = int'(req[REQ_INDEX_LSB +: INDEX_W]);
      line     = req[REQ_ADDR_LSB +: ADDR_W];

      // errors
      if (req_type == 2'd3) begin
        note_error(ERR_BAD_TYPE);
        return;
      end
      if (index >= entries) begin
        note_error(ERR_BAD_INDEX);
        return;
      end
      if (live[index] && request_in[index]) begin
        note_error(ERR_DUP_REQUEST);
        return;
      end

      // take the request
      if (!live[index]) begin
        live[index]       = 1;
        live_cycle[index] = now;
        live_late[index]  = now;
      end
      request_in[index] = 1;
      kind[index]       = req_type;
      node[index]       = req_node;
      node_known[index] = 1;
      address[index]    = line;
      link_cycle[index] = now;

      // link into the chain
      if (req_type == WB || peer_forward[index] || home_forward[index]) begin
        move_to_front(index, now);
      end else begin
        back_count++;
        order_key[index] = back_count;
        touch_line(line);
      end

      resolve_waits();
      refresh_ready();
    endfunction

    // Waits are judged again on the state after every input.
    function void resolve_waits();
      for (int row = 0; row < entries; row++) begin
        if (wait_row[row] == 0 && maybe_row[row] == 0) continue;
        for (int column = 0; column < entries; column++)
          if ((wait_row[row][column] || maybe_row[row][column]) && wait_settled(row, column)) resolve_wait(row, column);
      end
    endfunction

    // A response may reach the slice's port as late as the given cycle, where the
    // top holds it behind others for the same slice.
    function void put_response(logic [27:0] rsp, longint cycle, longint late = 0);
      logic [2:0]  rsp_type;
      logic [4:0]  responder;
      logic [4:0]  requester;
      int          index;
      int          conflictor;
      logic [31:0] expected;
      advance(cycle);
      dropped    = 0;
      rsp_type   = rsp[RSP_TYPE_LSB +: 3];
      responder  = rsp[RSP_RESPONDER_LSB +: NODE_W];
      requester  = rsp[RSP_REQUESTER_LSB +: NODE_W];
      index      = int'(rsp[RSP_INDEX_LSB +: INDEX_W]);
      conflictor = int'(rsp[RSP_CONFLICTOR_LSB +: INDEX_W]);

      // errors common to every response
      if (rsp_type > ACK_CNFLT) begin
        note_error(ERR_BAD_TYPE);
        return;
      end
      if (index >= entries || (rsp_type == RSP_CNFLT && conflictor >= entries)) begin
        note_error(ERR_BAD_INDEX);
        return;
      end

      // acknowledgement
      if (rsp_type == ACK_CNFLT) begin
        if (live[index]) begin
          if (!await_ack[index]) begin
            note_error(ERR_BAD_ACK);
            return;
          end
          if (node_known[index] && node[index] != requester) begin
            note_error(ERR_UNEXPECTED);
            return;
          end
          await_ack[index] = 0;
          ack_in[index]    = 1;
          ack_node[index]  = node[index];
          ack_cycle[index] = now;
        end else begin
          if (ack_in[index]) begin
            note_error(ERR_BAD_ACK);
            return;
          end
          ack_in[index]    = 1;
          ack_node[index]  = requester;
          ack_cycle[index] = now;
        end
        refresh_ready();
        return;
      end

      // Snoop responses. Only a writeback whose request is in refuses them. A
      // free entry's last type is kept apart and never judges a response.
      if (live[index] && request_in[index] && kind[index] == WB) begin
        note_error(ERR_UNEXPECTED);
        return;
      end
      if (live[index] && node_known[index] && node[index] != requester) begin
        note_error(ERR_UNEXPECTED);
        return;
      end
      expected = participants & ~(32'd1 << requester);
      if (!expected[responder]) begin
        note_error(ERR_UNEXPECTED);
        return;
      end
      if (live[index] && received[index][responder]) begin
        note_error(ERR_DUP_RESPONSE);
        return;
      end
      if (!live[index]) begin
        live[index]       = 1;
        live_cycle[index] = now;
        live_late[index]  = (late > now) ? late : now;
        node[index]       = requester;
        node_known[index] = 1;
      end
      received[index][responder] = 1'b1;
      case (rsp_type)
        RSP_CNFLT: begin
          conflict[index][responder] = 1'b1;
          if (conflictor != index) begin
            named_cycle[index][conflictor] = now;
            if (!wait_settled(index, conflictor)) set_wait(index, conflictor);
          end
        end
        RSP_FWD_I, RSP_FWD_S: begin
          if (!peer_forward[index] && !home_forward[index]) forward_cycle[index] = (late > now) ? late : now;
          peer_forward[index] = 1;
          if (request_in[index]) move_to_front(index, now);
        end
        default: ;
      endcase
      resolve_waits();
      refresh_ready();
    endfunction

    // ---------------------------------------------------------------- service rules
    function string describe_entry(int index);
      return $sformatf("entry %0d (live %0d request %0d type %0d node %0d served %0d ack %0d received %h wait %h)",
                       index, live[index], request_in[index], kind[index], node[index],
                       served[index], await_ack[index], received[index], wait_row[index]);
    endfunction

    function string describe_waiters(int index);
      string text;
      text = "";
      for (int row = 0; row < entries; row++)
        if (wait_row[row][index] || wait_resolved[row][index] > -1000)
          text = {text, $sformatf(" waiter %0d live since %0d", row, live_cycle[row])};
      return (text == "") ? "" : {";", text};
    endfunction

    // Entry may be served now, or was the head until entries moved ahead of it within
    // the design's lag. A served head whose acknowledgement is in may still have its
    // answer queued in the design.
    function bit may_serve(int index, output string why);
      int chain[$];
      if (!(live[index] && request_in[index])) begin
        why = $sformatf("service of %s without its request", describe_entry(index));
        return 0;
      end
      if (served[index]) begin
        why = $sformatf("second service of %s", describe_entry(index));
        return 0;
      end
      if (!responses_complete(index)) begin
        why = $sformatf("service of %s before every expected response (expected %h)",
                        describe_entry(index), expected_set(index));
        return 0;
      end
      if (wait_row[index] != 0) begin
        why = $sformatf("service of %s while it waits", describe_entry(index));
        return 0;
      end
      begin
        int blocker;
        blocker = memory_blocked(index, block_floor(index));
        if (blocker >= 0) begin
          why = $sformatf("service of %s from memory while entry %0d has a forward from cycle %0d and no request",
                          describe_entry(index), blocker, forward_cycle[blocker]);
          return 0;
        end
      end
      chain_of(address[index], now, chain);
      foreach (chain[slot]) begin
        int ahead;
        ahead = chain[slot];
        if (ahead == index) return 1;
        if (!served[ahead] && ready_first[index] >= 0 && moved_cycle[ahead] >= ready_first[index] - lag) continue;
        if (!served[ahead] && order_key[index] < 0 && move_floor[ahead] <= moved_cycle[index] + lag) continue;
        if (served[ahead] && ack_in[ahead]) continue;
        why = $sformatf("service of %s while entry %0d is ahead of it in its chain (moved there in cycle %0d, first ready in cycle %0d)",
                        describe_entry(index), ahead, moved_cycle[ahead], ready_first[index]);
        return 0;
      end
      why = $sformatf("service of %s not in a chain", describe_entry(index));
      return 0;
    endfunction

    function longint window_start(int index);
      if (ready_first[index] < 0) return now - lag;
      return ready_first[index] - lag;
    endfunction

    function bit ack_required(int index);
      int chain[$];
      int members;
      chain_of(address[index], now, chain);
      members = 0;
      foreach (chain[slot])
        if (!(served[chain[slot]] && ack_in[chain[slot]])) members++;
      return members > 1 || conflict[index] != 0 || is_waited_on(index);
    endfunction

    function bit ack_free_choice(int index);
      longint start;
      start = window_start(index);
      if (last_line_event(address[index]) >= start || column_change[index] >= start || is_maybe_waited_on(index)) return 1;

      // a conflict naming the entry in the cycle of its service asks for an acknowledgement
      for (int row = 0; row < entries; row++)
        if (named_cycle[row][index] >= start) return 1;
      return 0;
    endfunction

    function bit earlier_owed_on_line(logic [45:0] line, int skip);
      foreach (owed[slot]) begin
        if (slot == skip) continue;
        if (!owed[slot].early && owed[slot].address == line) return 1;
      end
      return 0;
    endfunction

    function int find_owed(int index);
      foreach (owed[slot])
        if (owed[slot].index == index) return slot;
      return -1;
    endfunction

    function logic [1:0] service_type(int index);
      if (kind[index] == WB) return CMP;
      if (peer_forward[index] || home_forward[index]) return CMP;
      return CMP_MEM;
    endfunction

    function bit needs_memory(int index);
      return kind[index] == WB || !(peer_forward[index] || home_forward[index]);
    endfunction

    // Service finished: stay at the head for the acknowledgement, or retire.
    function void finish_service(int index, bit ack);
      touch_line(address[index]);
      if (ack) await_ack[index] = 1;
      else retire(index);
    endfunction

    // ---------------------------------------------------------------- acknowledgement answers
    function void answers_at(int index, longint cutoff, logic [63:0] assumed, ref answer_t answers[$]);
      int          chain[$];
      int          behind[$];
      int          waiters[$];
      int          targets[$];
      int          successors[$];
      logic [45:0] line;
      bit          position_found;
      answer_t     answer;
      line           = live[index] ? address[index] : '0;
      answer.assumed = assumed;
      answer.cutoff  = cutoff;

      // a writeback, live or retired, is never told to forward
      if ((live[index] && kind[index] == WB) || (!live[index] && last_valid[index] && last_kind[index] == WB)) begin
        answer.cmp_type = CMP;
        answer.target   = -1;
        answers.push_back(answer);
        return;
      end

      // first read behind the entry, or any read whose move to the front may have come first
      if (live[index]) begin
        chain_of(line, cutoff, chain);
        position_found = 0;
        foreach (chain[slot]) begin
          if (position_found && !served_from_memory(chain[slot])) begin
            behind.push_back(chain[slot]);
            if (kind[chain[slot]] != WB) successors.push_back(chain[slot]);
          end
          if (chain[slot] == index) position_found = 1;
        end
        foreach (successors[slot]) begin
          bit possible;
          possible = 1;
          for (int earlier = 0; earlier < slot; earlier++)
            if (!order_free(successors[earlier], successors[slot])) possible = 0;
          if (possible) targets.push_back(successors[slot]);
        end
      end

      // reads waiting on the entry, oldest first, ties free
      for (int row = 0; row < entries; row++) begin
        if (!(waited_at(row, index, cutoff) || assumed[row])) continue;
        if (request_in[row] && link_cycle[row] <= cutoff && kind[row] == WB) continue;
        waiters.push_back(row);
      end
      if (targets.size() == 0 && waiters.size() != 0) begin
        longint oldest;
        oldest = live_late[waiters[0]];
        foreach (waiters[slot])
          if (live_late[waiters[slot]] < oldest) oldest = live_late[waiters[slot]];
        foreach (waiters[slot])
          if (live_cycle[waiters[slot]] <= oldest) targets.push_back(waiters[slot]);
      end

      if (targets.size() == 0) begin
        answer.cmp_type = CMP;
        answer.target   = -1;
        answers.push_back(answer);
        return;
      end

      foreach (targets[choice]) begin
        int  target;
        int  target_chain[$];
        bit  shared;
        bit  after;
        target = targets[choice];
        shared = request_in[target] && link_cycle[target] <= cutoff && kind[target] == RD_SHARED;

        // Every entry behind the target counts, and so does a read that may have been
        // ahead of it. A writeback ahead of the target does not.
        if (successors.size() != 0) begin
          after = 0;
          foreach (behind[slot]) begin
            if (behind[slot] == target) after = 1;
            if ((after || kind[behind[slot]] != WB) && kind[behind[slot]] != RD_SHARED) shared = 0;
          end
        end else if (shared) begin
          chain_of(address[target], cutoff, target_chain);
          after = 0;
          foreach (target_chain[slot]) begin
            if (after && kind[target_chain[slot]] != RD_SHARED) shared = 0;
            if (target_chain[slot] == target) after = 1;
          end
        end
        foreach (waiters[slot]) begin
          int waiter;
          waiter = waiters[slot];
          if (waiter == target) continue;
          if (!(request_in[waiter] && link_cycle[waiter] <= cutoff && kind[waiter] == RD_SHARED)) shared = 0;
        end
        answer.cmp_type = shared ? CMP_FWD_S : CMP_FWD_I;
        answer.target   = target;
        answers.push_back(answer);
      end
    endfunction

    // The other waiters move to the target unless both requests were in when the
    // design decided. A moved wait that has settled since then is not kept.
    function bit moves_to_target(int row, int target, longint cutoff);
      bit together;
      if (target < 0 || row == target) return 0;
      together = both_in(row, target) && link_cycle[row] <= cutoff && link_cycle[target] <= cutoff;
      return !together && !wait_settled(row, target);
    endfunction

    function void apply_answer(int index, int target, logic [63:0] assumed, longint cutoff);
      for (int row = 0; row < entries; row++) begin
        if (wait_row[row][index] || assumed[row] || waited_at(row, index, cutoff)) begin
          wait_row[row][index] = 1'b0;
          release_floor[row]   = ack_cycle[index];
          if (moves_to_target(row, target, cutoff)) set_wait(row, target);
        end else if (maybe_row[row][index] && moves_to_target(row, target, cutoff)) begin
          maybe_row[row][target] = 1'b1;
        end
        maybe_row[row][index]     = 1'b0;
        wait_resolved[row][index] = -1000;
      end
      if (live[index]) retire(index);
      column_change[index] = now;
      if (target >= 0) begin
        if (!peer_forward[target] && !home_forward[target]) forward_cycle[target] = ack_cycle[index] + lag;
        home_forward[target]  = 1;
        release_floor[target] = ack_cycle[index];
        if (request_in[target]) move_to_front(target, ack_cycle[index] - lag);
      end
      ack_in[index]   = 0;
    endfunction

    // Every answer the design may give to the acknowledgement of the entry, from the
    // state at each cycle it may have decided on.
    function void collect_answers(int index, ref answer_t answers[$]);
      longint      cutoffs[$];
      int          maybes[$];
      logic [45:0] line;
      answers.delete();
      line = live[index] ? address[index] : last_address[index];
      cutoffs.push_back(now);
      for (int other = 0; other < entries; other++) begin
        if ((live[index] || last_valid[index]) && live[other] && request_in[other] && address[other] == line) begin
          if (link_cycle[other] >= ack_cycle[index] - lag) cutoffs.push_back(link_cycle[other] - 1);
          if (moved_cycle[other] >= ack_cycle[index] - lag) cutoffs.push_back(moved_cycle[other] - 1);
        end
      end
      for (int row = 0; row < entries && maybes.size() < 4; row++)
        if (maybe_row[row][index]) maybes.push_back(row);
      for (int subset = 0; subset < (1 << maybes.size()); subset++) begin
        logic [63:0] assumed;
        assumed = '0;
        foreach (maybes[slot])
          if (subset[slot]) assumed[maybes[slot]] = 1'b1;
        foreach (cutoffs[slot]) answers_at(index, cutoffs[slot], assumed, answers);
      end
    endfunction

    function bit service_fits(int index, logic [27:0] cmp, output string why);
      if (!may_serve(index, why)) return 0;
      if (cmp[CMP_TYPE_LSB +: 2] != service_type(index) || cmp[CMP_NODE_LSB +: NODE_W] != node[index]) begin
        why = $sformatf("completion %h for %s, expected type %0d to node %0d",
                        cmp, describe_entry(index), service_type(index), node[index]);
        return 0;
      end
      return ack_allowed(index, cmp[CMP_ACK_BIT], why);
    endfunction

    // The design may send a service whose state comes from an answer it has decided
    // but not yet sent, because the order between a service and an answer is free.
    // Take that answer now: one that names the entry as its target when the service
    // is a CMP for a read, else one without a target that ends a wait of the entry.
    function bit adopt_answers(int index, logic [1:0] cmp_type);
      bit adopted;
      adopted = 0;
      for (int pending = 0; pending < entries; pending++) begin
        answer_t    answers[$];
        int         choice;
        logic [3:0] types;
        if (!ack_in[pending] || promised[pending] != NO_PROMISE || pending == index) continue;
        collect_answers(pending, answers);
        choice = -1;
        types  = '0;
        foreach (answers[option]) begin
          if (cmp_type == CMP && kind[index] != WB && answers[option].target == index) begin
            types[answers[option].cmp_type] = 1'b1;
            if (choice < 0) choice = option;
          end
        end
        if (choice < 0 && wait_row[index][pending]) begin
          foreach (answers[option])
            if (choice < 0 && answers[option].target < 0) choice = option;
        end
        if (choice < 0) continue;
        apply_answer(pending, answers[choice].target, answers[choice].assumed, answers[choice].cutoff);
        ack_in[pending]         = 1;
        promised[pending]       = answers[choice].target;
        promised_types[pending] = types;
        if (answers[choice].target >= 0) promised_node[pending] = node[answers[choice].target];
        adopted = 1;
        adopted_count++;
      end
      if (adopted) refresh_ready();
      return adopted;
    endfunction

    // ---------------------------------------------------------------- outbound checks
    function bit check_completion(logic [27:0] cmp, longint cycle, output string why);
      logic [1:0] cmp_type;
      logic [4:0] destination;
      int         index;
      logic [2:0] slice;
      logic       ack;
      logic [4:0] forward_node;
      int         forward_index;
      int         slot;
      advance(cycle);
      why           = "";
      cmp_type      = cmp[CMP_TYPE_LSB +: 2];
      destination   = cmp[CMP_NODE_LSB +: NODE_W];
      index         = int'(cmp[CMP_INDEX_LSB +: INDEX_W]);
      slice         = cmp[CMP_SLICE_LSB +: SLICE_W];
      ack           = cmp[CMP_ACK_BIT];
      forward_node  = cmp[CMP_FWD_NODE_LSB +: NODE_W];
      forward_index = int'(cmp[CMP_FWD_INDEX_LSB +: INDEX_W]);

      if (slice != 3'(slice_number)) begin
        why = $sformatf("completion %h carries home slice %0d", cmp, slice);
        return 0;
      end
      if (index >= entries) begin
        why = $sformatf("completion %h names entry %0d", cmp, index);
        return 0;
      end

      // answer to an acknowledgement
      if (ack_in[index]) begin
        answer_t answers[$];
        int      choice;
        if (destination != ack_node[index]) begin
          why = $sformatf("answer %h to entry %0d goes to node %0d, not %0d", cmp, index, destination, ack_node[index]);
          return 0;
        end
        if (ack) begin
          why = $sformatf("answer %h to entry %0d asks for an acknowledgement", cmp, index);
          return 0;
        end

        // answer already taken when its target was served
        if (promised[index] != NO_PROMISE) begin
          bit fits;
          if (promised[index] == NO_TARGET)
            fits = cmp_type == CMP && forward_node == 0 && forward_index == 0;
          else
            fits = promised_types[index][cmp_type] && forward_index == promised[index] &&
                   forward_node == promised_node[index];
          if (!fits) begin
            why = $sformatf("answer %h to the acknowledgement of entry %0d does not match the service seen before it (target %0d, types %b)",
                            cmp, index, promised[index], promised_types[index]);
            return 0;
          end
          promised[index] = NO_PROMISE;
          ack_in[index]   = 0;
          refresh_ready();
          return 1;
        end

        collect_answers(index, answers);
        choice = -1;
        foreach (answers[option]) begin
          if (answers[option].cmp_type != cmp_type) continue;
          if (answers[option].target < 0) begin
            if (forward_node == 0 && forward_index == 0) choice = option;
          end else if (forward_index == answers[option].target && forward_node == node[answers[option].target]) begin
            choice = option;
          end
          if (choice >= 0) break;
        end
        if (choice < 0) begin
          string allowed;
          allowed = "";
          foreach (answers[option])
            allowed = {allowed, $sformatf(" type %0d target %0d", answers[option].cmp_type, answers[option].target)};
          why = $sformatf("answer %h to the acknowledgement of entry %0d (type %0d target %0d node %0d, live since %0d) is not one of:%s%s",
                          cmp, index, cmp_type, forward_index, forward_node,
                          (forward_index < entries) ? live_cycle[forward_index] : -1, allowed, describe_waiters(index));
          return 0;
        end
        apply_answer(index, answers[choice].target, answers[choice].assumed, answers[choice].cutoff);
        refresh_ready();
        return 1;
      end

      // fields every service completion shares
      if (forward_node != 0 || forward_index != 0 || cmp_type == CMP_FWD_S || cmp_type == CMP_FWD_I) begin
        why = $sformatf("completion %h for entry %0d is a forward without an acknowledgement", cmp, index);
        return 0;
      end

      // new service, perhaps of the target of an answer not yet seen
      if (!service_fits(index, cmp, why)) begin
        string first_why;
        first_why = why;
        if (!adopt_answers(index, cmp_type) || !service_fits(index, cmp, why)) begin
          why = first_why;
          return 0;
        end
      end
      slot = find_owed(index);
      if (slot >= 0 && !owed[slot].early) slot = -1;
      if (slot >= 0) begin
        if (now > owed[slot].due) begin
          why = $sformatf("completion for entry %0d came %0d cycles after its memory command", index, now - owed[slot].due + pair_bound);
          return 0;
        end
        foreach (owed[other]) begin
          if (other != slot && owed[other].early && owed[other].address == address[index] && owed[other].order < owed[slot].order) begin
            why = $sformatf("memory command for entry %0d overtook that of entry %0d, served earlier on line %h",
                            owed[other].index, index, address[index]);
            return 0;
          end
        end
      end
      begin_service(index);
      if (slot >= 0) begin
        owed.delete(slot);
      end else if (needs_memory(index)) begin
        owed_t item;
        item.early     = 0;
        item.index     = index;
        item.address   = address[index];
        item.mem_type  = (kind[index] == WB) ? MEM_WR : MEM_RD;
        item.node      = node[index];
        item.due       = now + pair_bound;
        item.order     = service_count;
        owed.push_back(item);
      end
      finish_service(index, ack);
      refresh_ready();
      return 1;
    endfunction

    function bit owed_before(int slot);
      foreach (owed[other])
        if (other != slot && !owed[other].early && owed[other].address == owed[slot].address &&
            owed[other].order < owed[slot].order) return 1;
      return 0;
    endfunction

    // A wait from before the window either still stands, or its row has linked
    // behind the entry since, so the bit is 1 at any decision in the window.
    function bit waited_before(int index, longint start);
      for (int row = 0; row < entries; row++) begin
        bit behind;
        if (row == index || wait_cycle[row][index] >= start) continue;
        behind = wait_resolved[row][index] > -1000 && live[row] && request_in[row] && !served[row] &&
                 address[row] == address[index];
        if (wait_row[row][index] || behind) return 1;
      end
      return 0;
    endfunction

    function bit ack_allowed(int index, logic ack, output string why);
      bit required;
      why = "";
      required = ack_required(index);
      if (ack == required) return 1;

      // A wait on the entry from before the decision window always asks for one.
      if (!ack && waited_before(index, window_start(index))) begin
        why = $sformatf("completion for %s has acknowledge-required 0 while an entry has waited on it since before cycle %0d",
                        describe_entry(index), window_start(index));
        return 0;
      end
      if (ack_free_choice(index)) return 1;
      why = $sformatf("completion for %s has acknowledge-required %0d, expected %0d", describe_entry(index), ack, required);
      return 0;
    endfunction

    function void begin_service(int index);
      service_count++;
      service_start[index] = window_start(index);
      service_order[index] = service_count;
      maybe_row[index]   = '0;
      served[index]      = 1;
      ready_first[index] = -1;
      touch_line(address[index]);
    endfunction

    function bit check_memory(logic [57:0] mem, longint cycle, output string why);
      logic        mem_type;
      logic [45:0] line;
      logic [4:0]  mem_node;
      int          index;
      int          slot;
      advance(cycle);
      why      = "";
      mem_type = mem[MEM_TYPE_BIT];
      line     = mem[MEM_ADDR_LSB +: ADDR_W];
      mem_node = mem[MEM_NODE_LSB +: NODE_W];
      index    = int'(mem[MEM_INDEX_LSB +: INDEX_W]);
      if (index >= entries) begin
        why = $sformatf("memory command %h names entry %0d", mem, index);
        return 0;
      end

      // second half of a service whose completion was seen first
      slot = find_owed(index);
      if (slot >= 0 && owed[slot].early) begin
        why = $sformatf("second memory command %h for entry %0d before its completion", mem, index);
        return 0;
      end
      if (slot >= 0) begin
        owed_t item;
        item = owed[slot];
        if (mem_type != item.mem_type || line != item.address || mem_node != item.node) begin
          why = $sformatf("memory command %h for entry %0d, expected type %0d line %h node %0d",
                          mem, index, item.mem_type, item.address, item.node);
          return 0;
        end
        if (now > item.due) begin
          why = $sformatf("memory command for entry %0d came %0d cycles after its completion", index, now - item.due + pair_bound);
          return 0;
        end
        if (owed_before(slot)) begin
          why = $sformatf("memory command for entry %0d overtakes an earlier service of line %h", index, line);
          return 0;
        end
        owed.delete(slot);
        return 1;
      end

      // ahead of its completion
      if (!(live[index] && request_in[index]) || served[index]) begin
        why = $sformatf("memory command %h for %s, which is not waiting for service", mem, describe_entry(index));
        return 0;
      end
      if (!needs_memory(index)) begin
        why = $sformatf("memory command %h for %s, which is served without memory", mem, describe_entry(index));
        return 0;
      end
      if (mem_type != ((kind[index] == WB) ? MEM_WR : MEM_RD) || line != address[index] || mem_node != node[index]) begin
        why = $sformatf("memory command %h for %s has wrong fields", mem, describe_entry(index));
        return 0;
      end
      if (memory_blocked(index, block_floor(index)) >= 0) begin
        why = $sformatf("memory command %h for %s while a forwarded entry has no request", mem, describe_entry(index));
        return 0;
      end
      if (earlier_owed_on_line(line, -1)) begin
        why = $sformatf("memory command for entry %0d overtakes an earlier service of line %h", index, line);
        return 0;
      end
      begin
        owed_t item;
        early_count++;
        item.early     = 1;
        item.index     = index;
        item.address   = line;
        item.mem_type  = mem_type;
        item.node      = node[index];
        item.due       = now + pair_bound;
        item.order     = early_count;
        owed.push_back(item);
      end
      return 1;
    endfunction

    // ---------------------------------------------------------------- end of run
    function logic [5:0] expected_errors();
      return errors;
    endfunction

    function int live_entries();
      int count;
      count = 0;
      for (int index = 0; index < entries; index++) count += live[index];
      return count;
    endfunction

    // Entry that is owed an answer or a service, for the bench's agents.
    function bit entry_free(int index);
      if (live[index] || ack_in[index]) return 0;
      foreach (owed[slot])
        if (owed[slot].index == index) return 0;
      return 1;
    endfunction

    function bit all_done(output string why);
      why = "";
      foreach (owed[slot]) begin
        why = owed[slot].early ? $sformatf("memory command of entry %0d without its completion", owed[slot].index)
                               : $sformatf("memory command of entry %0d never sent", owed[slot].index);
        return 0;
      end
      for (int index = 0; index < entries; index++) begin
        if (ack_in[index]) begin
          why = $sformatf("acknowledgement of entry %0d never answered", index);
          return 0;
        end
        if (live[index]) begin
          why = $sformatf("%s still live", describe_entry(index));
          return 0;
        end
      end
      return 1;
    endfunction

  endclass

  // ==========================================================================
  // Top registers of revision 2
  // ==========================================================================

  localparam int REVISION = 2;

  // Every request but the reserved type counts, including one that its slice
  // drops for another error.
  function automatic bit outside_request(logic [58:0] request, logic [31:0] participants);
    logic [1:0] request_type;
    logic [4:0] request_node;
    request_type = request[REQ_TYPE_LSB +: 2];
    request_node = request[REQ_NODE_LSB +: NODE_W];
    return request_type != 2'd3 && !participants[request_node];
  endfunction

  // ERROR.OUTSIDE_MASK. Cycles count clk_core rising edges. A request valid at
  // the pins in cycle P sets the bit at edge P + 1. The bench sees only that a
  // register access is taken by the core at one edge between two bounds, so a
  // set edge between them leaves the outcome open until a read settles it.
  class ha_outside_model;

    bit     value;
    bit     unknown;
    longint sets[$];

    function new();
      reset();
    endfunction

    function void reset();
      value   = 0;
      unknown = 0;
      sets.delete();
    endfunction

    function void put_request(logic [58:0] request, logic [31:0] participants, longint pin);
      if (outside_request(request, participants)) sets.push_back(pin + 1);
    endfunction

    // sets before the access's first possible edge
    function void settle(longint first);
      while (sets.size() > 0 && sets[0] < first) begin
        value   = 1;
        unknown = 0;
        void'(sets.pop_front());
      end
    endfunction

    function int open_sets(longint last);
      int count;
      count = 0;
      foreach (sets[slot]) count += int'(sets[slot] < last);
      return count;
    endfunction

    function void drop_open(longint last);
      while (sets.size() > 0 && sets[0] < last) void'(sets.pop_front());
    endfunction

    // An access taken at an edge from first to last. A read taken at the set
    // edge itself still returns 0.
    function void expect_read(longint first, longint last, output bit expected, output bit known);
      settle(first);
      expected = value;
      known    = !unknown && (value || open_sets(last) == 0);
    endfunction

    function void take_read(longint first, longint last, bit seen);
      settle(first);
      value   = seen || open_sets(last) > 0;
      unknown = 0;
      drop_open(last);
    endfunction

    // A set at the clearing edge itself leaves the bit set.
    function void take_clear(longint first, longint last);
      settle(first);
      unknown = open_sets(last) > 0;
      value   = 0;
      drop_open(last);
    endfunction

    function bit may_be_set(longint first);
      settle(first);
      return value || unknown || sets.size() > 0;
    endfunction

  endclass

endpackage
