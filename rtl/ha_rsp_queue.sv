// ============================================================================
// ha_rsp_queue.sv : response channel pin register and queue
// ============================================================================

module ha_rsp_queue
  import ha_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   mesh_valid,
  input  logic [SLICE_RSP_W-1:0] mesh_data,
  input  logic                   grant,
  output logic                   head_valid,
  output logic [SLICE_RSP_W-1:0] head_data
);

  logic                   pin_valid;
  logic [SLICE_RSP_W-1:0] pin_data;
  logic                   queue_empty;
  logic [SLICE_RSP_W-1:0] queue_head;
  logic                   push;
  logic                   pop;

  // ---------------------------------------------------------------- pin register
  // No reset or enable in front of the pins. A message held here while the
  // core is in reset is dropped, because the queue and steering are reset.
  always_ff @(posedge clk) begin
    pin_valid <= mesh_valid;
    pin_data  <= mesh_data;
  end

  // ---------------------------------------------------------------- queue
  // The pin register bypasses an empty queue. Credits bound the messages held
  // here and in the pin register together to IN_CREDITS.
  assign head_valid = !queue_empty || pin_valid;
  assign head_data  = queue_empty ? pin_data : queue_head;
  assign push       = pin_valid && !(queue_empty && grant);
  assign pop        = grant && !queue_empty;

  ha_flop_fifo #(
    .WIDTH (SLICE_RSP_W),
    .DEPTH (IN_CREDITS)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (push),
    .push_data (pin_data),
    .pop       (pop),
    .empty     (queue_empty),
    .head_data (queue_head)
  );

endmodule
