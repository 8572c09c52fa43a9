.. ===========================================================================
.. R015_slice_signoff.rst : sign-off of the slice at its freeze outline
.. ===========================================================================

=====================================
R015 Slice Sign-off
=====================================

1. Run
======

``signoff run signoff/ha_slice.toml -j 6 --record`` ran on the layout of run
R014 (commit 8ce3f14), with the configuration of commit c2ba1c9. It ended in
SIGNOFF FAIL, for two reasons: the setup miss below, which is listed, and a
pending row for electrical, which no longer fails and must be removed.

2. Results against run R009
===========================

The table compares the two sign-off runs of the slice.

===========================  ===============================  ===============================
Check                        R009 (layout of R007)            R015 (layout of R014)
===========================  ===============================  ===============================
setup, func, SS              -30.2 ps, 7 endpoints, at the    -17.9 ps, 21 endpoints, TNS
                             record read clock gate           -154.6 ps, into the CAM
setup, func, TT and FF       +89.4 ps, +120.5 ps              +97.2 ps, +127.2 ps
hold, SS and FF              +24.7 ps, +2.5 ps                +35.3 ps, +6.7 ps
setup, shift, SS             +8,719.8 ps                      +8,732.1 ps
electrical                   61 slew pins, 1 capacitance      pass
                             pin, 4 unbuffered scan outputs
clock latency, port skew     325 ps, 5.3 ps                   256 ps, 5.0 ps
IR drop, VDD and VSS         0.28%                            0.28%, 0.27%
power (workload, TT)         15.8 mW                          15.7 mW
DRC, LVS, routing            pass                             pass
gate-level runs, mutants     pass                             pass (16 of 16, 2 of 2)
===========================  ===============================  ===============================

The worst slacks of run R015, in ps, are these.

=====  ======  =======  =======  =============  ============
Mode   Corner  Setup    Hold     Output setup   Output hold
=====  ======  =======  =======  =============  ============
func   SS      -17.9    +35.3    +324.5         +97.4
func   TT      +97.2    +17.6    +404.1         +63.7
func   FF      +127.2   +6.7     +444.2         +43.8
shift  SS      +8732.1  +35.3    +9074.5        +97.4
shift  TT      +8847.2  +17.6    +9154.1        +63.7
shift  FF      +8877.2  +6.7     +9194.2        +43.8
=====  ======  =======  =======  =============  ============

The register-file clock gates now meet slew with ``ICGx2``, the retimed
reset's net is buffered, and the scan outputs have their buffers, so the
electrical check passes in every mode and corner.

3. The setup miss
=================

The record read clock gate is off the list of failing endpoints. The worst
path now runs from the merge stage's entry index into a CAM same-line bit::

    u_rsp_merge.merge_index[5]$_DFFE_PP_/QN        0.3738
    hold4779/Y (BUFx2_ASAP7_75t_R)                 0.4314
    _33012_/Y (NAND2x1_ASAP7_75t_R)   slew 217 ps  0.6981
    _33033_/Y (AND4x1_ASAP7_75t_R)    slew 201 ps  0.8737
    _40635_/Y (AND3x1_ASAP7_75t_R)    slew 159 ps  1.4010
    u_intake.g_row[10].g_pair[6].same_q/D          1.4611
    slack                                         -0.0179

A hold buffer sits on the path, and three weak RVT gates drive long wires.
The flow read +35.4 ps at global route, so its estimate was 53 ps better
than the extraction and its repair, with a margin of 25 ps, never touched
these paths. The fix is a setup margin of 70 ps in the tree's and the global
route's repairs (run R016).

4. Not checked
==============

Flat timing needs the top's sign-off run against this slice, which was not
made. The slice's ECO stage was not used.
