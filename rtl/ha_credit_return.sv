// ============================================================================
// ha_credit_return.sv : inbound credit grant and return
// ============================================================================

module ha_credit_return
  import ha_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic taken,
  output logic credit
);

  // The count starts at the full window, so that setting ENABLE grants the
  // whole depth one pulse per cycle, and each message taken adds one more.
  logic [3:0] owed;
  logic       pulse;

  assign pulse = enable && owed != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed   <= 4'(IN_CREDITS);
      credit <= 1'b0;
    end else begin
      owed   <= owed + 4'(taken) - 4'(pulse);
      credit <= pulse;
    end
  end

endmodule
