// ============================================================================
// ha_steer.sv : inbound pin registers, credits and slice steering
// ============================================================================

module ha_steer
  import ha_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               enable,

  input  logic                               mesh_req_valid,
  input  logic [SLICE_REQ_W-1:0]             mesh_req_data,
  output logic                               mesh_req_credit,
  input  logic                               mesh_rsp0_valid,
  input  logic [SLICE_RSP_W-1:0]             mesh_rsp0_data,
  output logic                               mesh_rsp0_credit,
  input  logic                               mesh_rsp1_valid,
  input  logic [SLICE_RSP_W-1:0]             mesh_rsp1_data,
  output logic                               mesh_rsp1_credit,

  output logic [SLICES-1:0]                  slice_req_valid,
  output logic [SLICES-1:0][SLICE_REQ_W-1:0] slice_req_data,
  output logic [SLICES-1:0]                  slice_rsp_valid,
  output logic [SLICES-1:0][SLICE_RSP_W-1:0] slice_rsp_data,

  output logic                               req_pin_valid,
  output logic [1:0]                         request_type,
  output logic [NODE_W-1:0]                  request_node
);

  // ---------------------------------------------------------------- enable copy
  // Registered here because the register block sits in the south band
  logic enable_local;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_local <= 1'b0;
    end else begin
      enable_local <= enable;
    end
  end

  // ---------------------------------------------------------------- request pin register
  // The valid register is also the register block's request valid, and
  // keeps its name as a port, because the released layout's ECO finds it
  // by that name.
  logic [SLICE_REQ_W-1:0] req_pin_data;

  always_ff @(posedge clk) begin
    req_pin_valid <= mesh_req_valid;
    req_pin_data  <= mesh_req_data;
  end

  // ---------------------------------------------------------------- request to the register block
  assign request_type  = req_pin_data[REQ_TYPE_LSB +: 2];
  assign request_node  = req_pin_data[REQ_NODE_LSB +: NODE_W];

  // ---------------------------------------------------------------- request decode
  logic [SLICE_W-1:0] req_home;
  logic [SLICES-1:0]  req_select;

  assign req_home = home_slice(req_pin_data[REQ_ADDR_LSB +: ADDR_W]);

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      req_select[slice] = req_pin_valid && req_home == SLICE_W'(slice);
    end
  end

  // ---------------------------------------------------------------- response queues
  logic                   rsp0_head_valid;
  logic [SLICE_RSP_W-1:0] rsp0_head_data;
  logic                   rsp0_grant;
  logic                   rsp1_head_valid;
  logic [SLICE_RSP_W-1:0] rsp1_head_data;
  logic                   rsp1_grant;

  ha_rsp_queue u_rsp0_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .mesh_valid (mesh_rsp0_valid),
    .mesh_data  (mesh_rsp0_data),
    .grant      (rsp0_grant),
    .head_valid (rsp0_head_valid),
    .head_data  (rsp0_head_data)
  );

  ha_rsp_queue u_rsp1_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .mesh_valid (mesh_rsp1_valid),
    .mesh_data  (mesh_rsp1_data),
    .grant      (rsp1_grant),
    .head_valid (rsp1_head_valid),
    .head_data  (rsp1_head_data)
  );

  // ---------------------------------------------------------------- response conflict
  // Two heads for one slice: one goes, the other waits at the head of its
  // queue. The winner alternates, so neither channel can be starved.
  logic [SLICE_W-1:0] rsp0_home;
  logic [SLICE_W-1:0] rsp1_home;
  logic               rsp_conflict;
  logic               prefer_rsp1;
  logic [SLICES-1:0]  rsp0_select;
  logic [SLICES-1:0]  rsp1_select;

  assign rsp0_home    = rsp0_head_data[RSP_SLICE_LSB +: SLICE_W];
  assign rsp1_home    = rsp1_head_data[RSP_SLICE_LSB +: SLICE_W];
  assign rsp_conflict = rsp0_head_valid && rsp1_head_valid && rsp0_home == rsp1_home;
  assign rsp0_grant   = rsp0_head_valid && !(rsp_conflict && prefer_rsp1);
  assign rsp1_grant   = rsp1_head_valid && !(rsp_conflict && !prefer_rsp1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_rsp1 <= 1'b0;
    end else if (rsp_conflict) begin
      prefer_rsp1 <= !prefer_rsp1;
    end
  end

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      rsp0_select[slice] = rsp0_grant && rsp0_home == SLICE_W'(slice);
      rsp1_select[slice] = rsp1_grant && rsp1_home == SLICE_W'(slice);
    end
  end

  // ---------------------------------------------------------------- steering registers
  // One copy per slice, placed above its column. Nothing but these registers
  // drives the wires down to the slices.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_req_valid <= '0;
      slice_rsp_valid <= '0;
    end else begin
      slice_req_valid <= req_select;
      slice_rsp_valid <= rsp0_select | rsp1_select;
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (req_select[slice]) begin
        slice_req_data[slice] <= req_pin_data;
      end
      if (rsp0_select[slice]) begin
        slice_rsp_data[slice] <= rsp0_head_data;
      end else if (rsp1_select[slice]) begin
        slice_rsp_data[slice] <= rsp1_head_data;
      end
    end
  end

  // ---------------------------------------------------------------- inbound credits
  ha_credit_return u_req_credit (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (enable_local),
    .taken  (req_pin_valid),
    .credit (mesh_req_credit)
  );

  ha_credit_return u_rsp0_credit (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (enable_local),
    .taken  (rsp0_grant),
    .credit (mesh_rsp0_credit)
  );

  ha_credit_return u_rsp1_credit (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (enable_local),
    .taken  (rsp1_grant),
    .credit (mesh_rsp1_credit)
  );

endmodule
