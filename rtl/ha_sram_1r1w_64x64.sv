// ============================================================================
// ha_sram_1r1w_64x64.sv : one-read one-write 64x64 SRAM
// ============================================================================

// Both macro clocks are gated, the write clock by its enable and the read
// clock by read_clock_enable, which must be 1 whenever read_enable is. The
// read clock gate's clock arrives early, because the register clocks are
// delayed to match the macro's own insertion, so its enable may be a simpler
// superset that settles sooner. The macro holds its read data on a clock
// edge with ren_in at 0. The design never uses the read data of a read and a
// write of one address on one edge, because the macro does not define it.
// Read data is valid in the cycle after the read and holds until the next
// read.
module ha_sram_1r1w_64x64 (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        read_clock_enable,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,

  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic read_clk;
  logic write_clk;

  ha_clk_gate #(
    .DRIVE (2)
  ) u_read_gate (
    .clk       (clk),
    .enable    (read_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  ha_clk_gate #(
    .DRIVE (2)
  ) u_write_gate (
    .clk       (clk),
    .enable    (write_enable),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rdata_out (read_data)
  );

endmodule
