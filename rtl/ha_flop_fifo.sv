// ============================================================================
// ha_flop_fifo.sv : small first-in first-out queue in flops
// ============================================================================

module ha_flop_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             empty,
  output logic [WIDTH-1:0] head_data
);

  function automatic int index_width(input int entries);
    int width;
    width = 1;
    while ((1 << width) < entries) begin
      width = width + 1;
    end
    return width;
  endfunction

  // DEPTH must be a power of two: the pointers carry one wrap bit above it
  localparam int INDEX_W = index_width(DEPTH);

  logic [INDEX_W:0]   write_pointer;
  logic [INDEX_W:0]   read_pointer;
  logic [WIDTH-1:0]   storage [DEPTH];

  // ---------------------------------------------------------------- pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- storage
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (push && write_pointer[INDEX_W-1:0] == INDEX_W'(entry)) begin
        storage[entry] <= push_data;
      end
    end
  end

  assign empty     = write_pointer == read_pointer;
  assign head_data = storage[read_pointer[INDEX_W-1:0]];

endmodule
