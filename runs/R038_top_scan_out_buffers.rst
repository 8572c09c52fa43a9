.. ===========================================================================
.. R038_top_scan_out_buffers.rst : the top with its chain outputs buffered
.. ===========================================================================

==========================================
R038 Top with Buffered Chain Outputs
==========================================

1. Cause and fix
================

Run R034 left the slices' chain outputs (``scan_out[0]`` to ``[31]``)
unbuffered from the slices' north pins to the south edge, up to 449 um,
with a 1,280 ps edge at ``scan_out[2]`` at FF in the flat run. Two causes
stood behind it. The ports had no transition limit, and with one added
(``set_max_transition 320`` on every output) the placed top still read
1,464 ps at ``scan_out[3]``, because global placement had pulled the
ports' buffers to the slices and design repair never buffers a net that
ends at a port::

    scan_out[3]     320.00 1463.82 -1143.82 (VIOLATED)
    scan_out[2]     320.00 1433.15 -1113.15 (VIOLATED)

The top's placement hook now puts each of those port buffers beside its
pin, and repair then buffers the wire in front of it (3,150 buffers in 914
nets against 2,981 in 911). After the resize stage no output port is over
the limit.

2. Run
======

``make top-final`` (13 threads) rebuilt the top on the slice of run R037,
from an empty build folder. ``signoff run signoff/ha_top.toml -j 15
--release`` then read it.

==========================  ====================  ====================
Stage                       R034                  R038
==========================  ====================  ====================
clock tree, estimate        +65.8 / +19.8 ps,     +65.4 / +19.6 ps,
                            6,585 hold buffers    6,571 hold buffers
global route, repair        -20.4 to +65.4 ps     -10.0 to +66.6 ps
global route, final         +65.4 / +20.0 ps      +66.0 / +20.0 ps
router violations by pass   13,098 to 0 in 7      13,250, 2,159, 1,447,
                                                  62, 10, 9, 9, 0
detailed route              1 h 10 min            41 min
routed wire                 520.0 mm              518.4 mm
==========================  ====================  ====================

3. Sign-off
===========

The release run gave::

    SIGNOFF FAIL ha_top (not signed off): 28 passed; failed: slack,
    electrical
    fail setup/func/SS: -0.002432 ns, u_merge_mem.g_skid[0].u_skid.
        write_pointer[0]$_SDFFE_PN0P_/QN to u_merge_mem.merged_data[41]
        $_DFFE_PP_/D; 3 of 10701 endpoints miss, by 0.003823 ns in all
    fail slew/func/SS: 1 pins over; worst u_regs.error_seen[14]$_DFF_P_/D
        0.334 ns (at most 0.32)

The setup path is the merge path of run R034, whose gap to the global
route's estimate came out at 68 ps, past the 65 ps margin. The slew pin
ends an 80 um connection that the router took as 38.3 fF of wire from a
``BUFx6f`` (62 ps at the driver, 110 ps of wire delay). Both are left to
the ECO stage (run R039).

Everything else passed, among it the first DRC of the top at its freeze
outline (314 windows, done 48 min into the run, nothing beyond a stock
block's rules), LVS, equivalence, gate-level runs (24 of 24), and the
mutants with the four new bench cases: 30 of 30 and 20 of 20 caught (R032:
27 and 19).

=================================  ====================
Item                               R038
=================================  ====================
setup, func, SS, TT, FF            -2.4, +307.1, +464.3 ps
hold, func, SS, TT, FF             +24.3, +21.4, +4.5 ps
setup, shift (recovery), SS        +1,195.3 ps
hold, shift, SS, TT, FF            +17.8, +15.7, +4.5 ps
port-register skew                 36.8 ps
clock slew at TT                   33.0 ps
IR drop, VDD and VSS               1.74%, 1.79%
power (estimate)                   135.5 mW
utilization                        53.1%
=================================  ====================

The own checks on this layout pass: all 36 chains flush, the four-state run
knows every control output after 253 core cycles, the 151 paths between
the domains in shift end on deselected D inputs, and the floorplan, pin,
layer and cell-list checks pass.
