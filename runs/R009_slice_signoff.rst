.. ===========================================================================
.. R009_slice_signoff.rst : first full sign-off run of the slice
.. ===========================================================================

==============================
R009 Slice Sign-off
==============================

1. Run
======

``signoff run signoff/ha_slice.toml -j 4 --record`` read the routed slice of
run R007 at commit 68afe2c, every check in modes func and shift. It took
about 25 minutes. A first run without ``--record`` had also failed the
structure check on six constant outputs and three unread inputs, which are
the reserved home-slice field and bit 5 of the tracker index (24 entries);
they are listed under ``[[allow]]`` with their reasons.

2. Verdict
==========

::

    SIGNOFF FAIL ha_slice (not signed off): 25 passed; failed: slack, electrical

The misses are these::

    fail setup/func/SS: -0.030159 ns (at least 0), u_entry_ctrl.request_in[7]$_SDFFE_PP0P_/QN
         to u_out.u_record_sram.u_read_gate.u_icg/ENA; 7 of 7374 endpoints miss, by 0.05938 ns in all
    fail slew/func/SS: 61 pins over; worst u_rsp_merge.u_response_sram.u_write_gate.u_icg/GCLK
         0.387 ns (at most 0.32)
    fail capacitance/func/FF: 1 pins over; worst _25248_/Y 23.88 fF (at most 23.04)
    fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0] ...

The setup miss is the path that run R007 already showed: the record register
file's read clock gate sits near the root of the tree, so its enable has
about 225 ps less than a flop's. The flow's own repair read +10.9 ps on
global-route wires, 41 ps more than the extraction. The slew misses are the
four ICGx1 gates in front of the register files' clock pins and the
retimed reset's 105-load net. The scan outputs lost their port buffers when
the chains were joined after placement. Run R010 tried an ECO for all three.

3. Figures
==========

The following table gives the sign-off figures.

==============================  ==========================================
Figure                          R009
==============================  ==========================================
Setup, func                     SS -30.2 ps, TT +89.4 ps, FF +120.5 ps
Setup, shift                    SS +8,719.8 ps
Hold, func and shift            SS +24.7 ps, TT +12.9 ps, FF +2.5 ps
Clock latency and skew          325 ps at SS, 13.7 ps skew, 5.3 ps at ports
Clock slew                      26.6 ps
Power (workload run)            15.8 mW, 8.5 mW of it in the register files
Static IR drop                  0.28% (1.95 mV), limit 0.5%
Utilization                     43.9%
Router violations, DRC          0, 0 (16,042 markers in 15 stock rules)
Coverage, lines and branches    100%, 99.1%
Mutants                         29 of 30, 20 of 20 in control logic
==============================  ==========================================

Equivalence, LVS (traced, since the kit has no LVS deck), crossings, the
gate-level runs and the power grid passed. The register files have only a
typical view and an assumed 2 mW each, so power and IR drop are estimates.

4. Own checks
=============

The four-state reset run of the project's own checks failed on this netlist
(``scan_out`` unknown in 37 of 71 cycles), and the scan flush passed on all
four chains (892, 892, 892 and 893 flops).
