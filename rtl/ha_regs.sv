// ============================================================================
// ha_regs.sv : control, status, error and count registers
// ============================================================================

module ha_regs
  import ha_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           access_valid,
  input  logic                           access_write,
  input  logic [REG_ADDR_W-1:2]          access_addr,
  input  logic [REG_DATA_W-1:0]          access_wdata,
  output logic [REG_DATA_W-1:0]          access_rdata,

  input  logic [SLICES-1:0]              slice_busy,
  input  logic [SLICES-1:0][ERROR_W-1:0] slice_error_set,
  input  logic [SLICES-1:0]              slice_count_req,
  input  logic [SLICES-1:0]              slice_count_cmp,

  input  logic                           request_valid,
  input  logic [1:0]                     request_type,
  input  logic [NODE_W-1:0]              request_node,

  output logic                           enable,
  output logic [NODES-1:0]               participants
);

  // ---------------------------------------------------------------- slice event registers
  // The slices sit up to the block's depth away, so their outputs are
  // registered before any counter or flag logic.
  logic [SLICES-1:0]              busy_seen;
  logic [SLICES-1:0][ERROR_W-1:0] error_seen;
  logic [SLICES-1:0]              count_req_seen;
  logic [SLICES-1:0]              count_cmp_seen;

  always_ff @(posedge clk) begin
    busy_seen      <= slice_busy;
    error_seen     <= slice_error_set;
    count_req_seen <= slice_count_req;
    count_cmp_seen <= slice_count_cmp;
  end

  // ---------------------------------------------------------------- decode
  logic               hit_id;
  logic               hit_ctrl;
  logic               hit_status;
  logic               hit_participants;
  logic               hit_error;
  logic               hit_slice_error;
  logic               hit_slice_count;
  logic               hit_any;
  logic [SLICE_W-1:0] slice_index;
  logic               write_ctrl;
  logic               write_status;
  logic               write_participants;
  logic               write_error;
  logic [SLICES-1:0]  write_slice_error;

  assign slice_index      = access_addr[SLICE_W+1:2];
  assign hit_id           = access_addr == REG_ID[REG_ADDR_W-1:2];
  assign hit_ctrl         = access_addr == REG_CTRL[REG_ADDR_W-1:2];
  assign hit_status       = access_addr == REG_STATUS[REG_ADDR_W-1:2];
  assign hit_participants = access_addr == REG_PARTICIPANTS[REG_ADDR_W-1:2];
  assign hit_error        = access_addr == REG_ERROR[REG_ADDR_W-1:2];
  assign hit_slice_error  = access_addr[REG_ADDR_W-1:SLICE_W+2] == REG_SLICE_ERROR[REG_ADDR_W-1:2+SLICE_W];
  assign hit_slice_count  = access_addr[REG_ADDR_W-1:SLICE_W+2] == REG_SLICE_COUNT[REG_ADDR_W-1:2+SLICE_W];
  assign hit_any          = hit_id || hit_ctrl || hit_status || hit_participants || hit_error
                            || hit_slice_error || hit_slice_count;

  assign write_ctrl         = access_valid && access_write && hit_ctrl;
  assign write_status       = access_valid && access_write && hit_status;
  assign write_participants = access_valid && access_write && hit_participants;
  assign write_error        = access_valid && access_write && hit_error;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      write_slice_error[slice] = access_valid && access_write && hit_slice_error
                                 && slice_index == SLICE_W'(slice);
    end
  end

  // ---------------------------------------------------------------- control
  logic mask_refused;
  logic disable_refused;
  logic bad_address;
  logic core_reset_seen;
  logic idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else if (write_ctrl && access_wdata[0]) begin
      enable <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      participants <= '0;
    end else if (write_participants && !enable) begin
      participants <= access_wdata[NODES-1:0];
    end
  end

  // ---------------------------------------------------------------- status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_reset_seen <= 1'b1;
      idle            <= 1'b0;
    end else begin
      if (write_status && access_wdata[1]) begin
        core_reset_seen <= 1'b0;
      end
      idle <= busy_seen == '0;
    end
  end

  // ---------------------------------------------------------------- errors
  // A flag raised in the cycle that clears it stays set, so no event is lost.
  logic set_mask_refused;
  logic set_disable_refused;
  logic set_bad_address;
  logic set_outside_mask;
  logic outside_mask;

  assign set_mask_refused    = write_participants && enable;
  assign set_disable_refused = write_ctrl && !access_wdata[0] && enable;
  assign set_bad_address     = access_valid && !hit_any;

  // A request of the reserved type is dropped by its slice, so it is not
  // counted here. The mask cannot change while requests are taken.
  assign set_outside_mask    = request_valid && request_type != 2'd3
                               && !participants[request_node];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_refused    <= 1'b0;
      disable_refused <= 1'b0;
      bad_address     <= 1'b0;
      outside_mask    <= 1'b0;
    end else begin
      mask_refused    <= set_mask_refused
                         || (mask_refused && !(write_error && access_wdata[0]));
      disable_refused <= set_disable_refused
                         || (disable_refused && !(write_error && access_wdata[1]));
      bad_address     <= set_bad_address
                         || (bad_address && !(write_error && access_wdata[2]));
      outside_mask    <= set_outside_mask
                         || (outside_mask && !(write_error && access_wdata[3]));
    end
  end

  logic [SLICES-1:0][ERROR_W-1:0] slice_error;
  logic [SLICES-1:0]              slice_error_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_error <= '0;
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        if (write_slice_error[slice]) begin
          slice_error[slice] <= error_seen[slice]
                                | (slice_error[slice] & ~access_wdata[ERROR_W-1:0]);
        end else begin
          slice_error[slice] <= error_seen[slice] | slice_error[slice];
        end
      end
    end
  end

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      slice_error_any[slice] = slice_error[slice] != '0;
    end
  end

  // ---------------------------------------------------------------- counts
  logic [SLICES-1:0][15:0] count_req;
  logic [SLICES-1:0][15:0] count_cmp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_req <= '0;
      count_cmp <= '0;
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        if (count_req_seen[slice]) begin
          count_req[slice] <= count_req[slice] + 16'd1;
        end
        if (count_cmp_seen[slice]) begin
          count_cmp[slice] <= count_cmp[slice] + 16'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------- read data
  always_comb begin
    access_rdata = '0;
    if (hit_id) begin
      access_rdata = {16'h4841, 8'(REG_VERSION), 8'(SLICE_ENTRIES)};
    end
    if (hit_ctrl) begin
      access_rdata[0] = enable;
    end
    if (hit_status) begin
      access_rdata[2:0] = {idle, core_reset_seen, enable};
    end
    if (hit_participants) begin
      access_rdata[NODES-1:0] = participants;
    end
    if (hit_error) begin
      access_rdata[3:0]  = {outside_mask, bad_address, disable_refused, mask_refused};
      access_rdata[15:8] = slice_error_any;
    end
    if (hit_slice_error) begin
      access_rdata[ERROR_W-1:0] = slice_error[slice_index];
    end
    if (hit_slice_count) begin
      access_rdata = {count_cmp[slice_index], count_req[slice_index]};
    end
  end

endmodule
