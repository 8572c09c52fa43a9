// ============================================================================
// ha_intake.sv : request register, address CAM and chain order
// ============================================================================

module ha_intake
  import ha_pkg::*;
#(
  parameter int ENTRIES = SLICE_ENTRIES
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            req_valid,
  input  logic [SLICE_REQ_W-1:0]          req_data,

  input  logic [ENTRIES-1:0]              request_in,
  input  logic [ENTRIES-1:0]              writeback,
  input  logic [ENTRIES-1:0]              served,
  input  logic [ENTRIES-1:0]              served_next,
  input  logic [ENTRIES-1:0]              front_pending,
  input  logic [ENTRIES-1:0]              retire,
  input  logic [ENTRIES-1:0]              move_target,
  input  logic [ENTRIES-1:0]              move_forwarded,

  output logic                            link_valid,
  output logic [ENTRIES-1:0]              link_select,
  output logic [1:0]                      link_type,
  output logic [NODE_W-1:0]               link_node,
  output logic [INDEX_W-1:0]              link_index,
  output logic [ADDR_W-1:0]               link_address,

  output logic [ENTRIES-1:0][ENTRIES-1:0] same_line,
  output logic [ENTRIES-1:0][ENTRIES-1:0] ahead_of,
  output logic [ENTRIES-1:0]              head,
  output logic [ENTRIES-1:0]              first_read,
  output logic [ENTRIES-1:0]              chain_mate,

  output logic                            request_taken,
  output logic [ERROR_W-1:0]              request_error
);

  // --------------------------------------------------------------- input register
  logic               request_valid_q;
  logic [1:0]         request_type_q;
  logic [NODE_W-1:0]  request_node_q;
  logic [INDEX_W-1:0] request_index_q;
  logic [ADDR_W-1:0]  request_address_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
    end else begin
      request_valid_q <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid) begin
      request_type_q    <= req_data[REQ_TYPE_LSB +: 2];
      request_node_q    <= req_data[REQ_NODE_LSB +: NODE_W];
      request_index_q   <= req_data[REQ_INDEX_LSB +: INDEX_W];
      request_address_q <= req_data[REQ_ADDR_LSB +: ADDR_W];
    end
  end

  // --------------------------------------------------------------- checks
  logic [ENTRIES-1:0] index_select;
  logic               bad_type;
  logic               bad_index;
  logic               duplicate;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_index
    assign index_select[e] = request_index_q == INDEX_W'(e);
  end

  assign bad_type   = request_valid_q && request_type_q == 2'd3;
  assign bad_index  = request_valid_q && !bad_type && request_index_q >= INDEX_W'(ENTRIES);
  assign duplicate  = request_valid_q && |(index_select & request_in);
  assign link_valid = request_valid_q && !bad_type && !bad_index && !duplicate;

  assign link_select  = index_select & {ENTRIES{link_valid}};
  assign link_type    = request_type_q;
  assign link_node    = request_node_q;
  assign link_index   = request_index_q;
  assign link_address = request_address_q;

  always_comb begin
    request_error = '0;
    request_error[ERR_BAD_TYPE]    = bad_type;
    request_error[ERR_BAD_INDEX]   = bad_index;
    request_error[ERR_DUP_REQUEST] = duplicate && !bad_type && !bad_index;
  end

  assign request_taken = request_valid_q;

  // --------------------------------------------------------------- address CAM
  logic [ENTRIES-1:0] match;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_cam
    logic              address_clk;
    logic [ADDR_W-1:0] address_q;

    ha_clk_gate u_gate (
      .clk       (clk),
      .enable    (link_select[e]),
      .scan_en   (scan_en),
      .gated_clk (address_clk)
    );

    always_ff @(posedge address_clk) begin
      address_q <= request_address_q;
    end

    assign match[e] = request_in[e] && address_q == request_address_q;
  end

  // --------------------------------------------------------------- chain order
  // One bit per pair for line membership and one for order. A link or a move
  // rewrites every bit of its entry's row, so concurrent links, moves and
  // leaves never need to walk a list. Leave clears membership before a link
  // sets it, which makes a request linked behind a leaving tail the new head.
  logic [ENTRIES-1:0] front;

  assign front = front_pending | {ENTRIES{request_type_q == WB}};

  for (genvar e = 0; e < ENTRIES; e++) begin : g_diagonal
    assign same_line[e][e] = 1'b0;
    assign ahead_of[e][e]  = 1'b0;
  end

  for (genvar i = 1; i < ENTRIES; i++) begin : g_row
    for (genvar j = 0; j < i; j++) begin : g_pair
      logic same_q;
      logic i_ahead_q;

      always_ff @(posedge clk) begin
        if (!rst_n || retire[i] || retire[j]) begin
          same_q <= 1'b0;
        end else if (link_select[i]) begin
          same_q <= match[j];
        end else if (link_select[j]) begin
          same_q <= match[i];
        end
      end

      // a link is later than a move in the same cycle, and an acknowledged
      // target later than a peer forward, so the later one goes in front
      always_ff @(posedge clk) begin
        if (link_select[i]) begin
          i_ahead_q <= front[i] && !served_next[j];
        end else if (link_select[j]) begin
          i_ahead_q <= !front[j] || served_next[i];
        end else if (move_target[i]) begin
          i_ahead_q <= !served_next[j];
        end else if (move_target[j]) begin
          i_ahead_q <= served_next[i];
        end else if (move_forwarded[i]) begin
          i_ahead_q <= !served_next[j];
        end else if (move_forwarded[j]) begin
          i_ahead_q <= served_next[i];
        end
      end

      assign same_line[i][j] = same_q;
      assign same_line[j][i] = same_q;
      assign ahead_of[j][i]  = i_ahead_q;
      assign ahead_of[i][j]  = !i_ahead_q;
    end
  end

  // --------------------------------------------------------------- chain views
  // Writebacks are never forward targets, so the first read skips them.
  logic [ENTRIES-1:0] waiting_read;

  assign waiting_read = request_in & ~served & ~writeback;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_view
    assign head[e]       = request_in[e] && !(|(same_line[e] & ahead_of[e]));
    assign first_read[e] = waiting_read[e] && !(|(same_line[e] & ahead_of[e] & waiting_read));
    assign chain_mate[e] = |same_line[e];
  end

endmodule
