// ============================================================================
// same_line_order.sv : same-line bits read only after their link
// ============================================================================

`timescale 1ns / 1ps

// ---------------------------------------------------------------- monitor
module same_line_order
  import ha_pkg::*;
#(
  parameter int ENTRIES = SLICE_ENTRIES
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            bench_failed,

  input  logic [ENTRIES-1:0]              link_select,
  input  logic [ENTRIES-1:0]              request_in,
  input  logic [ENTRIES-1:0][ENTRIES-1:0] ahead_of,
  input  logic [ENTRIES-1:0]              pick,
  input  logic [ENTRIES-1:0]              first_read,
  input  logic [ENTRIES-1:0]              move_target,
  input  logic [ENTRIES-1:0]              move_forwarded,
  input  logic                            read_ack_valid,
  input  logic [INDEX_W-1:0]              read_index,

  input  logic [ENTRIES-1:0]              target,
  input  logic [ENTRIES-1:0]              shared,
  input  logic                            forward_to_target,
  input  logic                            target_shared,
  input  logic                            waiter_exclusive
);

  localparam int    PAIRS = ENTRIES * (ENTRIES - 1) / 2;
  localparam int    USES  = 4;
  localparam string USE_NAME [USES] = '{"head", "chain_mate", "answer target", "answer type"};

  string  test_name;
  bit     linked [ENTRIES][ENTRIES];
  bit     pair_read [ENTRIES][ENTRIES];
  bit     checking;
  bit     failed;
  longint reads;
  longint use_reads [USES];
  longint resets;
  longint cycles_since_reset;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
  end

  // ---------------------------------------------------------------- uses of one bit
  // A pair's bit is read in a cycle when it can reach a chain view or a
  // register through one of its uses, that is when every other input of the
  // AND terms and every select on its way there is 1. Terms ORed beside it are
  // not looked at, so a read that another term masks still counts.
  //
  // The conditions are copied from the RTL's uses of same_line, so a use that
  // is added or changed there must be added or changed here as well.
  function automatic logic [USES-1:0] uses_of(int row, int other);
    logic [USES-1:0] uses;

    // head, which covers first_read, since first_read's terms include head's
    uses[0] = request_in[row] && ahead_of[row][other];

    // chain_mate, through acknowledge into retire and the pick register
    uses[1] = pick[row];

    // answer row into the answer target
    uses[2] = read_ack_valid && read_index == INDEX_W'(row)
              && (first_read[other] || move_target[other] || move_forwarded[other]);

    // target_later into the answer type
    uses[3] = forward_to_target && target_shared && !waiter_exclusive
              && target[other] && ahead_of[row][other] && !shared[row];

    return uses;
  endfunction

  function automatic string first_use(logic [USES-1:0] uses);
    for (int u = 0; u < USES; u++) begin
      if (uses[u]) return USE_NAME[u];
    end
    return "";
  endfunction

  // ---------------------------------------------------------------- check
  // Reads are judged on the values before the edge, and links after them.
  // Every edge that samples the reset clears the bit, so the window of a pair
  // opens at the first such edge and closes at the pair's first link.
  always @(posedge clk) begin
    if (checking && !failed) begin
      for (int i = 1; i < ENTRIES; i++) begin
        for (int j = 0; j < i; j++) begin
          logic [USES-1:0] uses_i;
          logic [USES-1:0] uses_j;

          uses_i = uses_of(i, j);
          uses_j = uses_of(j, i);
          if (|{uses_i, uses_j}) begin
            reads++;
            pair_read[i][j] = 1;
            for (int u = 0; u < USES; u++) use_reads[u] += uses_i[u] + uses_j[u];
          end

          if (|{uses_i, uses_j} && !linked[i][j] && !failed) begin
            failed = 1;
            $display("SAME LINE FAIL: test %s: pair %0d/%0d read by the %s of entry %0d, %0d cycles after reset, before its first link",
                     test_name, i, j, |uses_i ? first_use(uses_i) : first_use(uses_j), |uses_i ? i : j,
                     cycles_since_reset);
            $finish;
          end
        end
      end
    end

    if (!rst_n) begin
      if (!checking || cycles_since_reset != 0) resets++;
      checking           = 1;
      cycles_since_reset = 0;
      foreach (linked[i, j]) linked[i][j] = 0;
    end else begin
      cycles_since_reset++;
      for (int i = 1; i < ENTRIES; i++) begin
        for (int j = 0; j < i; j++) begin
          if (link_select[i] || link_select[j]) linked[i][j] = 1;
        end
      end
    end
  end

  // ---------------------------------------------------------------- verdict
  final begin
    int pairs_read;

    pairs_read = 0;
    foreach (pair_read[i, j]) pairs_read += pair_read[i][j];
    if (!failed && bench_failed) begin
      $display("SAME LINE FAIL: test %s: the bench failed", test_name);
    end else if (!failed && !checking) begin
      $display("SAME LINE FAIL: test %s: no reset seen", test_name);
    end else if (!failed) begin
      $display("same_line: reads by use: head %0d, chain_mate %0d, answer target %0d, answer type %0d",
               use_reads[0], use_reads[1], use_reads[2], use_reads[3]);
      $display("SAME LINE PASS: test %s: %0d pairs, %0d of them read, %0d reads after %0d resets",
               test_name, PAIRS, pairs_read, reads, resets);
    end
  end

endmodule

// ---------------------------------------------------------------- bench with the monitor
// The slice bench is left as signoff runs it, and the monitor reaches into
// its design from here.
module same_line_order_bench;

  import ha_pkg::*;

  ha_slice_tb bench ();

  same_line_order #(
    .ENTRIES (SLICE_ENTRIES)
  ) monitor (
    .clk               (bench.dut.clk),
    .rst_n             (bench.dut.rst_q_n),
    .bench_failed      (bench.reported),
    .link_select       (bench.dut.link_select),
    .request_in        (bench.dut.request_in),
    .ahead_of          (bench.dut.ahead_of),
    .pick              (bench.dut.pick),
    .first_read        (bench.dut.first_read),
    .move_target       (bench.dut.move_target),
    .move_forwarded    (bench.dut.move_forwarded),
    .read_ack_valid    (bench.dut.read_ack_valid),
    .read_index        (bench.dut.read_index),
    .target            (bench.dut.u_entry_ctrl.target_q),
    .shared            (bench.dut.u_entry_ctrl.shared),
    .forward_to_target (bench.dut.u_entry_ctrl.forward_to_target),
    .target_shared     (bench.dut.u_entry_ctrl.target_shared),
    .waiter_exclusive  (bench.dut.u_entry_ctrl.waiter_exclusive)
  );

endmodule
