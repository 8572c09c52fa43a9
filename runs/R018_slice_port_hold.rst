.. ===========================================================================
.. R018_slice_port_hold.rst : hold buffers before the port-retimed flops
.. ===========================================================================

=====================================
R018 Slice with Port Hold Buffers
=====================================

1. Run
======

``make slice-final`` (11 threads) ran at commit fdefb5c from the clock tree.
After the tree's repair, the hook buffers each D input of the 33
port-retimed flops (``rst_q_n`` and ``u_cfg.participants``) while its hold
slack is under the 15 ps margin, and keeps those buffers from later repairs.
Its sign-off run is R019 (``signoff run signoff/ha_slice.toml -j 12
--record``).

2. Results
==========

The hook added 33, 33 and 1 buffers in its three passes, and hold then
read exactly the margin at the tree. The router went from 11,990 to 0 in 7
passes (42 min). The routed slice fills 47.4% of the core (4,186 um2) with
16.4% SLVT, and every own check, the scan flush and the four-state run pass.

The sign-off slacks, in ps, are these.

=====  ======  =======  =======
Mode   Corner  Setup    Hold
=====  ======  =======  =======
func   SS      -20.1    +25.5
func   TT      +98.2    +14.1
func   FF      +123.5   +6.9
shift  SS      +8729.9  +25.5
shift  TT      +8848.2  +14.1
shift  FF      +8873.5  +6.9
=====  ======  =======  =======

The run ended SIGNOFF OPEN: every other check passes (electrical, clocks,
IR drop 0.28% and 0.27%, power 15.7 mW, DRC, LVS, equivalence, gate-level
runs, coverage, mutants 29 of 30 and 20 of 20), and the one miss is listed.
Hold is met in every mode and corner, but setup at SS is back to -20.1 ps
over 18 endpoints, on the same path as in run R015::

    u_rsp_merge.merge_index[5]$_DFFE_PP_/QN        0.3738
    hold4745/Y (BUFx2_ASAP7_75t_R)                 0.4308
    _33012_/Y (NAND2x1_ASAP7_75t_R)   slew 214 ps  0.6959
    _33033_/Y (AND4x1_ASAP7_75t_R)    slew 200 ps  0.8712
    _40635_/Y (AND3x1_ASAP7_75t_R)    slew 160 ps  1.4028
    u_intake.g_row[10].g_pair[6].same_q/D          1.4630

3. Diagnosis
============

The buffers went in after the tree's setup repair and left the 33 port
paths about 17 to 45 ps of setup, under the 70 ps margin. The global route's
repair then found 79 endpoints short of the margin, could not touch the kept
buffers, and stopped::

    [INFO RSZ-0094] Found 79 endpoints with setup violations.
    [WARNING RSZ-0062] Unable to repair all setup violations.

It never reached the CAM paths that run R016's repair had upsized.

A trial run R020 moved the buffers after the global route's repair, on a
branch that did not land. The repair then ran clean (+70.5 ps by the flow's
estimate), but the hook needed three buffers before each of the 33 flops to
reach the 15 ps hold margin at the fast corner, and left those paths at
-15.5 ps of setup by estimate. The run was stopped before detailed routing.
Each buffer adds about 10 ps of hold at FF (run R019 gained 22 ps with
two) and two to three times that of setup at SS, so the 210 ps that the budget leaves inside the slice for the reset and
the participant mask (1,000 ps outside) cannot hold both margins. The next
step is that budget split, or a hold target of 0 ps for these 33 flops alone
with flat timing to confirm it, not the order of the hooks.

4. Attempts on the slice's setup at SS
======================================

==========  ===============================  ==============================
Run         Change                           Setup, hold at SS (sign-off)
==========  ===============================  ==============================
R014/R015   margin 25 ps                     -17.9 ps, +35.3 ps
R016/R017   margin 70 ps                     +8.7 ps, -19.6 ps
R018/R019   margin 70 ps, port buffers       -20.1 ps, +25.5 ps
            after the tree's repair
==========  ===============================  ==============================
