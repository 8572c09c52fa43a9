// ============================================================================
// ha_slice.sv : one conflict tracker slice
// ============================================================================

module ha_slice
  import ha_pkg::*;
#(
  parameter int ENTRIES = SLICE_ENTRIES
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]             scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]             scan_out,

  input  logic [NODES-1:0]       cfg_participants,

  input  logic                   req_valid,
  input  logic [SLICE_REQ_W-1:0] req_data,

  input  logic                   rsp_valid,
  input  logic [SLICE_RSP_W-1:0] rsp_data,

  output logic                   cmp_valid,
  output logic [SLICE_CMP_W-1:0] cmp_data,
  input  logic                   cmp_credit,

  output logic                   mem_valid,
  output logic [SLICE_MEM_W-1:0] mem_data,
  input  logic                   mem_credit,

  output logic                   busy,
  output logic [ERROR_W-1:0]     error_set,
  output logic                   count_req,
  output logic                   count_cmp
);

  // chains are stitched after synthesis
  assign scan_out = '0;

  // --------------------------------------------------------------- reset
  // The synchronized reset is retimed by one flop at the port. The top's net
  // from its synchronizer to the far slices then gets most of a cycle, and the
  // slice's own reset tree the whole of the next.
  logic rst_q_n;

  always_ff @(posedge clk) begin
    rst_q_n <= rst_n;
  end

  // --------------------------------------------------------------- configuration
  logic [NODES-1:0]   participants;
  logic [ERROR_W-1:0] request_error;
  logic [ERROR_W-1:0] response_error;
  logic               request_taken;
  logic [ENTRIES-1:0] live;

  ha_slice_cfg #(
    .ENTRIES (ENTRIES)
  ) u_cfg (
    .clk              (clk),
    .rst_n            (rst_q_n),
    .cfg_participants (cfg_participants),
    .participants     (participants),
    .request_error    (request_error),
    .response_error   (response_error),
    .request_taken    (request_taken),
    .live             (live),
    .error_set        (error_set),
    .count_req        (count_req),
    .busy             (busy)
  );

  // --------------------------------------------------------------- intake
  logic [ENTRIES-1:0]              request_in;
  logic [ENTRIES-1:0]              writeback;
  logic [ENTRIES-1:0]              served;
  logic [ENTRIES-1:0]              served_next;
  logic [ENTRIES-1:0]              front_pending;
  logic [ENTRIES-1:0]              retire;
  logic [ENTRIES-1:0]              move_target;
  logic [ENTRIES-1:0]              move_forwarded;
  logic                            link_valid;
  logic [ENTRIES-1:0]              link_select;
  logic [1:0]                      link_type;
  logic [NODE_W-1:0]               link_node;
  logic [INDEX_W-1:0]              link_index;
  logic [ADDR_W-1:0]               link_address;
  logic [ENTRIES-1:0][ENTRIES-1:0] same_line;
  logic [ENTRIES-1:0][ENTRIES-1:0] ahead_of;
  logic [ENTRIES-1:0]              head;
  logic [ENTRIES-1:0]              first_read;
  logic [ENTRIES-1:0]              chain_mate;

  ha_intake #(
    .ENTRIES (ENTRIES)
  ) u_intake (
    .clk            (clk),
    .rst_n          (rst_q_n),
    .scan_en        (scan_en),
    .req_valid      (req_valid),
    .req_data       (req_data),
    .request_in     (request_in),
    .writeback      (writeback),
    .served         (served),
    .served_next    (served_next),
    .front_pending  (front_pending),
    .retire         (retire),
    .move_target    (move_target),
    .move_forwarded (move_forwarded),
    .link_valid     (link_valid),
    .link_select    (link_select),
    .link_type      (link_type),
    .link_node      (link_node),
    .link_index     (link_index),
    .link_address   (link_address),
    .same_line      (same_line),
    .ahead_of       (ahead_of),
    .head           (head),
    .first_read     (first_read),
    .chain_mate     (chain_mate),
    .request_taken  (request_taken),
    .request_error  (request_error)
  );

  // --------------------------------------------------------------- response merge
  logic [ENTRIES-1:0]             answering;
  logic [ENTRIES-1:0][NODE_W-1:0] node;
  logic                           read_ack_valid;
  logic [INDEX_W-1:0]             read_index;
  logic                           merge_valid;
  logic [2:0]                     merge_type;
  logic [INDEX_W-1:0]             merge_index;
  logic [NODE_W-1:0]              merge_requester;
  logic [INDEX_W-1:0]             merge_conflictor;
  logic                           merge_complete;
  logic [ENTRIES-1:0]             became_live_response;
  logic [ENTRIES-1:0]             response_in_flight;

  ha_rsp_merge #(
    .ENTRIES (ENTRIES)
  ) u_rsp_merge (
    .clk                  (clk),
    .rst_n                (rst_q_n),
    .scan_en              (scan_en),
    .rsp_valid            (rsp_valid),
    .rsp_data             (rsp_data),
    .participants         (participants),
    .live                 (live),
    .request_in           (request_in),
    .writeback            (writeback),
    .served               (served),
    .answering            (answering),
    .node                 (node),
    .retire               (retire),
    .read_ack_valid       (read_ack_valid),
    .read_index           (read_index),
    .merge_valid          (merge_valid),
    .merge_type           (merge_type),
    .merge_index          (merge_index),
    .merge_requester      (merge_requester),
    .merge_conflictor     (merge_conflictor),
    .merge_complete       (merge_complete),
    .response_error       (response_error),
    .became_live_response (became_live_response),
    .response_in_flight   (response_in_flight)
  );

  // --------------------------------------------------------------- entry control
  logic [ENTRIES-1:0][ENTRIES-1:0] older;
  logic [ENTRIES-1:0]              pick;
  logic [ENTRIES-1:0][1:0]         answer_type;
  logic [ENTRIES-1:0][INDEX_W-1:0] answer_target;
  logic [ENTRIES-1:0]              became_live_request;
  logic [ENTRIES-1:0]              writeback_class;
  logic [ENTRIES-1:0]              ready_serve;
  logic [ENTRIES-1:0]              ready_answer;
  logic [ENTRIES-1:0][1:0]         service_type;
  logic [ENTRIES-1:0]              service_memory;
  logic [ENTRIES-1:0]              acknowledge;

  ha_entry_ctrl #(
    .ENTRIES (ENTRIES)
  ) u_entry_ctrl (
    .clk                  (clk),
    .rst_n                (rst_q_n),
    .participants         (participants),
    .link_select          (link_select),
    .link_type            (link_type),
    .link_node            (link_node),
    .same_line            (same_line),
    .ahead_of             (ahead_of),
    .head                 (head),
    .first_read           (first_read),
    .chain_mate           (chain_mate),
    .read_ack_valid       (read_ack_valid),
    .read_index           (read_index),
    .merge_valid          (merge_valid),
    .merge_type           (merge_type),
    .merge_index          (merge_index),
    .merge_requester      (merge_requester),
    .merge_conflictor     (merge_conflictor),
    .merge_complete       (merge_complete),
    .response_in_flight   (response_in_flight),
    .older                (older),
    .pick                 (pick),
    .live                 (live),
    .request_in           (request_in),
    .writeback            (writeback),
    .served               (served),
    .answering            (answering),
    .node                 (node),
    .answer_type          (answer_type),
    .answer_target        (answer_target),
    .served_next          (served_next),
    .front_pending        (front_pending),
    .retire               (retire),
    .move_target          (move_target),
    .move_forwarded       (move_forwarded),
    .became_live_request  (became_live_request),
    .writeback_class      (writeback_class),
    .ready_serve          (ready_serve),
    .ready_answer         (ready_answer),
    .service_type         (service_type),
    .service_memory       (service_memory),
    .acknowledge          (acknowledge)
  );

  // --------------------------------------------------------------- issue
  logic               room;
  logic               record_read_clock_enable;
  logic               record_read_enable;
  logic [INDEX_W-1:0] record_read_index;
  logic               pick_valid_q;
  logic [INDEX_W-1:0] pick_index_q;
  logic               pick_answer_q;
  logic [1:0]         pick_type_q;
  logic               pick_acknowledge_q;
  logic               pick_memory_q;

  ha_issue #(
    .ENTRIES (ENTRIES)
  ) u_issue (
    .clk                      (clk),
    .rst_n                    (rst_q_n),
    .became_live_request      (became_live_request),
    .became_live_response     (became_live_response),
    .writeback_class          (writeback_class),
    .ready_serve              (ready_serve),
    .ready_answer             (ready_answer),
    .service_type             (service_type),
    .service_memory           (service_memory),
    .acknowledge              (acknowledge),
    .room                     (room),
    .older                    (older),
    .pick                     (pick),
    .record_read_clock_enable (record_read_clock_enable),
    .record_read_enable       (record_read_enable),
    .record_read_index        (record_read_index),
    .pick_valid_q             (pick_valid_q),
    .pick_index_q             (pick_index_q),
    .pick_answer_q            (pick_answer_q),
    .pick_type_q              (pick_type_q),
    .pick_acknowledge_q       (pick_acknowledge_q),
    .pick_memory_q            (pick_memory_q)
  );

  // --------------------------------------------------------------- output
  ha_out #(
    .ENTRIES (ENTRIES)
  ) u_out (
    .clk                      (clk),
    .rst_n                    (rst_q_n),
    .scan_en                  (scan_en),
    .record_write             (link_valid),
    .record_write_index       (link_index),
    .record_type              (link_type),
    .record_node              (link_node),
    .record_address           (link_address),
    .record_read_clock_enable (record_read_clock_enable),
    .record_read_enable       (record_read_enable),
    .record_read_index        (record_read_index),
    .pick_valid_q             (pick_valid_q),
    .pick_index_q             (pick_index_q),
    .pick_answer_q            (pick_answer_q),
    .pick_type_q              (pick_type_q),
    .pick_acknowledge_q       (pick_acknowledge_q),
    .pick_memory_q            (pick_memory_q),
    .node                     (node),
    .answer_type              (answer_type),
    .answer_target            (answer_target),
    .cmp_credit               (cmp_credit),
    .mem_credit               (mem_credit),
    .room                     (room),
    .cmp_valid                (cmp_valid),
    .cmp_data                 (cmp_data),
    .mem_valid                (mem_valid),
    .mem_data                 (mem_data)
  );

  assign count_cmp = cmp_valid;

endmodule
