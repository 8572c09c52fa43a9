// ============================================================================
// ha_reg_cdc.sv : register port handshake across the clock domains
// ============================================================================

module ha_reg_cdc
  import ha_pkg::*;
(
  input  logic                      reg_clk,
  input  logic                      rst_reg_sync_n,
  input  logic                      core_clk,
  input  logic                      rst_core_sync_n,
  input  logic                      rst_core_n,
  input  logic                      test_mode,

  input  logic                      reg_req,
  input  logic                      reg_write,
  input  logic [REG_ADDR_W-1:2]     reg_addr,
  input  logic [REG_DATA_W-1:0]     reg_wdata,
  output logic                      reg_ack,
  output logic [REG_DATA_W-1:0]     reg_rdata,

  output logic                      access_valid,
  output logic                      access_write,
  output logic [REG_ADDR_W-1:2]     access_addr,
  output logic [REG_DATA_W-1:0]     access_wdata,
  input  logic [REG_DATA_W-1:0]     access_rdata
);

  // ================================================================
  // Register clock side
  // ================================================================

  // ---------------------------------------------------------------- core reset flag
  // Falls as soon as rst_core_n is asserted and rises only after the release
  // has passed two clk_reg stages. While it is low the acknowledge
  // synchronizer is held clear and reg_ack is blocked.
  logic core_released;

  ha_rst_sync u_core_released (
    .clk       (reg_clk),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_released)
  );

  // ---------------------------------------------------------------- acknowledge synchronizer
  // Not cleared by the register reset: after that reset the side must see
  // the core's acknowledge of an abandoned request fall before it starts
  // again. The core answers well within one clk_reg period, so an
  // acknowledge still owed to such a request is visible here in time.
  logic core_acknowledge;
  logic acknowledge_synced;

  ha_sync u_acknowledge_sync (
    .clk   (reg_clk),
    .rst_n (core_released),
    .d     (core_acknowledge),
    .q     (acknowledge_synced)
  );

  // ---------------------------------------------------------------- handshake
  logic                  request;
  logic                  ack_held;
  logic                  acknowledged;
  logic                  write_cut;
  logic                  start;
  logic                  complete;
  logic                  abandon;
  logic                  dismiss;
  logic                  command_write;
  logic [REG_ADDR_W-1:2] command_addr;
  logic [REG_DATA_W-1:0] command_wdata;
  logic [REG_DATA_W-1:0] core_rdata;

  // A write still requested while the flag is set is acknowledged without
  // effect once the flag clears, and never made again. Made again, it could
  // set ENABLE over the reset mask or clear the new CORE_RESET. A read is
  // made again, because it changes nothing. The flag also clears ack_held,
  // so an access whose reg_ack was 1 at an edge stays marked acknowledged
  // until reg_req falls. It is then neither made nor acknowledged again.
  assign start    = reg_req && !request && !ack_held && !acknowledged && !acknowledge_synced && core_released && !write_cut;
  assign complete = request && acknowledge_synced && core_released;
  assign abandon  = request && !core_released;
  assign dismiss  = write_cut && core_released && reg_req && !acknowledged;

  always_ff @(posedge reg_clk) begin
    if (!rst_reg_sync_n) begin
      request   <= 1'b0;
      ack_held  <= 1'b0;
      write_cut <= 1'b0;
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (complete || abandon) begin
        request <= 1'b0;
      end
      if (complete || dismiss) begin
        ack_held <= 1'b1;
      end else if (!reg_req || !core_released) begin
        ack_held <= 1'b0;
      end
      if (reg_req && reg_write && !core_released) begin
        write_cut <= 1'b1;
      end else if (dismiss || !reg_req) begin
        write_cut <= 1'b0;
      end
    end
  end

  // Not cleared by the register reset, so that a request held across that
  // reset after its acknowledge starts nothing, whatever the bus carries.
  // reg_ack is 0 from the first edge of the reset, so only the fall of
  // reg_req clears the mark then.
  always_ff @(posedge reg_clk) begin
    if (reg_req && reg_ack) begin
      acknowledged <= 1'b1;
    end else if (!reg_req) begin
      acknowledged <= 1'b0;
    end
  end

  // Held stable from start until the core has acknowledged
  always_ff @(posedge reg_clk) begin
    if (start) begin
      command_write <= reg_write;
      command_addr  <= reg_addr;
      command_wdata <= reg_wdata;
    end
  end

  // Loaded without the flag, which falls asynchronously. Taken through
  // complete, a core reset just before an edge could set ack_held and leave
  // some data bits unloaded.
  always_ff @(posedge reg_clk) begin
    if (request && acknowledge_synced) begin
      reg_rdata <= core_rdata;
    end
  end

  // A register output, so the requester and the acknowledged mark see the
  // same value at every edge even when a reset falls just before one
  assign reg_ack = ack_held;

  // ================================================================
  // Core clock side
  // ================================================================

  // The request synchronizer leaves reset at 1, and a request is taken only
  // after it has been seen low. A short core reset can end before clk_reg has
  // dropped the request in flight, which must not be made again.
  logic request_synced;
  logic request_armed;

  ha_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (core_clk),
    .rst_n (rst_core_sync_n),
    .d     (request),
    .q     (request_synced)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_core_sync_n) begin
      request_armed <= 1'b0;
    end else if (!request_synced) begin
      request_armed <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_core_sync_n) begin
      core_acknowledge <= 1'b0;
    end else if (access_valid) begin
      core_acknowledge <= 1'b1;
    end else if (!request_synced) begin
      core_acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (access_valid) begin
      core_rdata <= access_rdata;
    end
  end

  assign access_valid = request_synced && request_armed && !core_acknowledge;
  assign access_write = command_write;
  assign access_addr  = command_addr;
  assign access_wdata = command_wdata;

endmodule
