.. ===========================================================================
.. R040_eco_outside_mask_first.rst : first build of the outside-mask ECO
.. ===========================================================================

=========================================
R040 First Build of the Outside-Mask ECO
=========================================

1. Run
======

``make eco-edit`` (6 threads) entered the outside-mask record into the
released top of runs R038 and R039 (commit c3f48b6), with the reference
netlist synthesized from the patched copy, and ``make eco-repair`` (10
threads) ran the top's repair stage on the result. The database was
finished as ``make eco-final`` does, in a scratch folder, and read by the
ECO's sign-off configuration at 8 threads. The start cells were locked
through both stages, and the release has no spare cells, so the change uses
base layers.

2. Two faults of the first edit
===============================

The first attempt named each new cell's output net after the cell, and the
sign-off netlist reader stopped on it (``Cannot add cell eco1_access_valid
because a signal with the same name was already created``). The nets now
carry a ``_y`` suffix. The synthesized reference renamed the request pin's
valid register after the new port that carried it (``u_steer.request_valid``
in place of ``u_steer.req_pin_valid``), which the edit's name check refused.
The register is now the port itself, so that it keeps its name.

3. Result
=========

The edit added 77 cells (8 senders, 8 receivers, the node select, the
decodes, the flag and the read data gates), touched 143 nets, and routed
them from 1,767 violations to 0 in five passes (36 min). The flag joined the
chain behind ``u_regs.bad_address``, whose chain then held 1,589 flops.

The repair stage's own timer read the edited top as follows.

=======================  ==================  ==================  ==================
Item (ECO's timer)       Release (R039)      Edited              After repair
=======================  ==================  ==================  ==================
setup, SS                +11.5 ps            +3.8 ps             +9.6 ps
hold, SS and FF          +30.8, +4.2 ps      +24.1, +10.7 ps     +29.0, +5.0 ps
slew over 320 ps         none                7 receiver inputs   2 pins (399 ps)
=======================  ==================  ==================  ==================

The setup path of the release (``u_merge_mem.merged_data[17]``) kept every
cell and wire of its data path. It lost 7.7 ps in its launch clock, because
the router moved the clock trunk ``clknet_1_0_0_clk_core_root_regs`` while it
routed the new nets, from 8.0 to 11.3 fF. A first repair with the release's
setup margin of 10 ps upsized a locked start cell on that path, and its
legalization then stopped on the overlap (DPL-0033). The ECO's repair now
works to zero slack, as for hold, so that it mends only what the edit
breaks.

Repair inserted 15 buffers on 9 of the long request wires, whose receiver
inputs read up to 720 ps. After their route two of those buffers still read
399 ps at SS, because the stage judges its buffers by their estimated wires.

4. Sign-off of this build
=========================

``signoff run`` on this build passed every check it finished, but for
``electrical`` (slew 398.9 ps at ``wire11870/A`` and ``wire11866/A`` against
320 ps). Among those that passed are ``frozen`` (pins, pin order, outline and
the placement of every start cell), ``equiv`` and ``rtl`` against the patched
RTL, ``bench``, ``coverage``, ``gatesim`` (24 of 24), ``mutants``, ``slack``,
``crossings``, ``lvs``, ``ir`` and ``routing``. The own checks passed on the
same database: the scan flush of all 36 chains, the four-state run (253 core
cycles), the 152 paths between the domains in shift, pins, layers and the
cell list.

The netlist also showed that the edit had taken 6 address leaves from the
hold buffers of the scan chain, which drive only scan inputs. They carry the
same value, but tie the function to the chain's buffers. The edit now passes
such buffers by.

5. Fix
======

The next build places 4 repeaters in the channel on each of the 8 request
wires, takes no leaf from a scan buffer, and puts the decodes beside the
registers that they read (run R041).
