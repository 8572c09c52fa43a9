// ============================================================================
// ha_slice_cfg.sv : participant mask copy, error and event pulses
// ============================================================================

module ha_slice_cfg
  import ha_pkg::*;
#(
  parameter int ENTRIES = SLICE_ENTRIES
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [NODES-1:0]   cfg_participants,
  output logic [NODES-1:0]   participants,

  input  logic [ERROR_W-1:0] request_error,
  input  logic [ERROR_W-1:0] response_error,
  input  logic               request_taken,
  input  logic [ENTRIES-1:0] live,

  output logic [ERROR_W-1:0] error_set,
  output logic               count_req,
  output logic               busy
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      participants <= '0;
      error_set    <= '0;
      count_req    <= 1'b0;
      busy         <= 1'b0;
    end else begin
      participants <= cfg_participants;
      error_set    <= request_error | response_error;
      count_req    <= request_taken;
      busy         <= |live;
    end
  end

endmodule
