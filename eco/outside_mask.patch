diff -ruN a/rtl/ha_pkg.sv b/rtl/ha_pkg.sv
--- rtl/ha_pkg.sv
+++ rtl/ha_pkg.sv
@@ -103,7 +103,7 @@
   localparam int SLICE_CHAINS   = 4;
   localparam int REG_ADDR_W     = 16;
   localparam int REG_DATA_W     = 32;
-  localparam int REG_VERSION    = 1;
+  localparam int REG_VERSION    = 2;
 
   localparam logic [15:0] REG_ID           = 16'h0000;
   localparam logic [15:0] REG_CTRL         = 16'h0004;
diff -ruN a/rtl/ha_regs.sv b/rtl/ha_regs.sv
--- rtl/ha_regs.sv
+++ rtl/ha_regs.sv
@@ -19,6 +19,10 @@
   input  logic [SLICES-1:0]              slice_count_req,
   input  logic [SLICES-1:0]              slice_count_cmp,
 
+  input  logic                           request_valid,
+  input  logic [1:0]                     request_type,
+  input  logic [NODE_W-1:0]              request_node,
+
   output logic                           enable,
   output logic [NODES-1:0]               participants
 );
@@ -118,16 +122,24 @@
   logic set_mask_refused;
   logic set_disable_refused;
   logic set_bad_address;
+  logic set_outside_mask;
+  logic outside_mask;
 
   assign set_mask_refused    = write_participants && enable;
   assign set_disable_refused = write_ctrl && !access_wdata[0] && enable;
   assign set_bad_address     = access_valid && !hit_any;
 
+  // A request of the reserved type is dropped by its slice, so it is not
+  // counted here. The mask cannot change while requests are taken.
+  assign set_outside_mask    = request_valid && request_type != 2'd3
+                               && !participants[request_node];
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       mask_refused    <= 1'b0;
       disable_refused <= 1'b0;
       bad_address     <= 1'b0;
+      outside_mask    <= 1'b0;
     end else begin
       mask_refused    <= set_mask_refused
                          || (mask_refused && !(write_error && access_wdata[0]));
@@ -135,6 +147,8 @@
                          || (disable_refused && !(write_error && access_wdata[1]));
       bad_address     <= set_bad_address
                          || (bad_address && !(write_error && access_wdata[2]));
+      outside_mask    <= set_outside_mask
+                         || (outside_mask && !(write_error && access_wdata[3]));
     end
   end
 
@@ -198,7 +212,7 @@
       access_rdata[NODES-1:0] = participants;
     end
     if (hit_error) begin
-      access_rdata[2:0]  = {bad_address, disable_refused, mask_refused};
+      access_rdata[3:0]  = {outside_mask, bad_address, disable_refused, mask_refused};
       access_rdata[15:8] = slice_error_any;
     end
     if (hit_slice_error) begin
diff -ruN a/rtl/ha_steer.sv b/rtl/ha_steer.sv
--- rtl/ha_steer.sv
+++ rtl/ha_steer.sv
@@ -22,7 +22,11 @@
   output logic [SLICES-1:0]                  slice_req_valid,
   output logic [SLICES-1:0][SLICE_REQ_W-1:0] slice_req_data,
   output logic [SLICES-1:0]                  slice_rsp_valid,
-  output logic [SLICES-1:0][SLICE_RSP_W-1:0] slice_rsp_data
+  output logic [SLICES-1:0][SLICE_RSP_W-1:0] slice_rsp_data,
+
+  output logic                               req_pin_valid,
+  output logic [1:0]                         request_type,
+  output logic [NODE_W-1:0]                  request_node
 );
 
   // ---------------------------------------------------------------- enable copy
@@ -38,7 +42,9 @@
   end
 
   // ---------------------------------------------------------------- request pin register
-  logic                   req_pin_valid;
+  // The valid register is also the register block's request valid, and
+  // keeps its name as a port, because the released layout's ECO finds it
+  // by that name.
   logic [SLICE_REQ_W-1:0] req_pin_data;
 
   always_ff @(posedge clk) begin
@@ -46,6 +52,10 @@
     req_pin_data  <= mesh_req_data;
   end
 
+  // ---------------------------------------------------------------- request to the register block
+  assign request_type  = req_pin_data[REQ_TYPE_LSB +: 2];
+  assign request_node  = req_pin_data[REQ_NODE_LSB +: NODE_W];
+
   // ---------------------------------------------------------------- request decode
   logic [SLICE_W-1:0] req_home;
   logic [SLICES-1:0]  req_select;
diff -ruN a/rtl/ha_top.sv b/rtl/ha_top.sv
--- rtl/ha_top.sv
+++ rtl/ha_top.sv
@@ -92,6 +92,9 @@
   logic [SLICES-1:0]                  slice_count_cmp;
   logic                               enable;
   logic [NODES-1:0]                   participants;
+  logic                               request_valid;
+  logic [1:0]                         request_type;
+  logic [NODE_W-1:0]                  request_node;
 
   // ---------------------------------------------------------------- steering
   ha_steer u_steer (
@@ -110,7 +113,10 @@
     .slice_req_valid  (slice_req_valid),
     .slice_req_data   (slice_req_data),
     .slice_rsp_valid  (slice_rsp_valid),
-    .slice_rsp_data   (slice_rsp_data)
+    .slice_rsp_data   (slice_rsp_data),
+    .req_pin_valid    (request_valid),
+    .request_type     (request_type),
+    .request_node     (request_node)
   );
 
   // ---------------------------------------------------------------- slices
@@ -372,6 +378,9 @@
     .slice_error_set (slice_error_set),
     .slice_count_req (slice_count_req),
     .slice_count_cmp (slice_count_cmp),
+    .request_valid   (request_valid),
+    .request_type    (request_type),
+    .request_node    (request_node),
     .enable          (enable),
     .participants    (participants)
   );
diff -ruN a/tb/ha_top_tb.sv b/tb/ha_top_tb.sv
--- tb/ha_top_tb.sv
+++ tb/ha_top_tb.sv
@@ -246,6 +246,7 @@
   int                line_home    [LINES];
   int                memory_data  [LINES];
   int                latest_data  [LINES];
+  bit                line_outside [LINES];
   int                line_count = 0;
 
   // agents
@@ -417,14 +418,18 @@
     line_home[line_count]    = slice;
     memory_data[line_count]  = 0;
     latest_data[line_count]  = 0;
+    line_outside[line_count] = 0;
     line_count++;
     return line_count - 1;
   endfunction
 
-  // No E or M copy may stand beside any other copy.
+  // No E or M copy may stand beside any other copy. A line that a node
+  // outside the mask has taken is no longer kept coherent, so its copies and
+  // versions are not checked.
   function automatic void check_line(int line);
     int owners;
     int sharers;
+    if (line_outside[line]) return;
     owners  = 0;
     sharers = 0;
     for (int node = 0; node < NODES; node++) begin
@@ -523,21 +528,27 @@
   endfunction
 
   function automatic ha_top_txn issue(int node, int kind, int line, int request_delay,
-                                     int snoop_low, int snoop_high, bit hurry, int at_index = -1);
+                                     int snoop_low, int snoop_high, bit hurry, int at_index = -1,
+                                     bit outside = 0);
     ha_top_txn   txn;
     ha_top_event release_event;
     int          slice;
     int          index;
     if (agent_txn[node][line] != null) return null;
-    if (!participants[node]) begin
+    if (!participants[node] && !outside) begin
       fail($sformatf("node %0d sends a request but is not in PARTICIPANTS", node));
       return null;
     end
+    if (participants[node] && outside) begin
+      fail($sformatf("node %0d is in PARTICIPANTS", node));
+      return null;
+    end
     slice = line_home[line];
     if (at_index >= 0) index = (entry_txn[slice][at_index] == null) ? at_index : -1;
     else               index = free_index(slice);
     if (index < 0) return null;
     if (kind == KIND_WB && cache_state[node][line] != STATE_M) return null;
+    if (outside) line_outside[line] = 1;
 
     txn             = new;
     txn.node        = node;
@@ -725,7 +736,7 @@
   endfunction
 
   function automatic void deliver_read(ha_top_txn txn, int data);
-    if (data != latest_data[txn.line])
+    if (data != latest_data[txn.line] && !line_outside[txn.line])
       fail($sformatf("node %0d entry %0d.%0d received version %0d of line %0d, latest is %0d",
                      txn.node, txn.slice, txn.index, data, txn.line, latest_data[txn.line]));
     txn.have_data = 1;
@@ -911,14 +922,14 @@
 
     if (kind == MEM_WR) begin
       if (txn.kind != KIND_WB) fail($sformatf("MEM_WR %h for a read", message));
-      if (txn.writeback_data != latest_data[txn.line])
+      if (txn.writeback_data != latest_data[txn.line] && !line_outside[txn.line])
         fail($sformatf("writeback of line %0d carries version %0d, latest is %0d", txn.line, txn.writeback_data, latest_data[txn.line]));
       memory_data[txn.line] = txn.writeback_data;
     end else begin
       if (txn.kind == KIND_WB) fail($sformatf("MEM_RD %h for a writeback", message));
       if (txn.forward_valid) fail($sformatf("MEM_RD %h for an entry that a peer forwarded the line to", message));
       if (txn.served && txn.service_type != CMP_MEM) fail($sformatf("MEM_RD %h for an entry completed without memory", message));
-      if (memory_data[txn.line] != latest_data[txn.line])
+      if (memory_data[txn.line] != latest_data[txn.line] && !line_outside[txn.line])
         fail($sformatf("MEM_RD %h reads version %0d of line %0d while version %0d is held by an agent",
                        message, memory_data[txn.line], txn.line, latest_data[txn.line]));
       txn.memory_value = memory_data[txn.line];
@@ -959,8 +970,9 @@
       end
     end
     for (int line = 0; line < LINES; line++) begin
-      memory_data[line] = 0;
-      latest_data[line] = 0;
+      memory_data[line]  = 0;
+      latest_data[line]  = 0;
+      line_outside[line] = 0;
     end
     request_credits   = 0;
     response_credits0 = 0;
@@ -998,11 +1010,18 @@
   logic [2:0]  register_flags       = '0;
   bit          register_model_valid = 1;
 
+  // ERROR.OUTSIDE_MASK, and the core edges between which the current access
+  // can have been taken
+  ha_outside_model outside_model = new();
+  longint          access_first  = 0;
+  longint          access_last   = 0;
+
   always @(negedge rst_core_n) begin
     register_enable     = 0;
     register_mask       = '0;
     register_core_reset = 1;
     register_flags      = '0;
+    outside_model.reset();
   end
 
   function automatic bit register_listed(logic [15:0] address);
@@ -1023,7 +1042,7 @@
     if (!register_listed(address)) return;
     case (word)
       ADDRESS_ID: begin
-        value = {16'h4841, 8'd1, 8'(entries)};
+        value = {16'h4841, 8'(REVISION), 8'(entries)};
         if (entries == 0) mask = '0;
       end
       ADDRESS_CTRL:         value = {31'b0, register_enable};
@@ -1033,8 +1052,11 @@
       end
       ADDRESS_PARTICIPANTS: value = register_mask;
       ADDRESS_ERROR: begin
-        value = {29'b0, register_flags};
-        mask  = 32'hFFFF_00FF;
+        bit outside;
+        bit known;
+        outside_model.expect_read(access_first, access_last, outside, known);
+        value = {28'b0, outside, register_flags};
+        mask  = known ? 32'hFFFF_00FF : 32'hFFFF_00F7;
       end
       default: begin
         if (word < ADDRESS_SLICE_COUNT) mask = 32'hFFFF_FFC0;
@@ -1061,7 +1083,10 @@
         if (register_enable) register_flags[0] = 1'b1;
         else                 register_mask     = data;
       end
-      ADDRESS_ERROR: register_flags = register_flags & ~data[2:0];
+      ADDRESS_ERROR: begin
+        register_flags = register_flags & ~data[2:0];
+        if (data[3]) outside_model.take_clear(access_first, access_last);
+      end
       default: ;
     endcase
   endfunction
@@ -1077,6 +1102,8 @@
     mask_before   = register_mask;
     reset_before  = register_core_reset;
     flags_before  = register_flags;
+    if (write && {address[15:2], 2'b00} == ADDRESS_ERROR && data[3] && outside_model.may_be_set(access_first))
+      register_model_valid = 0;
     register_apply(write, address, data);
     if (register_enable != enable_before || register_mask != mask_before ||
         register_core_reset != reset_before || register_flags != flags_before)
@@ -1106,6 +1133,7 @@
         message.txn.request_pin  = pin;
       end
       slice_requests[home_slice(message.data[REQ_ADDR_LSB +: ADDR_W])]++;
+      outside_model.put_request(message.data[58:0], register_mask, pin);
       if (pin >= window_start && pin < window_end) window_requests++;
       if (trace) note($sformatf("pin %0d request %h line %0d", pin, message.data[58:0],
                                 (message.txn != null) ? message.txn.line : -1));
@@ -1398,6 +1426,8 @@
         #1.0;
         reg_req   <= 1'b0;
         abandoned  = 1;
+        access_first = reg_request_cycle + 1;
+        access_last  = cycle;
         register_abandoned(write, address, data);
         return;
       end
@@ -1412,12 +1442,16 @@
     reg_ack_cycle = cycle;
     rdata         = reg_rdata;
     crossed_reset = core_reset_falls != core_falls;
+    access_first  = reg_request_cycle + 1;
+    access_last   = reg_ack_cycle;
     if (register_model_valid) begin
       logic [31:0] expected;
       logic [31:0] mask;
       register_expected(address, expected, mask);
       if (!write && (rdata & mask) !== (expected & mask))
         fail($sformatf("register %h reads %h, expected %h under mask %h", address, rdata, expected, mask));
+      if (!write && {address[15:2], 2'b00} == ADDRESS_ERROR)
+        outside_model.take_read(access_first, access_last, rdata[3]);
       // a write that met a core reset is acknowledged without effect
       if (!cut) register_apply(write, address, data);
     end
@@ -1487,7 +1521,7 @@
   task automatic read_id();
     logic [31:0] value;
     reg_read(ADDRESS_ID, value);
-    if (value[31:16] !== 16'h4841 || value[15:8] !== 8'd1)
+    if (value[31:16] !== 16'h4841 || value[15:8] !== 8'(REVISION))
       fail($sformatf("ID reads %h", value));
     if (value[7:0] < 24 || value[7:0] > 48)
       fail($sformatf("ID gives %0d entries, outside 24 to 48", value[7:0]));
@@ -1934,6 +1968,11 @@
     if (case_named("writeback_pair"))
       for (int slice = 0; slice < SLICES; slice++)
         case_writeback_pair(slice, (6 + 5 * slice) % entries, (23 + 5 * slice) % entries);
+    if (case_named("outside_reader")) begin
+      int kept [$];
+      for (int slice = 0; slice < SLICES; slice++) case_outside_reader(slice, kept);
+      outside_writebacks(kept);
+    end
 
     use_nodes(32'h0000_0007);
     use_lines(2, 4);
@@ -2025,6 +2064,12 @@
     int          line;
     logic [31:0] value;
     power_up();
+    if (case_named("outside_walk")) case_outside_walk();
+    if (case_named("outside_every")) case_outside_every(32'hA5A5_5A5A);
+    if (case_named("outside_walk") || case_named("outside_every")) begin
+      pulse_core_reset(2);
+      expect_outside(0, "after a core reset");
+    end
     enable_block(32'h0000_0007);
 
     // BAD_TYPE: a request and a response with reserved codes
@@ -2034,6 +2079,7 @@
     queue_raw_response(0, response_message(6, 0, 1, 1, 2, 0));
     queue_raw_response(1, response_message(7, 1, 0, 1, 3, 0));
     expect_slice_error(1, ERR_BAD_TYPE, "reserved response type");
+    if (case_named("outside_reserved")) case_outside_reserved();
 
     // BAD_INDEX: request, response and conflictor at or above ENTRIES
     line = new_line(2);
@@ -2221,7 +2267,7 @@
     // core reset held
     #1.0 rst_core_n = 1'b0;
     scan_cycles(4);
-    scan_expect(ADDRESS_ID, {16'h4841, 8'd1, 8'(entries)}, "ID with rst_core_n low");
+    scan_expect(ADDRESS_ID, {16'h4841, 8'(REVISION), 8'(entries)}, "ID with rst_core_n low");
     scan_expect(ADDRESS_STATUS, 32'h6, "STATUS with rst_core_n low");
     scan_write(ADDRESS_PARTICIPANTS, 32'h3C3C_C3C3);
     scan_expect(ADDRESS_PARTICIPANTS, 32'h3C3C_C3C3, "PARTICIPANTS with rst_core_n low");
@@ -2254,7 +2300,7 @@
     if (case_named("write_at_core_reset")) case_write_at_core_reset();
 
     // reset values
-    expect_register(ADDRESS_ID + 16'h3, {16'h4841, 8'd1, 8'(entries)}, '1, "ID with byte offset");
+    expect_register(ADDRESS_ID + 16'h3, {16'h4841, 8'(REVISION), 8'(entries)}, '1, "ID with byte offset");
     expect_register(ADDRESS_CTRL,         32'h0, '1, "CTRL after reset");
     expect_register(ADDRESS_STATUS,       32'h6, '1, "STATUS after reset");
     expect_register(ADDRESS_PARTICIPANTS, 32'h0, '1, "PARTICIPANTS after reset");
@@ -2266,7 +2312,7 @@
 
     // read-only and W1C fields
     reg_write_word(ADDRESS_ID, 32'h0);
-    expect_register(ADDRESS_ID, {16'h4841, 8'd1, 8'(entries)}, '1, "ID after a write");
+    expect_register(ADDRESS_ID, {16'h4841, 8'(REVISION), 8'(entries)}, '1, "ID after a write");
     reg_write_word(ADDRESS_STATUS, 32'hFFFF_FFF9);
     expect_register(ADDRESS_STATUS, 32'h6, '1, "STATUS after writing only RO bits");
     reg_write_word(ADDRESS_STATUS, 32'h2);
@@ -2335,6 +2381,8 @@
       expect_register(ADDRESS_STATUS, 32'h5, '1, "STATUS idle again");
     end
 
+    if (case_named("outside_clear")) case_outside_clear();
+
     // counters
     use_nodes(32'h0000_0007);
     private_lines = 1;
@@ -2436,6 +2484,7 @@
     end
     if (case_named("writeback_after_reset"))
       for (int slice = 0; slice < SLICES; slice++) case_writeback_after_reset(slice, (5 * slice + 3) % entries);
+    if (case_named("outside_core_reset")) case_outside_core_reset();
 
     // the outbound counters restart at 8
     relax_pairing(1);
@@ -2498,12 +2547,13 @@
           if (trace) note("rst_reg_n rises");
         end
       join
-      if (!abandoned && round % 2 == 0 && value !== {16'h4841, 8'd1, 8'(entries)})
+      if (!abandoned && round % 2 == 0 && value !== {16'h4841, 8'(REVISION), 8'(entries)})
         fail($sformatf("ID read around a register reset returned %h", value));
       // an access in the first clk_reg cycle after the reset ends
-      expect_register(ADDRESS_ID, {16'h4841, 8'd1, 8'(entries)}, '1, "ID right after a register reset");
+      expect_register(ADDRESS_ID, {16'h4841, 8'(REVISION), 8'(entries)}, '1, "ID right after a register reset");
       core_cycles(random_range(10, 60));
     end
+    if (case_named("outside_reg_reset")) case_outside_reg_reset();
     generator_on = 0;
     expect_register(ADDRESS_CTRL, 32'h1, '1, "CTRL after register resets");
     expect_register(ADDRESS_PARTICIPANTS, 32'h7, '1, "PARTICIPANTS after register resets");
@@ -3498,6 +3548,377 @@
   endtask
 
   // ==========================================================================
+  // Requests from outside the participant mask
+  // ==========================================================================
+
+  task automatic expect_outside(bit expected, string name);
+    logic [31:0] value;
+    reg_read(ADDRESS_ERROR, value);
+    if (value[3] !== expected)
+      fail($sformatf("%s: ERROR reads %h, OUTSIDE_MASK should be %0d", name, value, expected));
+  endtask
+
+  // Until the edge after the request's pin cycle, so that a register access
+  // started now is taken after the request's set edge.
+  task automatic wait_request_taken(ha_top_txn txn, string name);
+    if (txn == null) begin
+      fail($sformatf("%s: no entry for the request", name));
+      return;
+    end
+    for (int waited = 0; !txn.request_sent || cycle <= txn.request_pin; waited++) begin
+      if (waited > 300) begin
+        fail($sformatf("%s: request of node %0d not sent", name, txn.node));
+        return;
+      end
+      core_cycles(1);
+    end
+  endtask
+
+  // The mask is written only once the core-in-reset flag has cleared, because
+  // a write that meets the flag is dropped.
+  task automatic restart_core(logic [31:0] mask);
+    pulse_core_reset(2);
+    core_cycles(24);
+    enable_block(mask);
+  endtask
+
+  // ---------------------------------------------------------------- outside reader
+  // Row R1 with node 9 outside the mask. Node 9's read is served as in
+  // case_uncached_reader_keeps and sets OUTSIDE_MASK. Node 9 is not snooped
+  // afterwards, so node 1's read-own is served from memory with the line
+  // as it was before node 0 wrote it.
+  task automatic case_outside_reader(int slice, ref int kept [$]);
+    ha_top_txn n;
+    ha_top_txn r;
+    int        line;
+    int        written;
+    line = new_line(slice);
+    own_line(0, line);
+    written = cache_data[0][line];
+
+    n = issue(9, KIND_SHARED, line, 0, 0, 2, 0, -1, 1);
+    wait_quiet(400, "outside reader");
+    if (n == null || !n.forward_valid || !n.forward_dirty || n.service_type != CMP || n.ack_bit || n.memory_seen)
+      fail("outside reader: node 9's read was not forwarded whole by node 0");
+    if (cache_state[0][line] != STATE_I || cache_state[9][line] != STATE_M)
+      fail("outside reader: node 9 does not own the line alone");
+    expect_outside(1, $sformatf("outside reader in slice %0d", slice));
+    reg_write_word(ADDRESS_ERROR, 32'h8);
+
+    r = issue(1, KIND_OWN, line, 0, 0, 2, 0);
+    wait_quiet(400, "outside reader");
+    if (r == null || r.forward_valid || !r.memory_seen || r.service_type != CMP_MEM)
+      fail("outside reader: node 1's read-own was not served from memory");
+    else if (r.memory_value == written)
+      fail($sformatf("outside reader: node 1 read version %0d from memory, node 9 holds it", written));
+    kept.push_back(line);
+  endtask
+
+  // Node 9 then writes back every line it holds. The writebacks are served
+  // with MEM_WR and set the bit again.
+  task automatic outside_writebacks(int kept [$]);
+    ha_top_txn writebacks [$];
+    foreach (kept[slot]) writebacks.push_back(issue(9, KIND_WB, kept[slot], 0, 0, 0, 0, -1, 1));
+    wait_quiet(600, "outside writebacks");
+    foreach (writebacks[slot]) begin
+      if (writebacks[slot] == null || writebacks[slot].service_type != CMP || !writebacks[slot].memory_seen)
+        fail($sformatf("outside writebacks: line %0d was not written back with CMP and MEM_WR", kept[slot]));
+    end
+    expect_outside(1, "outside writebacks");
+    reg_write_word(ADDRESS_ERROR, 32'h8);
+  endtask
+
+  // ---------------------------------------------------------------- every participant
+  // Every participant sends a request to every slice, and none sets the bit.
+  // The writebacks are of lines that their nodes kept modified through the
+  // core reset.
+  task automatic case_outside_every(logic [31:0] mask);
+    restart_core(mask);
+    for (int slice = 0; slice < SLICES; slice++) begin
+      for (int node = 0; node < NODES; node++) begin
+        int kind;
+        int line;
+        if (!mask[node]) continue;
+        kind = (node + slice) % 3;
+        line = new_line(slice);
+        if (kind == KIND_WB) begin
+          cache_state[node][line] = STATE_M;
+          cache_data[node][line]  = latest_data[line];
+        end
+        if (issue(node, kind, line, 0, 0, 4, 0) == null)
+          fail($sformatf("every participant: node %0d found no entry in slice %0d", node, slice));
+      end
+    end
+    wait_quiet(3000, "every participant");
+    expect_outside(0, "requests from every participant in every slice");
+  endtask
+
+  // ---------------------------------------------------------------- walking zero
+  // Each position needs a core reset, because the mask can be written only
+  // before ENABLE. The node's five neighbours, one node bit away, are in the
+  // mask. The node itself sends RD_SHARED, RD_OWN or WB by turns from one
+  // position to the next, and writes back a line that it kept modified
+  // through the core reset.
+  task automatic case_outside_walk();
+    for (int zero = 0; zero < NODES; zero++) begin
+      ha_top_txn neighbours [$];
+      ha_top_txn txn;
+      int        kind;
+      int        line;
+      string     name;
+      name = $sformatf("walking zero at node %0d", zero);
+      restart_core(~(32'd1 << zero));
+
+      for (int bit_index = 0; bit_index < NODE_W; bit_index++)
+        neighbours.push_back(issue(zero ^ (1 << bit_index), bit_index % 2 ? KIND_OWN : KIND_SHARED,
+                                   new_line((zero + bit_index) % SLICES), 0, 0, 2, 0));
+      foreach (neighbours[slot]) wait_request_taken(neighbours[slot], name);
+      expect_outside(0, $sformatf("%s, neighbours", name));
+
+      kind = zero % 3;
+      line = new_line((zero + NODE_W) % SLICES);
+      if (kind == KIND_WB) begin
+        cache_state[zero][line] = STATE_M;
+        cache_data[zero][line]  = latest_data[line];
+      end
+      txn = issue(zero, kind, line, 0, 0, 2, 0, -1, 1);
+      wait_request_taken(txn, name);
+      expect_outside(1, $sformatf("%s, request type %0d", name, kind));
+      wait_quiet(600, name);
+    end
+  endtask
+
+  // ---------------------------------------------------------------- reserved type
+  // A reserved request type from outside the mask is dropped by its slice as
+  // BAD_TYPE and leaves the bit clear. A listed type with an index out of
+  // range is dropped as BAD_INDEX, and sets it.
+  task automatic case_outside_reserved();
+    logic [31:0] value;
+    for (int slice = 0; slice < SLICES; slice++) begin
+      if (!injected_errors[slice][ERR_BAD_TYPE]) continue;
+      reg_write_word(ADDRESS_SLICE_ERROR + 16'(4 * slice), 32'(1) << ERR_BAD_TYPE);
+      injected_errors[slice][ERR_BAD_TYPE] = 1'b0;
+      models[slice].errors[ERR_BAD_TYPE]   = 1'b0;
+    end
+
+    for (int slice = 0; slice < SLICES; slice++)
+      queue_raw_request(request_message(3, 8 + 3 * slice, slice, line_address[new_line(slice)]));
+    wait_quiet(600, "reserved type from outside the mask");
+    core_cycles(10);
+    for (int slice = 0; slice < SLICES; slice++) begin
+      injected_errors[slice][ERR_BAD_TYPE] = 1'b1;
+      reg_read(ADDRESS_SLICE_ERROR + 16'(4 * slice), value);
+      if (value[5:0] !== injected_errors[slice] || value[5:0] !== models[slice].expected_errors())
+        fail($sformatf("reserved type from outside the mask: SLICE_ERROR[%0d] reads %h, expected %h",
+                       slice, value, injected_errors[slice]));
+    end
+    expect_outside(0, "reserved type from outside the mask");
+
+    queue_raw_request(request_message(KIND_SHARED, 30, entries, line_address[new_line(7)]));
+    expect_slice_error(7, ERR_BAD_INDEX, "index out of range from outside the mask");
+    expect_outside(1, "index out of range from outside the mask");
+    reg_write_word(ADDRESS_ERROR, 32'h8);
+  endtask
+
+  // ---------------------------------------------------------------- clear
+  // An access to ERROR, with a request from node 9 at the pins offset cycles
+  // after a clk_reg falling edge. The distance is the request's set edge
+  // counted from the cycle in which reg_req rose.
+  task automatic access_with_outside(bit write, logic [31:0] data, int offset,
+                                     output int distance, output logic [31:0] value);
+    ha_top_txn txn;
+    bit        abandoned;
+    bit        crossed;
+    @(negedge clk_reg);
+    @(negedge clk_core);
+    txn = issue(9, KIND_SHARED, new_line(offset % SLICES), 1000, 0, 2, 0, -1, 1);
+    time_request(txn, cycle + offset - 1);
+    reg_access(write, ADDRESS_ERROR, data, value, abandoned, crossed);
+    if (abandoned || crossed) fail("outside sweep: access cut by a reset");
+    wait_request_taken(txn, "outside sweep");
+    distance = int'(txn.request_pin + 1 - reg_request_cycle);
+  endtask
+
+  // A sweep's results from distance low to high must change once, from
+  // first_value to the other. Returns the first distance after the change.
+  function automatic int sweep_edge(int results [int], int low, int high, bit first_value, string name);
+    int edge_distance;
+    bit changed;
+    edge_distance = 0;
+    changed       = 0;
+    for (int distance = low; distance <= high; distance++) begin
+      if (!results.exists(distance)) begin
+        fail($sformatf("%s: no point at distance %0d", name, distance));
+        return 0;
+      end
+      if (results[distance] != int'(first_value) && !changed) begin
+        if (distance == low) fail($sformatf("%s: no point before the change", name));
+        edge_distance = distance;
+        changed       = 1;
+      end else if (results[distance] == int'(first_value) && changed) begin
+        fail($sformatf("%s: the result changes back at distance %0d", name, distance));
+      end
+    end
+    if (!changed) fail($sformatf("%s: the result never changes", name));
+    return edge_distance;
+  endfunction
+
+  // Reads and writes of the other bits leave OUTSIDE_MASK set, and a write of
+  // 1 to bit 3 clears it.
+  task automatic case_outside_clear();
+    ha_top_txn   txn;
+    logic [31:0] value;
+    int          span;
+    int          lead;
+    int          distance;
+    int          coincide;
+    int          taken;
+    int          cleared [int];
+    int          seen    [int];
+
+    txn = issue(9, KIND_SHARED, new_line(0), 0, 0, 2, 0, -1, 1);
+    wait_request_taken(txn, "outside clear");
+    expect_register(ADDRESS_ERROR, 32'h8, '1, "ERROR with OUTSIDE_MASK set");
+    expect_register(ADDRESS_ERROR, 32'h8, '1, "ERROR read a second time");
+    reg_write_word(ADDRESS_ERROR, 32'h7);
+    expect_register(ADDRESS_ERROR, 32'h8, '1, "ERROR after writing 1 to bits 2:0");
+    reg_write_word(ADDRESS_ERROR, 32'hFFFF_FFF7);
+    expect_register(ADDRESS_ERROR, 32'h8, '1, "ERROR after writing 1 to every other bit");
+    expect_register(16'h0014, 32'h0, '1, "unlisted address");
+    reg_write_word(ADDRESS_ERROR, 32'h8);
+    expect_register(ADDRESS_ERROR, 32'h4, '1, "ERROR after clearing OUTSIDE_MASK beside BAD_ADDRESS");
+    reg_write_word(ADDRESS_ERROR, 32'h4);
+    span = int'(reg_ack_cycle - reg_request_cycle);
+
+    // The request sweeps the clearing write from before reg_req rises to
+    // after reg_ack. clk_reg is exactly eight core periods at a fixed phase,
+    // so every write is taken the same number of cycles after reg_req rises.
+    // The bit then ends clear up to that cycle and set from it on.
+    lead = 0;
+    for (int step = -3; step <= span + 1; step++) begin
+      txn = issue(9, KIND_SHARED, new_line(1), 0, 0, 2, 0, -1, 1);
+      wait_request_taken(txn, "clear sweep");
+      if (step == -3) begin
+        access_with_outside(1'b1, 32'h8, 8, distance, value);
+        lead = 8 - distance;
+      end else begin
+        access_with_outside(1'b1, 32'h8, step + lead, distance, value);
+        if (distance != step) fail($sformatf("clear sweep: request placed at distance %0d for %0d", distance, step));
+      end
+      reg_read(ADDRESS_ERROR, value);
+      cleared[distance] = value[3];
+    end
+    coincide = sweep_edge(cleared, -2, span + 1, 1'b0, "clear sweep");
+    note($sformatf("clear sweep: a request with its set edge %0d cycles after reg_req rose met the clearing write",
+                   coincide));
+
+    // Reads around that edge. A read taken at the set edge returns 0, and one
+    // taken an edge later returns 1. Reads and writes share the handshake, so
+    // the read's edge is the clearing write's, and a request that sets the
+    // bit at that edge must have left it set.
+    for (int step = coincide - 2; step <= coincide + 2; step++) begin
+      reg_write_word(ADDRESS_ERROR, 32'h8);
+      access_with_outside(1'b0, 32'h0, step + lead, distance, value);
+      if (distance != step) fail($sformatf("read sweep: request placed at distance %0d for %0d", distance, step));
+      seen[distance] = value[3];
+    end
+    taken = sweep_edge(seen, coincide - 2, coincide + 2, 1'b1, "read sweep");
+    if (taken != coincide)
+      fail($sformatf("ERROR is read at distance %0d, but the clearing write changes at distance %0d", taken, coincide));
+
+    wait_quiet(400, "outside clear");
+    reg_write_word(ADDRESS_ERROR, 32'h8);
+    expect_register(ADDRESS_ERROR, 32'h0, '1, "ERROR after the sweeps");
+  endtask
+
+  // ---------------------------------------------------------------- core reset
+  // Node 9 sets the bit under traffic. The core reset falls while a read of
+  // ERROR is in flight, and the access right after the reset reads the bit
+  // clear. After ENABLE, node 9's request is the first at the pins and sets
+  // the bit again.
+  task automatic case_outside_core_reset();
+    ha_top_txn   txn;
+    logic [31:0] value;
+    bit          abandoned;
+    bit          crossed;
+    int          offset;
+    use_nodes(32'h0000_0007);
+    private_lines = 1;
+    use_lines(2, 8);
+    generator_percent  = 60;
+    snoop_delay_high   = 4;
+    request_delay_high = 4;
+    generator_on = 1;
+    core_cycles(40);
+    txn = issue(9, KIND_SHARED, new_line(3), 0, 0, 2, 0, -1, 1);
+    wait_request_taken(txn, "outside core reset");
+    expect_outside(1, "before a core reset");
+
+    offset = random_range(0, 40);
+    fork
+      reg_access(1'b0, ADDRESS_ERROR, '0, value, abandoned, crossed);
+      begin
+        wait (reg_req === 1'b1);
+        core_cycles(offset);
+        pulse_core_reset(2 + offset % 3);
+      end
+    join
+    if (abandoned) fail("outside core reset: read abandoned");
+    if (value[3] !== !crossed)
+      fail($sformatf("outside core reset: read at offset %0d reads %h, crossed the reset %0d", offset, value, crossed));
+    expect_register(ADDRESS_ERROR, 32'h0, '1, "ERROR right after a core reset");
+
+    reg_write_word(ADDRESS_PARTICIPANTS, 32'h0000_0007);
+    participants = 32'h0000_0007;
+    for (int slice = 0; slice < SLICES; slice++) models[slice].set_participants(participants);
+    txn = issue(9, KIND_OWN, new_line(6), 0, 0, 2, 0, -1, 1);
+    queue_request(txn, 1);
+    enable_requested = 1;
+    reg_write_word(ADDRESS_CTRL, 32'h1);
+    wait_request_taken(txn, "outside core reset");
+    if (txn.request_pin != first_request_credit + 1)
+      fail($sformatf("outside core reset: node 9's request went at %0d, the first credit came at %0d",
+                     txn.request_pin, first_request_credit));
+    expect_outside(1, "first request after a core reset");
+    wait_quiet(400, "outside core reset");
+    wait_credits();
+    reg_write_word(ADDRESS_ERROR, 32'h8);
+    reg_write_word(ADDRESS_STATUS, 32'h2);
+  endtask
+
+  // ---------------------------------------------------------------- register reset
+  // Register resets in mid-traffic, each during a read of ERROR, leave the bit
+  // set, and so does the access in the first clk_reg cycle after each.
+  task automatic case_outside_reg_reset();
+    ha_top_txn   txn;
+    logic [31:0] value;
+    bit          abandoned;
+    bit          crossed;
+    txn = issue(9, KIND_SHARED, new_line(2), 0, 0, 2, 0, -1, 1);
+    wait_request_taken(txn, "outside register reset");
+    for (int round = 0; round < 3; round++) begin
+      int delay;
+      delay = random_range(0, 50);
+      fork
+        reg_access(1'b0, ADDRESS_ERROR, '0, value, abandoned, crossed);
+        begin
+          wait (reg_req === 1'b1);
+          #(delay * 1.0);
+          rst_reg_n = 1'b0;
+          #(random_range(3, 25) * 1.0);
+          rst_reg_n = 1'b1;
+        end
+      join
+      if (!abandoned && value[3] !== 1'b1)
+        fail($sformatf("outside register reset: read around the reset returned %h", value));
+      expect_outside(1, "right after a register reset");
+      core_cycles(random_range(10, 60));
+    end
+    reg_write_word(ADDRESS_ERROR, 32'h8);
+    expect_outside(0, "after the register resets");
+  endtask
+
+  // ==========================================================================
   // Run selection
   // ==========================================================================
 
diff -ruN a/model/ha_ref_pkg.sv b/model/ha_ref_pkg.sv
--- model/ha_ref_pkg.sv
+++ model/ha_ref_pkg.sv
@@ -1182,4 +1182,94 @@
 
   endclass
 
+  // ==========================================================================
+  // Top registers of revision 2
+  // ==========================================================================
+
+  localparam int REVISION = 2;
+
+  // Every request but the reserved type counts, including one that its slice
+  // drops for another error.
+  function automatic bit outside_request(logic [58:0] request, logic [31:0] participants);
+    logic [1:0] request_type;
+    logic [4:0] request_node;
+    request_type = request[REQ_TYPE_LSB +: 2];
+    request_node = request[REQ_NODE_LSB +: NODE_W];
+    return request_type != 2'd3 && !participants[request_node];
+  endfunction
+
+  // ERROR.OUTSIDE_MASK. Cycles count clk_core rising edges. A request valid at
+  // the pins in cycle P sets the bit at edge P + 1. The bench sees only that a
+  // register access is taken by the core at one edge between two bounds, so a
+  // set edge between them leaves the outcome open until a read settles it.
+  class ha_outside_model;
+
+    bit     value;
+    bit     unknown;
+    longint sets[$];
+
+    function new();
+      reset();
+    endfunction
+
+    function void reset();
+      value   = 0;
+      unknown = 0;
+      sets.delete();
+    endfunction
+
+    function void put_request(logic [58:0] request, logic [31:0] participants, longint pin);
+      if (outside_request(request, participants)) sets.push_back(pin + 1);
+    endfunction
+
+    // sets before the access's first possible edge
+    function void settle(longint first);
+      while (sets.size() > 0 && sets[0] < first) begin
+        value   = 1;
+        unknown = 0;
+        void'(sets.pop_front());
+      end
+    endfunction
+
+    function int open_sets(longint last);
+      int count;
+      count = 0;
+      foreach (sets[slot]) count += int'(sets[slot] < last);
+      return count;
+    endfunction
+
+    function void drop_open(longint last);
+      while (sets.size() > 0 && sets[0] < last) void'(sets.pop_front());
+    endfunction
+
+    // An access taken at an edge from first to last. A read taken at the set
+    // edge itself still returns 0.
+    function void expect_read(longint first, longint last, output bit expected, output bit known);
+      settle(first);
+      expected = value;
+      known    = !unknown && (value || open_sets(last) == 0);
+    endfunction
+
+    function void take_read(longint first, longint last, bit seen);
+      settle(first);
+      value   = seen || open_sets(last) > 0;
+      unknown = 0;
+      drop_open(last);
+    endfunction
+
+    // A set at the clearing edge itself leaves the bit set.
+    function void take_clear(longint first, longint last);
+      settle(first);
+      unknown = open_sets(last) > 0;
+      value   = 0;
+      drop_open(last);
+    endfunction
+
+    function bit may_be_set(longint first);
+      settle(first);
+      return value || unknown || sets.size() > 0;
+    endfunction
+
+  endclass
+
 endpackage
