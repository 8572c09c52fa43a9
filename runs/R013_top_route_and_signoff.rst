.. ===========================================================================
.. R013_top_route_and_signoff.rst : the top routed, to GDS and signed off
.. ===========================================================================

=====================================
R013 Top Routed and Signed Off
=====================================

1. Run
======

The global-routed top of run R011 (commit 176a310, against the routed slice
of run R007) was taken on through the flow's detailed-route, fill and final
steps in a work folder of its own, on 10 threads, and then through the full
sign-off run (``signoff run signoff/ha_top.toml -j 8 --record``) from a
checkout of commit 9117985, whose RTL and scripts match that layout. The
slice's own report in that folder is run R009's. The checkout lies outside
the project's root, so the lock check had nothing to compare (N/A). The
configuration gained ``patience = 4``, as in commit c2ba1c9.

2. Detailed routing and finish
==============================

The router converged in 8 passes and 1 h 42 min.

=====  ===========  ========
Pass   Violations   Time
=====  ===========  ========
0      13,529       33 min
1      2,271        42 min
2      1,355        13 min
3      48           7 min
4, 5   10, 10       1 min
6      0            6 min
=====  ===========  ========

The flow's final report then stopped on its own IR-drop analysis::

    [ERROR PSM-0021] Resistance map constains invalid values.
    Error: final_report.tcl, 61 PSM-0021

The flow knows no feed points for the top, which only the sign-off
configuration holds, so its IR report is now skipped (commit c2ba1c9) and the
report and GDS steps were run again. The final top holds 31,163 cells of its
own (4,853 flops, 6,029 repair buffers, 376 clock buffers) and 8 slices.

3. Sign-off
===========

The run ended SIGNOFF FAIL. Its groups gave the following.

================  ========  ===================================================
Group             Result    Figure or cause
================  ========  ===================================================
design, size      pass
bench, coverage   pass      17 of 17; lines and branches 100%
mutants           pass      2 of 2 items
equiv, rtl        pass
placement, grid   pass
macros, routing   pass      routing: no open, short or rule violation
lvs               pass      traced to the cells' and slices' pins
parasitics        pass
power             pass      each slice counts with its own run's 15.77 mW
sdc, exceptions,  pass
constrained
structure         fail      47 reserved outputs at 0 and 47 unread reserved
                            inputs (with ``reg_addr[1:0]``) were not listed;
                            listed since, and the structure check alone passes
crossings         fail      1,940 crossings of the register handshake and the
                            slices' three tied outputs had no entry; listed
                            since, and the crossings check alone passes
slack             fail      hold func FF -26.7 ps (157 endpoints, steering to
                            the slices' inputs), func TT -7.0 ps (3); shift
                            hold -401 ps at SS between the two domains' trees,
                            and shift output hold -294 ps at ``reg_rdata``
electrical        fail      401 pins over 320 ps of slew at SS (clock
                            multiplexer selects up to 716 ps, ``test_mode``
                            453 ps, data nets up to 624 ps); one output at
                            95.1 fF against 92.16 fF
clocks            fail      port skew 83.8 ps at SS against 62.5 ps (one of
                            216 port registers); clock slew 121 ps at three
                            skid-buffer flops at TT against 60 ps
ir                fail      VSS 6.64% against 2.5% (46.4 mV), VDD passes
gatesim           fail      the errors run at gate level, from the bench
drc               pass      the deck ran on 337 of 1,682 windows; 291,936
                            markers lie in 17 rules that stock blocks break
                            too and are not judged
levels            fail      the slice's report (run R009) says FAIL
goals             pass      1000, 2000 and 1000 per kcycle, latency 10 cycles
================  ========  ===================================================

Setup passes in both modes at every corner. The worst slacks, in ps, are
these.

=====  ======  =======  =======  =============  ============
Mode   Corner  Setup    Hold     Output setup   Output hold
=====  ======  =======  =======  =============  ============
func   SS      +16.2    +3.7     +194.0         +103.4
func   TT      +250.0   -7.0     +263.9         +58.4
func   FF      +320.1   -26.7    +301.2         +19.4
shift  SS      +4994.3  -400.9   +5063.1        -294.0
shift  TT      +5124.4  -319.2   +5133.9        -239.5
shift  FF      +5195.8  -273.7   +5170.8        -207.2
=====  ======  =======  =======  =============  ============

The top draws 137.6 mW in the workload run with each slice at its own run's
15.77 mW.

4. Causes
=========

Gate-level errors run
  Gate-level runs start every variable at a random value, the bench's
  variables too. The bench's record of the error bits it had injected was
  cleared only at a core reset, so it read 27 (hex) where the top read 1.
  The bench now clears it where it is declared, and the gate-level group
  alone then passes on the routed top (24 of 24).

Shift-mode hold
  In shift both domain roots take ``clk_scan``, and the SDC times the paths
  between the register domain and the core domain like any other. The core
  tree is balanced to the slices' insertion (about 800 ps), the register tree
  is short, so every path from the register domain into the core misses hold
  by up to 401 ps. No chain crosses a domain, and every path that does ends
  on a D input that ``scan_en`` deselects in shift, so these need hold
  exceptions in shift, with that reason. The register port's outputs are
  referenced to the core's mean arrival in shift and need the register
  domain's.

Function-mode hold at the slice inputs
  The flow repaired hold to +9.5 ps with a margin of 10 ps on global-route
  wires; extraction reads 36 ps less at FF on the steering-to-slice paths.

Slew
  The top had no slew margin in its repairs, and the ``test_mode`` input
  and both multiplexer selects are unbuffered long nets.

IR drop on VSS
  The drops above 2.5% lie only in the cell rows of the channel between the
  slice rows (y near 117 um) and in the row on top of the first slice row
  (y near 200 um), where the row's VSS rail meets no strap between the slice
  halos.

5. Own checks and flat timing
=============================

The scan flush passes on all 36 chains of the routed top (1,588 flops per
core chain, 83 in the register chain). The four-state reset run fails on the
top as built, because the slices of run R007 drive ``scan_out`` unknown after
reset. With the netlist of the slice of run R014 under the same top it
passes in 253 core cycles. Flat timing of the top and its eight slices from
both sign-off runs fails at func, slow: setup -218.5 ps (TNS -739.2 ps) at
the scan input of a flop in slice 7
(``u_rsp_merge.response_responder_q[2]``), whose start point the report
format used does not give, and -50.8 ps at the record read clock gates of
run R007's slices; hold -27.1 ps at slice 3's request inputs. At func, fast
it passes setup (+84.8 ps) and fails hold by 100.2 ps at slice 1's request
inputs, 73 ps worse than the top's own run reads through the slice's fast
view. In shift it passes setup and fails hold by 400.9 ps (slow) and
273.7 ps (fast), as the top's own run does. Neither the
top's own run nor the slice's reads that setup path, so it is a difference
between the slice's timing view and the flat netlist that is not explained
yet.
