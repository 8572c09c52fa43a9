// ============================================================================
// ha_out_merge.sv : per-slice skid buffers and round-robin output merge
// ============================================================================

module ha_out_merge
  import ha_pkg::*;
#(
  parameter int DATA_W    = SLICE_CMP_W,
  parameter int MESH_W    = CMP_W,
  parameter int SLICE_LSB = CMP_SLICE_LSB
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [SLICES-1:0]             slice_valid,
  input  logic [SLICES-1:0][DATA_W-1:0] slice_data,
  output logic [SLICES-1:0]             slice_credit,

  output logic                          mesh_valid,
  output logic [MESH_W-1:0]             mesh_data,
  input  logic                          mesh_credit
);

  // Bits above HELD_W are reserved and driven low
  localparam int FIELD_END = SLICE_LSB + SLICE_W;
  localparam int HELD_W    = DATA_W > FIELD_END ? DATA_W : FIELD_END;

  // ---------------------------------------------------------------- skid buffers
  // Written straight from the slice outputs. The slice's own counter allows
  // at most SKID_CREDITS messages in each buffer.
  logic [SLICES-1:0]             skid_empty;
  logic [SLICES-1:0][DATA_W-1:0] skid_head;
  logic [SLICES-1:0]             skid_pop;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_skid
    ha_flop_fifo #(
      .WIDTH (DATA_W),
      .DEPTH (SKID_CREDITS)
    ) u_skid (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (slice_valid[slice]),
      .push_data (slice_data[slice]),
      .pop       (skid_pop[slice]),
      .empty     (skid_empty[slice]),
      .head_data (skid_head[slice])
    );
  end

  // ---------------------------------------------------------------- outbound credits
  logic       credit_returned;
  logic [3:0] credit_count;
  logic       can_send;
  logic       send;

  // Pin register without reset, as for every inbound pin
  always_ff @(posedge clk) begin
    credit_returned <= mesh_credit;
  end

  assign can_send = credit_count != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= 4'(OUT_CREDITS);
    end else begin
      credit_count <= credit_count + 4'(credit_returned) - 4'(send);
    end
  end

  // ---------------------------------------------------------------- round robin
  logic [SLICE_W-1:0] last_winner;
  logic [SLICE_W-1:0] winner;
  logic [SLICE_W-1:0] candidate;

  always_comb begin
    send   = 1'b0;
    winner = last_winner;
    for (int offset = 1; offset <= SLICES; offset++) begin
      candidate = last_winner + SLICE_W'(offset);
      if (!send && !skid_empty[candidate] && can_send) begin
        send   = 1'b1;
        winner = candidate;
      end
    end
  end

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      skid_pop[slice] = send && winner == SLICE_W'(slice);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_winner <= SLICE_W'(SLICES - 1);
    end else if (send) begin
      last_winner <= winner;
    end
  end

  // ---------------------------------------------------------------- slice credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_credit <= '0;
    end else begin
      slice_credit <= skid_pop;
    end
  end

  // ---------------------------------------------------------------- arbitration register
  logic              merged_valid;
  logic [HELD_W-1:0] merged_data;
  logic [HELD_W-1:0] winner_data;

  always_comb begin
    winner_data = HELD_W'(skid_head[winner]);
    winner_data[SLICE_LSB +: SLICE_W] = winner;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merged_valid <= 1'b0;
    end else begin
      merged_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      merged_data <= winner_data;
    end
  end

  // ---------------------------------------------------------------- output register
  logic              out_valid;
  logic [HELD_W-1:0] out_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= merged_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (merged_valid) begin
      out_data <= merged_data;
    end
  end

  assign mesh_valid = out_valid;
  assign mesh_data  = MESH_W'(out_data);

endmodule
