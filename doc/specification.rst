.. ===========================================================================
.. specification.rst : design, floorplan and clocking of Baroghil-HA
.. ===========================================================================

=============================
Baroghil-HA Specification
=============================

Baroghil-HA is the conflict tracker of a source-snoop home agent. It orders the
requests and writebacks to each cache line, collects the snoop responses for
every request, and sends the completions, forwards and memory commands that
follow. The design is built as eight identical slices (``ha_slice``), each
hardened once and placed eight times, under a top (``ha_top``) that steers the
mesh-stop traffic to the slices and merges their output. A slice homes one
eighth of the lines. It holds 32 tracker entries, links the requests to one
line into a chain in an address CAM, merges responses in one SRAM and keeps
each entry's record in a second one.

The design runs at 800 MHz on ASAP7. What is seen at the ports and registers
is given in the Baroghil-HA Interface. This specification describes how the
design meets it, and derives its sizes, floorplan, clocking and margins.

1. Levels and Names
===================

The design has two sign-off levels. Their names are used unchanged by the
locked limits, the sign-off configurations and the flow, as listed below.

=========  ============  ==============================  =============================
Level      Module        Placed                          Sign-off configuration
=========  ============  ==============================  =============================
slice      ``ha_slice``  eight times, ``u_slice0`` to    ``signoff/ha_slice.toml``
                         ``u_slice7``
top        ``ha_top``    once                            ``signoff/ha_top.toml``
=========  ============  ==============================  =============================

Slice ``u_sliceK`` homes the lines whose address fold is ``K`` (Baroghil-HA
Interface, section 3.1). The sizing parameter ``ENTRIES`` sets the tracker
entries per slice. It was planned at 32 and may be set from 24 to 48. The
first synthesis mapped 35,742 cells at 32 entries, because the entry tables
grow with the square of ``ENTRIES``, and 23,916 at 24, so it is set to 24,
the nearest to the planned 22,000 cells (runs R001 and R002). Every table
indexed by entry scales with it, the tracker index field stays 6 bits wide, and both
SRAMs (64 words) hold one word per entry at every value.

The requirements estimated 22,000 cells per slice and 12,000 of the top's
own. At 24 entries the design stays above both, so the planned size is
corrected to the measurement rather than padded or cut. The limits' cell
ceilings stay at twice the first estimates. The sizes are as follows.

=========  ============  ===========  ===================  ==================
Level      First         Planned      Synthesized          Routed, without
           estimate                                        fill and taps
=========  ============  ===========  ===================  ==================
slice      22,000        25,300       25,255 (run R018)    27,021 (run R018)
top        12,000 own    24,700 own   24,676 (run R005)    31,163 (run R013)
total      188,000       227,100      226,716              247,331
=========  ============  ===========  ===================  ==================

The slice's excess over the estimate comes from the same-line and
chain-order matrices that replace the planned pointers (section 3.6) and from
the cell list, which has no four-input NAND or NOR and no drive below x1. The
top's own size is twice the estimate because of its storage (section 4.2):
the skid buffers of the output merge hold 2,816 of its 4,853 flops, each with
its write enable and read multiplexer, and the response queues and steering
registers add another 836 flops. The flop counts are derived in sections 3.6
and 4.2.

2. Clocks, Resets and Modes
===========================

2.1 Clocks
----------

Three clocks enter the top. Their SDC names equal their port names.

==============  ========  =======================================================
Clock           Period    Drives
==============  ========  =======================================================
``clk_core``    1.25 ns   slices, steering, output merge, register storage
``clk_reg``     10 ns     register-port handshake only
``clk_scan``    10 ns     scan shift of both domains
==============  ========  =======================================================

``clk_core`` and ``clk_reg`` are asynchronous to each other. ``clk_scan`` is
asynchronous to both and is used only in the test modes, shift and capture. A
slice has one clock port ``clk``, which carries ``clk_core`` in functional
operation and ``clk_scan`` in the test modes.

2.2 Test-mode multiplexers
--------------------------

A clock multiplexer wrapper sits at the root of each domain, one for the core
and one for the register domain. When ``test_mode`` is 1 the core
multiplexer passes ``clk_scan`` and the register multiplexer passes a branch
of the core tree (section 9), and otherwise each passes its domain's own
clock. The core multiplexer's output feeds the top's core tree and the eight
slice clock pins. ``test_mode`` is static. It is changed only while all three
clocks are stopped, because the register multiplexer's test input carries
``clk_core`` in functional operation and the two multiplexers see the change
at different times.

2.3 Timing modes and corners
----------------------------

The top is timed in the three modes listed below, and a slice in func and
shift.

=========  =============  ===========  ============================  =============
Mode       ``test_mode``  ``scan_en``  Clocks at the top             Slice ``clk``
=========  =============  ===========  ============================  =============
func       0              0            ``clk_core``, ``clk_reg``     ``clk_core``
shift      1              1            ``clk_scan`` on both roots    ``clk_scan``
capture    1              0            ``clk_scan`` on both roots    ``clk_scan``
=========  =============  ===========  ============================  =============

Capture is the functional cycle of a scan pattern. Both domains then run on
``clk_scan``, so the paths between them are timed as paths of one clock, in
both directions and with their hold checks. In shift their hold is cut,
because ``scan_en`` deselects every input that they end on. A slice has one
clock and no ``test_mode`` port, and its capture differs from func only in
the clock's name and its longer period, so func covers it. A slice's mode is
set by ``scan_en`` and by the name of the clock on ``clk``. Setup and hold are
signed off in every mode at SS (0.63 V, 100 C) and FF, with 5% early and late
derates on cells and nets and 10% on the SRAMs, which have only a typical
view.

2.4 Resets
----------

Each domain has an active-low reset port (``rst_core_n``, ``rst_reg_n``). It is
asserted asynchronously and released through a two-stage synchronizer wrapper
in its own clock. A domain leaves reset on the second or third edge after its
reset port rises. The synchronizer flops are the kit's flop with
asynchronous reset (``DFFASRHQNx1``) and are kept off the scan chains. Every
other flop has a synchronous reset, because no ASAP7 scan flop has an
asynchronous one.

Each synchronizer's output is held released while ``test_mode`` is 1, so that
no synchronous reset blocks a shift or a capture whatever the reset ports do.
This holds for the core-in-reset flag in ``clk_reg`` as well.

The synchronized core reset drives the top's core flops and the ``rst_n`` pin
of every slice. Its synchronizer is placed at the centre of the slice array
(section 8.4), so that the reset reaches every slice pin within a cycle.

2.5 Reset of one domain alone
-----------------------------

The behaviour at the ports is given in the Baroghil-HA Interface, sections 4,
6 and 7. No port accepts a transfer while the logic behind it is in reset. The
design meets these rules as described below.

A core reset alone resets every core register and, by an integration rule, the
stop's ends of the five mesh channels. The block's outbound credit counters
reset to the stop's buffer depth of 8 and need no pulses. The inbound grant
logic returns no credit until ``CTRL.ENABLE`` is set, and then grants the 8
credits of each inbound channel one per cycle. ``ENABLE`` resets to 0 and can
only be set once per core reset, and ``PARTICIPANTS`` is refused while
``ENABLE`` is 1. The expected set of a live entry therefore never changes, and
no message reaches a slice before software has set ``ENABLE``, which it does
after writing the participant mask.
``STATUS.CORE_RESET`` records the reset.

A register access that meets a core reset is handled in ``clk_reg``. A
core-in-reset flag is set directly by ``rst_core_n`` and released through a
two-stage ``clk_reg`` synchronizer. While the flag is set it clears the
acknowledge synchronizer and blocks the acknowledge register, which drives
``reg_ack``. An acknowledge that was in the synchronizer when the core reset
began is lost, so ``reg_ack`` can never rise with reset data. A write that is
still requested at a ``clk_reg`` edge while the flag is set is marked in
``clk_reg`` and acknowledged without effect once the flag clears. Made again,
it could set ``ENABLE`` over the reset mask or clear the new ``CORE_RESET``. A
read is made again, because it changes nothing.

Both rules apply only to an access that has not been acknowledged. A second
mark in ``clk_reg`` is set at an edge at which ``reg_req`` and ``reg_ack`` are
both 1, and cleared at an edge at which ``reg_req`` is 0. It blocks a new
start and the acknowledge without effect, so an access whose requester holds
``reg_req`` across a reset after its acknowledge is neither made nor
acknowledged again. Made again, its acknowledge could answer the requester's
next access. The mark is not cleared by the register reset, so a request
held across that reset starts nothing, whatever the bus carries by then.

``reg_ack`` comes straight from a register, so the requester and the mark
see the same value at every ``clk_reg`` edge. The flag and the register reset
fall asynchronously, and a gate behind either could let the requester take
an acknowledge that the mark missed. For the same reason ``reg_rdata`` is
loaded on the synchronized acknowledge alone, not on the flag. Gated by the
flag, a core reset just before an edge could set the acknowledge and leave
some data bits unloaded.

The core's request synchronizer leaves reset at 1, and the core takes a
request only after it has seen it at 0. A core reset of a few cycles can end
before ``clk_reg`` has dropped the request of the access in flight, and the
core would otherwise make that access again.

A register reset alone returns the handshake to idle and leaves the core
running. The core side completes any access in flight, and the next access
starts once that access has finished.

3. Slice
========

3.1 Units
---------

The slice is made of the following units.

========================  =======================  ============================================  =====================
Unit                      Module                   Function                                      Storage
========================  =======================  ============================================  =====================
intake                    ``ha_intake``            address CAM over live entries, same-line      flops, clock gated
                                                   and chain-order matrices, front insertion     per entry
response merge            ``ha_rsp_merge``         read, merge and masked write of received      response SRAM
                                                   and conflict bits, completion check, bypass
entry control             ``ha_entry_ctrl``        entry states, wait matrix, acknowledgement    flops
                                                   and forward decisions
issue                     ``ha_issue``             age matrix, age-ordered pick, writebacks      flops
                                                   first
output                    ``ha_out``               record read, message formatting, completion   record SRAM
                                                   and memory queues, skid credit counters
configuration             ``ha_slice_cfg``         participant mask copy, error and count        flops
                                                   pulses
SRAM wrapper              ``ha_sram_1r1w_64x64``   wraps ``fakeregfile_64x64`` and its model     macro
========================  =======================  ============================================  =====================

A slice takes one request and one response in every cycle and never stalls
them. It sends at most one completion and one memory command per cycle, each
against a credit counter that resets to 4, the depth of the top's skid
buffers.

3.2 Pipeline
------------

Latency is counted from the cycle in which the last expected response is valid
at the top's pins (cycle 0) to the cycle in which its completion is valid at
the pins. Each cycle below names the register that holds the message in that
cycle and the work done from it.

=====  ==========================================  ======  ===================================
Cycle  Register and work                           Level   Place
=====  ==========================================  ======  ===================================
1      input register                              top     north band, at the pins
2      steering register (slice select, channel    top     north band, above the slice's
       conflict)                                           column
3      slice input register, response SRAM read    slice   beside the input pins
       address
4      response SRAM read data, bypass, merge,     slice   beside the response SRAM
       completion check
5      merge register, SRAM write, entry-control   slice   core of the slice
       update, age-ordered pick
6      record SRAM read data, message format       slice   beside the record SRAM
7      slice output register                       slice   beside the output pins
8      skid buffer                                 top     north band, above the slice's
                                                           column
9      output arbitration register                 top     north band, beside the channel's
                                                           pins
10     output register, completion valid at the    top     north band, at the pins
       pins
=====  ==========================================  ======  ===================================

The pick in cycle 5 sees the entry made ready in the same cycle, and it
presents the picked entry's index to the record SRAM, which captures it at the
end of cycle 5. The memory command of a service takes the same stages on its
own channel. An ``ACK_CNFLT`` passes through cycles 1 to 4 like any response,
and its answer is picked in cycle 5.

A request takes cycles 1 to 3 like a response. In cycle 3 it is matched in the
CAM and linked into its chain, and its type, node and address are written to
the record SRAM on the edge that ends cycle 3, which also marks the request
as in. Readiness is decoded from that registered mark, so an entry is picked
in cycle 4 at the earliest, one edge after its record is written. A
writeback, which expects no response, is picked in cycle 4. A read whose
request comes after its last response is picked no earlier either, so every
pick reads the record of its own request. A request that is valid at the
pins at least two cycles before the last response (Baroghil-HA Interface,
section 5.9) is therefore linked and recorded before that response reaches
the pick.

A request acts two cycles ahead of a response that reaches the slice in the
same cycle, one cycle ahead of a response that reached it a cycle earlier,
and in the same cycle as one that reached it two cycles earlier. The outcome is that of port order, because each merge takes effect
against the requests already linked: a peer forward moves its linked read to
the front, a wait on a linked entry is resolved at once, and a forward merged
in the cycle in which a read first becomes ready already holds that read from
memory (section 3.5).

3.3 Intake and chains
---------------------

The CAM compares a request's line address with every live entry that holds a
request, including the request linked in the previous cycle, and links the
request into its chain in the same cycle. A chain is held as two triangular
matrices rather than the planned head, tail and next pointers: a same-line
matrix, set from the CAM match at the link, and a chain-order matrix whose
bit (i, j) says that entry i stands ahead of entry j. A link, a leave and two
moves to the front can meet in one cycle, and each is then a row and column
write. The head of a chain is the member with nothing ahead of it, and an
acknowledged entry's successor is the first read behind it. ``ha_intake`` is
the only writer of both matrices. Entry control sends it leave and move
requests and never writes them itself (design review DR-13).

Two same-cycle cases are resolved directly, without a cycle of delay:

- A leave of a chain's only entry and a link of a new request behind it in the
  same cycle make the new request the head of a chain of its own. This is
  resolved in ``ha_intake``.
- A wait bit written in the cycle in which its named entry's request links is
  resolved against that link and never left set. Entry control takes the link
  from ``ha_intake`` in the same cycle.

These are the only bypasses in the chain logic, and the pipeline model holds
exactly these.

3.4 Response merge
------------------

The response SRAM holds one 64-bit word per entry. Bits 31:0 are the received
bits and bits 63:32 the conflict bits, with bit ``n`` of each for node ``n``.
A response sets its responder's received bit and, for ``RSP_CNFLT``, its
conflict bit, by a masked write of those bits alone.

The word is not cleared when an entry retires. A stale flag per entry is set at
retirement and cleared when the entry's first response is taken in. That
response writes the whole word, starting from zero, and uses neither the SRAM
nor the bypass.

A read and a write of one address on one edge give an undefined word in the
macro, so the merge forwards from every merged word not yet readable from the
SRAM. The distances between two responses to one entry are covered as
follows.

=========  ==============================================  =======================
Distance   Second response's read                          Word used in the merge
=========  ==============================================  =======================
1 cycle    before the first response's write               merge register
2 cycles   on the edge of the first response's write       copy of the last
                                                           written word
3 or more  after the write                                 SRAM read data
=========  ==============================================  =======================

When both sources match, the merge register wins, because it holds the newer
word.

3.5 Entry control and issue
---------------------------

Entry control keeps each entry's state and the wait matrix (row waits on
column) and decides completions and forwards by the Baroghil-HA Interface,
sections 5.2 to 5.6. An entry becomes ready when its request and every
expected response are in and its wait row is empty. A read that needs memory
is held while any live entry has a peer or home forward but no request,
counting a forward merged in the same cycle.

An entry's request type is kept after it retires, because an acknowledgement
for a free entry that last held a writeback is answered as a writeback's.
That answer is the type's only use without the entry's request flag. The
response checks, the chain views and the pick qualify the type with the flag,
so a response that reaches an entry before its request is judged as a read's.

The issue unit keeps an age matrix over the entries. Because it only records
which of two entries became live first, it stores the triangle above the
diagonal, ``ENTRIES`` x (``ENTRIES`` - 1) / 2 = 496 bits at 32 entries. Among
the ready entries the pick takes writebacks first and then the oldest.

3.6 Storage
-----------

The slice's flop count is derived from its tables at 32 entries as follows.
At the chosen 24 entries the synthesized slice has 3,568 flops (run R004).

============================================  ===============================  =======
Storage                                       Size                             Flops
============================================  ===============================  =======
CAM line addresses                            32 x 46                          1,472
wait matrix                                   32 x 32                          1,024
age matrix                                    32 x 31 / 2                      496
chain next pointers, head and tail flags      32 x (6 + 2)                     256
(built as same-line and chain-order           2 x 32 x 31 / 2                  992
matrices instead)
entry state (live, request in, type, node,    32 x about 12                    384
forwarded, served, awaiting acknowledge,
stale)
pipeline registers                            cycles 3 to 7, merge copy        480
queues, counters, configuration copy,         remainder of the estimate        790
error and count pulses
total                                                                          4,900
============================================  ===============================  =======

4. Top
======

4.1 Units
---------

The top contains the following units around the eight slices.

=================================  ================================================
Unit                               Function
=================================  ================================================
steering (``ha_steer``)            input registers, home slice fold of the request
                                   address, steering registers per column,
                                   per-channel response queues, inbound credit
                                   grant
output merge (``ha_out_merge``)    skid buffers per slice, round-robin arbitration
                                   per channel, output registers, outbound credit
                                   counters, home slice insertion
register block (``ha_regs``)       register storage in ``clk_core``, slice status
                                   capture registers
register crossing                  four-phase handshake in ``clk_reg``, request
(``ha_reg_cdc``)                   and acknowledge synchronizers, core-in-reset
                                   flag
clock multiplexer wrapper          one at each domain root (section 2.2)
reset synchronizer wrapper         one per domain, and one for the core-in-reset
                                   flag
=================================  ================================================

Requests are steered by the fold of their line address and responses by their
home slice field. Two responses that address one slice in one cycle are taken
one per cycle from per-channel queues, in order on each channel. The output
merge takes the slices' completions and memory commands round-robin, one per
channel and cycle, and inserts the home slice number into each message.

The register block sits in the south band with the registers that capture
each slice's ``busy``, ``error_set``, ``count_req`` and ``count_cmp``. Its
participant mask and the core reset reach the slices over a longer share of
the cycle than the other slice ports (section 11.2).

4.2 Storage
-----------

The top's own flops are derived as follows.

==============================================  ===============================  =======
Storage                                         Size                             Flops
==============================================  ===============================  =======
skid buffers                                    8 slices x 4 x (28 + 58 + 2)     2,816
register storage, status and counters           ``SLICE_COUNT`` 256, others      480
                                                about 220
response queues                                 2 channels x 8 x 29              464
steering registers                              4 columns x 89, valids 16        372
arbitration and output registers                2 x (32 + 62)                    188
input registers                                 60 + 29 + 29 + 2                 120
slice status capture registers                  8 x 9                            72
credit counters and grant logic                 about 40                         40
total, core domain                                                               4,552
register domain (handshake, synchronizers,      about 50                         50
read data)
==============================================  ===============================  =======

The skid buffers take more than half of the total, because each of the eight
holds four completions and four memory commands.

5. Memories
===========

Both SRAMs of a slice are the kit's ``fakeregfile_64x64``, instantiated only
through ``ha_sram_1r1w_64x64``. The macro's figures are listed below.

==========================  ====================================================
Item                        Value
==========================  ====================================================
organization                64 words x 64 bits, one read and one write port
size                        8.36 x 28 um (234 um2)
pins                        left edge, M4, 208 signal pins over 25.8 um
clocks                      ``rclk`` and ``wclk``, separate enables, bit mask
clock to read data          218 ps (typical view only)
setup and hold              50 ps each (typical view only)
clock energy                1.345 pJ per edge on each clock pin
==========================  ====================================================

The Liberty file has only a typical view. Every timing and power figure that
rests on it is an estimate, and the macro is timed with a 10% derate.

The two SRAMs are used as follows.

===============  =====================================  ==========================  ===========================
SRAM             Word                                   Write                       Read
===============  =====================================  ==========================  ===========================
response SRAM    received bits 31:0, conflict bits      each response, masked,      each response, address in
                 63:32                                  in cycle 5                  cycle 3, data in cycle 4
record SRAM      request type, node and line address    each request, in cycle 3    each pick, address in
                 (53 of 64 bits)                                                    the pick's cycle, data in
                                                                                    the next
===============  =====================================  ==========================  ===========================

Both clocks of each SRAM are gated through the clock-gate wrapper, so a macro
draws clock energy only in cycles in which it may be read or written (section
10). The write clocks and the response SRAM's read clock are gated by their
enables. The record SRAM's read clock is gated by a superset of its read
enable: some entry is ready to be served from memory and the output queues
have room. The gate's clock comes about 225 ps ahead of the registers',
because the register tree is delayed to match the macro's own clock
insertion, and the exact enable, which passes the age compare of the pick,
missed setup there by 30 ps in run R009. The macro holds its read data on a
clock edge with its read enable at 0. The macro leaves undefined a read of the address written on
the same edge. The design never uses that word (section 3.4), and the
wrapper's model returns the old word in that case, which a missing bypass would
then merge into a wrong result that the benches see.

The 50 ps hold of the SRAM inputs applies at every corner, because the view is
typical. The kit's delay cells are below x1 and off the cell list, so hold is
fixed with chains of ``BUFx2`` (13 to 15 ps each at FF). About 140 input pins
per SRAM at 4 to 5 buffers each take about 50 um2 per SRAM, and room for them
is left beside each SRAM's pin edge (section 8.2).

6. Cell List
============

The approved cell list is built by a script from the installed libraries. The
cell classes are admitted as follows.

================================================  =====  =====  =====
Cell class                                        RVT    LVT    SLVT
================================================  =====  =====  =====
combinational, x1 or stronger, at most 4 inputs   yes    yes    yes
flops, scan flops                                 yes    yes    no
latches                                           yes    yes    no
clock gates                                       yes    yes    no
any cell with a drive below x1                    no     no     no
combinational cell with more than 4 inputs        no     no     no
physical-only cells (tap, filler, decap)          yes    yes    yes
================================================  =====  =====  =====

No instance outside the list may appear at any level or stage, and SLVT cells
may make up at most 32% of the instances of each level. The list removes the
delay cells (``HB*xp67``), the four-input NAND and NOR (only ``xp25`` and
``xp75`` exist), the half adder and most AOI and OAI cells. Compare trees are
therefore built from ``XNOR2x1`` and ``AND4x1``, which take one more stage than
a NAND4 and NOR4 tree, and hold is fixed with buffers.

7. Scan
=======

Full scan uses ``SDFHx1``, whose only output is ``QN``. Every flop inverts, and
a chain inverts the shifted data when its length is odd. Clock gates are
``ICGx1`` with the test enable on ``scan_en``, which runs every gated clock in
shift. The four gates that drive register-file clock pins are ``ICGx2``,
because an ``ICGx1`` drove those pins at 387 ps against the kit's 320 ps slew
limit in run R009. Chains never cross a level boundary or a domain. A lockup latch
(``DLLx1``) is placed only where a chain changes clock tree, which no chain is
planned to do. The reset synchronizer flops and the SRAMs are not scanned.

The chains are assigned as follows.

==========  =======================  =========  ====================  ==============
Chains      Owner                    Domain     Flops per chain       Measured
                                                (planned)             length
==========  =======================  =========  ====================  ==============
4k to 4k+3  slice ``u_sliceK``       core       4,900 / 4 = 1,225     892 to 893
32 to 34    top                      core       4,552 / 3 = 1,517     1,588 to 1,589
35          top                      register   about 50              85
==========  =======================  =========  ====================  ==============

The top's ports carry all 36 chains. The longest chain (1,589 flops) loads
in about 16 us at the 100 MHz shift clock. The measured lengths are those
of run R052.

8. Floorplan
============

8.1 Slice outline
-----------------

The slice is a 1.6:1 rectangle with its long edge east to west, sized for 48%
utilization (cells, taps and SRAMs over the core) after placement, clock tree
and repair. Its area is derived from the first scan-inserted synthesis with
the cell list and from the growth that this netlist shows through the tree and
hold repair, which is 8 to 24% on this kit. Until those runs are in, the
planning figures below are used.

==================================================  ======================  ==============
Step                                                Planning                Measured
==================================================  ======================  ==============
scan flops, 4,900 x 0.3645 um2                      1,790 um2               1,040 um2
other cells, 17,100 at about 0.12 um2               2,040 um2               2,668 um2
SRAMs, 2 x 8.36 x 28 um                             470 um2                 470 um2
synthesized slice                                   4,300 um2               3,708 um2
growth through tree and repair (middle of range)    16%                     not run yet
placed slice, 4,300 x 1.16                          4,990 um2               3,950 um2 with
                                                                            taps and SRAMs
area at 48%, 4,990 / 0.48                           10,400 um2
1.6:1, width sqrt(10,400 x 1.6), height / 1.6       129 x 81 um
die on the site grid, 2,400 sites by 300 rows       129.6 x 81.0 um
core, 1.08 um inside each edge                      127.44 x 78.84 um
                                                    (10,047 um2)
placed slice over the core, 4,990 / 10,047          49.7%                   41.0% of 9,632
==================================================  ======================  ==============

The planning outline is sized as an area of 10,400 um2, but utilization is
measured over the core, which the site grid and the core margin make 3.4%
smaller. The 129.6 x 81.0 um die therefore holds a growth of only 12% at 48%
(10,047 x 0.48 = 4,823 um2), and would read 53% at 24%. The outline is fixed
at RTL freeze from the measured synthesis and growth so that the core, not the
die, holds the placed slice at 48%. With the planning figures that is a die of
131.76 x 82.35 um (2,440 sites by 305 rows) and a core of 10,393 um2. The
sizes in the rest of this section follow the slice outline and are given for
the 129.6 x 81.0 um die. The measured slice at 24 entries placed at 37.3% of
the core of a 133.5 x 83.4 um die (run R003), which would end near 43% after
routing. The die of runs R004 to R011 was therefore 126.9 x 79.38 um (2,350
sites by 294 rows, 1.599:1), whose 9,632 um2 core held the placed slice at
41.0% (run R004) and the routed slice at 43.9% (run R007). From run R014 the
die is the outline fixed at RTL freeze (section 8.7), 121.608 x 76.14 um (2,252 sites
by 282 rows, 1.597:1).

8.2 Inside the slice
--------------------

The slice is placed R0. Both SRAMs are stacked against its west edge from the
core's south-west corner, flush with the core edges, so that no short row
without a tap is left beside them. Each is mirrored about its vertical axis
(MY), so that its pin edge faces east, toward the logic. A 5.4 um strip east of
the stack is held at half density for the SRAMs' hold buffers (section 5).

All signal pins of the slice are on its north edge, on M5, with the inputs in
the west half and the outputs in the east half. Each half is shared evenly
among its pins in the port order of the Baroghil-HA Interface, section 8, and
``clk`` ends the input half at the middle of the edge, where the slice's tree
is rooted. The west half carries 130 pins and the east half 101 pins over
about 60 um each, which is one pin per 0.46 um.

8.3 Array and top outline
-------------------------

The slices form two rows of four. The top's outline follows from the slice
outline, with origins snapped to a 1.728 um grid in x (a common multiple of
the site and of the M1 to M7 track pitches) and a 2.16 um grid in y (eight
rows). It is derived as follows.

===========================================================  ==================
Step                                                         Size
===========================================================  ==================
width needed, 4 x 129.6 + 3 x 12 channels + 2 x 12 edges     578.4 um
height, 2:1, 578.4 / 2, up to a multiple of 4.32 um          289.44 um
width, 2 x 289.44                                            578.88 um
column step, 129.6 + 12 snapped down to 1.728 um             139.97 um
vertical channels, 139.97 - 129.6                            10.37 um
array width, 3 x 139.97 + 129.6                              549.5 um
array height, 2 x 81 + 11.88 um channel between rows         173.88 um
left for the bands, 289.44 - 173.88                          115.56 um
south band, a third of the spare height, snapped             36.72 um
north band                                                   78.84 um
===========================================================  ==================

The 2:1 outline and the array's width set the top's height, not the bands'
contents. The top's own cells need about 2,600 um2 (4,600 flops at 0.3645 um2
and 7,400 other cells at about 0.12 um2), and the bands are sparse. The north
band's depth serves the buses that run along it. The slices are placed at the
following lower-left corners, with the origin at the top's south-west corner.

=====  ==============  ================================  ======
Row    Slices          x (um)                            y (um)
=====  ==============  ================================  ======
north  0, 1, 2, 3      13.82, 153.79, 293.76, 433.73     129.60
south  4, 5, 6, 7      13.82, 153.79, 293.76, 433.73     36.72
=====  ==============  ================================  ======

The north row faces the north band. The pins of a south-row slice face the
channel between the rows and are reached over the north row on M7 and down the
vertical channels.

8.4 Placement of the top's units
--------------------------------

The top's units are placed as follows.

==================================  =============================================
Unit                                Place
==================================  =============================================
input and output registers          north band, at their channel's pins
steering registers, skid buffers    north band, above the column of their slices
arbitration registers               north band, beside their channel's pins
response queues                     north band, beside their channel's pins
participant mask register           centre of the array
slice status capture registers      beside each slice's pins, in the north band
                                    for the north row and in the channel between
                                    rows for the south row
register block, register crossing   south band, middle, beside the register port
clock multiplexers, register reset  south band, beside the clock pins
synchronizer
core reset synchronizer             centre of the array, where the middle vertical
                                    channel meets the channel between rows
==================================  =============================================

8.5 Pins of the top
-------------------

The north edge carries every mesh-stop channel in the stop's port order, west
to east: response 0, completion, request, memory command, response 1. Within a
channel the order is valid, credit, then data from bit 0. The order is kept in
a committed pin-order file and is never rearranged. The 306 pins are placed at
about 1 um pitch in the middle of the edge (x from about 136 to 442 um), which
keeps every input register within about 400 um of the farthest column.

The south edge carries, west to east: the register port (``reg_req``,
``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``),
``rst_reg_n``, ``clk_reg``, ``clk_core``, ``rst_core_n``, ``clk_scan``,
``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out``. These 162 pins are
placed at about 1 um pitch in the middle of the edge, with ``clk_core`` at the
foot of the middle vertical channel.

8.6 Layers
----------

The layers are assigned as follows.

=========  ====================  =================================================
Level      Signal layers         Supply layers
=========  ====================  =================================================
slice      M1 to M6              M1 and M2 rails, M5 and M6 straps, grid exposed
                                 on M6
top        M1 to M7              M1 and M2 rails in the bands, M7, M8 and M9 mesh
=========  ====================  =================================================

M8 and M9 carry only power. M7 carries the top's vertical signal routes over
the slices and the mesh straps that drop onto the slices' M6 grid.

8.7 Outlines at RTL freeze
--------------------------

The RTL is frozen, and both outlines are fixed with it. They stand in the
specification's limits as goals on the die area of each level.

=========  ======================  =============  ==============================
Level      Die                     Die area       Core
=========  ======================  =============  ==============================
slice      121.608 x 76.14 um      9,259.23 um2   1.08 um inside each edge,
                                                  8,837 um2
top        552.96 x 276.48 um      152,882.38     eight slices in two rows of
                                   um2            four, channels 11.448 um
                                                  between columns and 10.26 um
                                                  between rows
=========  ======================  =============  ==============================

A change to the RTL after the freeze names its reason (a report, a review
case or a failing test) in its commit message and in the record of the run
that follows it.

The outlines were derived from the routed slice of run R007, which held
4,232 um2 of cells, taps and register files in a 9,632 um2 core (43.9%
against the 48% target). The top's outline script (``flow/ha_top/outline.tcl``)
gives the slice outline that holds that area at 48% with every other rule of
this section, and the top outline that follows from it. Built at the slice
outline with the electrical repairs that run R009 still needed, the routed
slice fills 47.4% of its core (run R018).

9. Clock Distribution
=====================

The ``clk_core`` tree is rooted at the core multiplexer, which the placer
puts in the middle vertical channel just above the row channel. The tree builder takes
the top's registers, and a spine of the top's own takes the eight slices'
clock pins from the same root net. Every slice pin is four buffers from the
multiplexer, and the spine follows the channels that the router uses, as
the following table gives.

=======  ================================================  ===================
Level    Place                                             Drives
=======  ================================================  ===================
centre   middle of the row channel, beside the             both halves
         multiplexer
half     foot of the west or east vertical channel         a head and two
                                                           middles
head     north end of that channel, in the north band      two pin buffers
middle   row channel, halfway to a lower slice's pin       one pin buffer
pin      beside an upper slice's pin in the north band,    one slice
         or in the row channel above a lower slice's pin
=======  ================================================  ===================

The spine is balanced so that a slice's registers clock with the north
band's steering and merge registers at SS. The target at the slice pins is
the mean clock arrival of those registers less the slice's own insertion
(the mean of its timing model's minimum and maximum clock tree paths).
Buffers are added in series at the spine's root until the latest slice
reaches the target within half a buffer's delay, and before the pin of a
slice that is still early by more than that. The upper slices' legs carry
85 um more wire up their channel than the lower slices' legs, so the lower
slices take one such buffer each. About two thirds of the spine's delay is
in cells at SS and three fifths at FF, close to the register tree's share,
so the balance moves little between the corners (runs R047 and R048). The
nets below the halves carry no non-default rule, as the builder's leaves
do, so that the router keeps room for the scan nets beside the lower
slices' pins. The builder's own tree to the slices (a macro tree of long
wires, with a clock feed for each upper slice added after it) clocked a
slice's registers up to 150 ps after the north band at SS and 130 ps after
it at FF (run R046). The skew that remains between a top register and a
slice register is charged to the slice port budgets (section 11.2). Clock
nets are routed on M6 and M7 alone, and the tree is built on the mean
resistance and capacitance of those two layers.

Inside a slice the tree is rooted at ``clk``. The CAM entries and both SRAM
clocks are gated by ``ICGx1`` and ``ICGx2`` cells (section 7). The registers
on port paths (cycles 1 and 10 in the top, cycles 3 and 7 in a slice) must
meet the sign-off skew rule for port registers and are placed on balanced
leaves.

The ``clk_reg`` tree is local to the south band and drives 89 sinks.
``clk_scan`` enters only the core multiplexer. The register domain's
multiplexer takes its test input from the core tree, so that in the test
modes both domains run on ``clk_scan`` through a shared path. With a root of
its own at the clock port, the register tree clocked its registers about
400 ps before the core registers across the crossing, and a delay at that
root could not meet hold in both directions at FF in capture, because the
two trees then shared nothing and each path carried the 5% derates of both
(run R050).

The tree stage hangs the test input on a net of the core tree on the way to
the crossing's core registers. The net is the deepest whose arrival lets
the register domain's registers clock at most 65 ps after those core
registers at SS, and buffers before the input then bring the offset to
25 ps. The register tree and the buffers lose more of their delay at FF than
the core tree's long south leg, so the offset at SS centres the hold of both
directions at FF, and a deeper net widens the window because more of the
path is shared. In run R052 the input sits on the second level of the core
register tree (547 ps at SS) behind 4 buffers, and the register domain
clocks at 769 ps against 737 ps at SS. The ECO stage's capture pass repairs
what extraction leaves under 10 ps.

10. Power Grid and IR Drop
==========================

The static IR-drop limit is 3% per rail. The drops of the two levels add, so
the limit is shared between them as follows, at the typical corner's 0.7 V.

=========  ===========  ==========  =================  =====================
Level      Share        Drop        Fed at             Measured drop
=========  ===========  ==========  =================  =====================
slice      0.5%         3.5 mV      its M6 grid pins   0.28%, 1.95 mV (R009)
top        2.5%         17.5 mV     bump points on M9  not measured yet
total      3.0%         21.0 mV
=========  ===========  ==========  =================  =====================

A slice is fed from above along its M6 straps. Its own drop is only the short
path down to the rails, and 0.5% is enough for it. The top carries the current
of all eight slices sideways from the bumps and takes the larger share. The
SRAMs' supply pins are M4 stripes across the macro. The slice's M5 straps pass
over each SRAM and connect to them.

The top is fed from bumps on a 50 um pitch per rail, 11 columns by 6 rows or 66
per rail, with the other rail's bumps offset by half a pitch in x. Each bump is
modelled as the points where the M9 straps run under its pad, because a single
point per bump concentrates the current and gives 2.5 to 3.2% at the top
(DR-10).

The power that the grid carries is estimated as follows. Each SRAM adds 2 mW
to the figures that the sign-off judges.

=====================================================  ==============  ==============
Item                                                   Estimate        Measured
=====================================================  ==============  ==============
SRAM clock power, ungated, 4 x 1.345 pJ x 800 MHz      4.3 mW each     not yet
response SRAM clock power, gated (0.25 access/cycle)   1.1 mW          not yet
record SRAM clock power, gated (0.125 access/cycle)    0.5 mW          not yet
slice, 1.5 to 1.9 W/mm2 x 0.0104 mm2 (DR-10)           16 to 20 mW     15.8 mW (R009)
slice current at 0.7 V                                 23 to 29 mA     22.5 mA (R009)
top, 8 slices and about 10 mW of its own               140 to 170 mW   not yet
current per bump at 0.7 V, 66 per rail                 about 3.7 mA    not yet
=====================================================  ==============  ==============

The access rates are those of the sustained workload, in which each slice
takes a quarter of the two responses and an eighth of the requests and
completions per cycle. Gating removes about 7 mW of SRAM clock power per
slice.

11. Timing Budgets
==================

11.1 Targets
------------

The timing targets are the specification's limits, listed below.

=====================================  ==============================================
Item                                   Target
=====================================  ==============================================
core clock                             800 MHz (1.25 ns) at SS, 0.63 V, 100 C
register and scan clocks               100 MHz (10 ns) each
OCV derate                             5% early and late, 10% on the SRAMs
hold corners                           SS and FF
uncertainty                            40 ps setup, 10 ps hold
mesh-stop input delay                  500 ps
mesh-stop output delay                 550 ps
register port                          4 ns each way
slice ports                            625 ps each way; reset and participant mask
                                       940 ps outside, 310 ps inside (section 11.2)
SLVT share                             at most 32% of instances per level
=====================================  ==============================================

The estimates in this section use the following kit figures at SS: an
``SDFHx1`` clock to output of about 100 ps and a setup of about 40 ps, about
50 ps per gate level (``AND4x1``, ``XNOR2x1``, ``AO22x1`` at 3 fF), and about
1.2 ps/um of repeated wire (a ``BUFx4`` every 60 um, 55 to 63 ps at 11.5 fF,
plus 10 ps of wire RC).

11.2 Slice port budgets
-----------------------

A slice is hardened before the top exists, and each slice port gets a fixed
share of the cycle. The longest top run to a slice pin sets the share. The
steering and skid registers of a column sit in the north band above it, so
the farthest pin is on a south-row slice, 81 um + 11.88 um = 93 um below the band,
up to 65 um along the slice's half edge and about 10 um into the band. That is
about 170 um. The two sides of a slice input and output are estimated as
follows.

===================================  =============================  ===========
Side of a slice port                 Content                        Estimate
===================================  =============================  ===========
top side of a slice input            clock to output 100, 170 um    305 ps
                                     of wire 205
slice side of an input               buffer 50, setup 40            90 ps
slice side of an output              clock to output 100,           150 ps
                                     buffer 50
top side of a slice output           170 um of wire 205, setup 40   245 ps
===================================  =============================  ===========

Every side fits in half the period with at least 320 ps to spare, which covers
the 40 ps uncertainty, the derates and the clock skew across the boundary,
which is known only after the top's tree is built. The budget is therefore set
at half the period, 625 ps each way. The slice's configuration gives every
slice input an input delay of 625 ps and every slice output an output delay of
625 ps against the slice's clock in each mode, with a ``BUFx2`` driver and a
5 fF load.

The register block's status signals run from each slice's pins to capture
registers in the south band. The reset and the participant mask run the other
way, from the core reset synchronizer at the south edge and the
``PARTICIPANTS`` register in the south band to every slice. Their farthest pin
is on a north-row slice at the far end of the array, about 170 um up and 280 um
along, which is 640 ps with the clock to output and does not fit 625 ps. Inside
the slice each of them enters one flop beside its pin. That flop needs hold
buffers, because the input delay is 0 ps at hold and the flop's hold time and
the 10 ps uncertainty then fall on the slice side. Each ``BUFx2`` adds about
10 ps of hold at FF and 25 to 45 ps of delay at SS.

The split of these two ports follows the routed layouts. The top of run R013
delivered the reset 922 ps after the slice's mean clock arrival at the
farthest slice, because its synchronizer's clock arrives 65 ps after the
slice's and its net crosses the die through eight buffers. The slice side took
225 ps with three hold buffers (run R020), and the flow's repair keeps 70 ps
above that. Of the 1,250 ps, 33 ps are then left, and they are shared about evenly.

===================================  =============================  ===========
Side of ``rst_n`` or                 Content                        Budget
``cfg_participants``
===================================  =============================  ===========
top side                             922 measured, 18 to spare      940 ps
slice side                           uncertainty 40, setup 20,      310 ps
                                     input and hold buffers 165,
                                     repair margin 70, 15 to spare
===================================  =============================  ===========

A split of 1,000 ps and 210 ps could not hold both the hold buffers and the
repair margin (run R018).

11.3 Longest paths
------------------

The longest path of each stage is estimated below against the 1,210 ps left
after the setup uncertainty. Each estimate counts the launching clock to
output, the logic, the wire, the setup and a 5% derate.

=======  ==================================================  ========  ==============
Cycle    Path                                                Estimate  Measured slack
=======  ==================================================  ========  ==============
1 to 2   input register, 410 um to the farthest column,      820 ps    not yet
         slice select, response queue
3        CAM: address fan-out, XNOR2, three AND4 levels,     750 ps    not yet
         previous link, tail select, pointer write
4        SRAM read 240, bypass select, merge, completion     620 ps    not yet
         check over 32 bits
5        ready update, age-ordered pick over 31 older        760 ps    not yet
         entries, index encode, SRAM address setup 55
6        SRAM read 240, format, wire to output register      570 ps    not yet
8 to 9   skid head select, 410 um, 8-way select, grant       930 ps    not yet
=======  ==================================================  ========  ==============

The CAM is the slice's main timing risk. It has about 460 ps of margin
in this estimate, and the cell list's missing NAND4 and NOR4 cost about one
gate level of it. The bypass compare of cycle 4 runs in parallel with the SRAM
read, and only its select follows the read data.

11.4 Crossings and asynchronous inputs
--------------------------------------

Every path between ``clk_core`` and ``clk_reg`` passes the register crossing's
synchronizers or is held stable by its handshake for at least two cycles of
the receiving clock. Each such path is bounded by a maximum delay of 1.25 ns,
ignoring clock latency, and its hold check is removed. The reset ports are
asynchronous inputs to their synchronizers and to the core-in-reset flag, and
are bounded in the same way. ``clk_scan`` is timed only in the test modes,
where case analysis on ``test_mode`` selects it at both multiplexers, and the
data ports are timed against it with 4 ns each way. In capture the paths
between the two domains carry no exception, and their hold is met by the
register domain's branch of the core tree (section 9) and repaired by the
ECO stage's capture pass.

11.5 Repair margins
-------------------

The flow repairs timing on estimated wires, and sign-off times extracted
ones, so every repair keeps a margin above the gap between the two. Each
level's wires are estimated with layer values fitted to its own routed
layout and sign-off extraction (``layer_rc.tcl`` in each level's flow folder,
written by ``make slice-rc`` and ``make top-rc``). The gap that remains, and
the margins derived from it, are the following.

=========  =====  =========================================  ==========
Level      Check  Gap, estimate against extraction           Margin
=========  =====  =========================================  ==========
slice      setup  42 ps median, 50 ps at the 90th            60 ps
                  percentile of the 100 worst endpoints
                  (87 ps and 97 ps with the platform's
                  values, run R022)
slice      hold   4 to 6 ps read worse by flat timing than   15 ps
                  by the slice alone, and 10 ps of
                  uncertainty
top        setup  29 ps median, 64 ps at the 90th            65 ps
                  percentile of the 100 worst endpoints,
                  the same with the platform's values
                  (runs R031 and R032)
top        hold   0.7 ps median, 3.0 ps at the 90th          10 ps
                  percentile and 15.9 ps at the 99th of
                  the 9,418 endpoints under 50 ps at FF,
                  9.7 ps at the 99th on the scan inputs,
                  14.1 ps on the endpoints left at the
                  margin (run R046)
top        slew   extraction 1.35 times the estimate on      40%
                  average over the 40 pins over the limit,
                  1.63 times at most (run R032)
=========  =====  =========================================  ==========

The slice's margin of 60 ps left +26.1 ps at sign-off (run R026). The rest of
the gap comes from coupling and from the detailed route's detours, which no
layer value can carry. At the top the fit corrects the platform's M5 and M6
capacitance (10% and 19% low) but leaves the gap on the worst paths as it
was, because those paths run through long repeated wires in the north band
whose extracted slews exceed the estimate. The slew margin keeps those wires
short enough that extraction stays inside the limit, and design and hold
repair run once more at the end of global routing on the routes as they
stand. The top's hold margin covers the scan inputs, which are most of the
endpoints that the repair leaves at its margin. The few endpoints that the
estimate reads more than 10 ps too kindly are repaired by the ECO stage on
its own extraction, to 5 ps (runs R046 and R048).

11.6 Outside-mask compare (revision 2)
--------------------------------------

Revision 2 compares each request's node with ``PARTICIPANTS`` (Baroghil-HA
Interface, section 6.1). The request's valid, type and node leave the request
pin register in the north band, and the mask is held in the south band beside
the register block. The compare and its flag register sit in the south band,
beside the mask and the error registers. A sender buffer beside each of the
8 pin registers takes one short branch of its net, which also feeds the
steering registers, four repeaters carry the wire down the channel east of
the second column, and a receiver in the south band fans out to the
compare. The pin register stands at about (252, 243) um and the mask at
about (268, 29) um in the released layout, so the path runs about 215 um
across the array, over the slices on M7, and 20 um along the band. The mask
is stable while requests are taken, because it can be written only while
``ENABLE`` is 0, but the path is timed in one cycle like any other, with no
exception.

=====================================  ===================================  =========
Part of the path                       Content                              Estimate
=====================================  ===================================  =========
launch                                 ``SDFHx4`` clock to output           100 ps
sender and receiver                    2 ``BUFx4``                          80 ps
wire                                   235 um with 4 ``BUFx4`` repeaters    280 ps
select of the node's mask bit          5 levels of ``AO22``                 250 ps
type and valid qualification, hold     2 gate levels                        100 ps
term
capture                                setup                                40 ps
derate                                 5% of the above                      45 ps
total                                                                       895 ps
=====================================  ===================================  =========

The path leaves 315 ps of the 1,210 ps after the setup uncertainty. The read
data of ``ERROR`` bit 3 and of the revision field in ``ID`` gain one gate
level each in front of the register crossing's read data register, on paths
that stay inside the south band.

12. Latency Budget
==================

The specification's limit is 11 cycles from the last snoop response in to the
completion or forward out, without contention. The design uses 10 of them, as
follows.

===========================================  ========  ======
Part                                         Cycles    Count
===========================================  ========  ======
inbound crossing of the top                  1 to 2    2
slice                                        3 to 7    5
outbound crossing of the top                 8 to 10   3
total                                                  10
spare                                                  1
===========================================  ========  ======

Both crossings of the top are set by distance. The spare cycle is kept for one
more register on either crossing, should the top's measured timing need it.
Using it changes the latency given in the Baroghil-HA Interface, section 5.9.

A read that the slice holds while a forwarded entry's request is missing
(Baroghil-HA Interface, section 5.4) is counted as in contention. A narrower
hold, of only the reads whose response from the forwarding agent reached the
slice after its forward, is safe: the message model finds no error with it
(Baroghil-HA Protocol and Pipeline Models, section 4.9). It was not built. It
needs the forwarding node of every forwarded entry (24 registers of 5 bits), a
compare of each merged response's responder against all of them in cycle 4,
with a bypass for a forward one stage ahead, and a hold bit per entry that the
pick reads in cycle 5. That is about 150 flops in a slice fixed at its freeze
outline, and more logic in the merge and pick stages, whose paths already
miss setup at SS. The hold lasts only until the forwarded entry's request
arrives, which is late only when the mesh holds a request behind its
responses.

13. Throughput Budget
=====================

Each cycle the block takes one request and two responses at different slices
and sends one completion and one memory command. Every channel is held at that
rate by a credit loop that is no longer than its depth, as derived below.

=======================  =====  ================================================  ==========
Loop                     Depth  Path of one credit, in cycles                     Loop
=======================  =====  ================================================  ==========
inbound, each channel    8      input register 1, steering 1, credit register     5
                                1, stop's turn-around (assumed) 2
outbound, each channel   8      arbitration register 1, output register 1,        4 plus the
                                stop's return, credit register 1, counter 1       stop's
skid, each slice         4      skid write 1, arbitration 1, credit register      4
                                1, counter 1
=======================  =====  ================================================  ==========

The inbound depth of 8 covers the loop with 3 cycles to spare, which absorb the
stop's own turn-around beyond the assumed 2 cycles or a response held in a
queue. The stop's return is counted from the cycle in which the message is
valid at the pins. The block therefore sends in every cycle when the stop's
credit pulse comes at most 4 cycles after that cycle, and 8 messages in 9
cycles when it comes 5 cycles after. The skid depth of 4 lets a slice that
wins every grant send in every cycle.

A slice takes one response per cycle. When both channels address one slice in
one cycle, one response waits a cycle in its channel's queue, and that channel
regains the cycle only when it is idle. The rate of two responses per cycle is
therefore held for traffic with at most one response per slice and cycle. In
the sustained workload each request draws two responses (three participants),
so the rates are 1,000 requests, 2,000 responses and 1,000 completions per
1,000 cycles.

14. Protocol Models
===================

The protocol at the home is model-checked in two models, which run outside CI.
Their scope and results are listed below.

====================  ==============================================  ==============
Model                 Scope and checks                                Result
====================  ==============================================  ==============
message model         3 agents, 1 line, ``RD_SHARED``, ``RD_OWN``     no error in
                                                                      21.9 million
                                                                      states, 219 s
                                                                      (run M002)
                      and ``WB``, requests after their responses,
                      snoops in the acknowledgement window. Checks
                      single writer, data value, no shared copy
                      beside an owner, order and deadlock.
pipeline model        slice pipeline cycle by cycle with its CAM,     no error in
                                                                      4.7 million
                                                                      states, 134 s
                                                                      (run M002)
                      chain, wait, age and response tables and only
                      the bypasses of sections 3.3 and 3.4. Checks
                      the same properties as the message model.
====================  ==============================================  ==============

Each counterexample found by a model becomes a directed test of the top
bench.
