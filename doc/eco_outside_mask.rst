.. ===========================================================================
.. eco_outside_mask.rst : functional ECO of release 1.1
.. ===========================================================================

======================================
Baroghil-HA ECO 1: Outside-Mask Record
======================================

Release 1.1 is the top of release 1.0 with one functional ECO. A request
from a node outside ``PARTICIPANTS`` sets ``ERROR.OUTSIDE_MASK``, and ``ID``
bits 15:8 read 2 (Baroghil-HA Interface, section 6.1). The slices, every
message and its timing at the pins, credits, throughput, latency, the other
registers and both resets are unchanged. The release 1.0 sources, constraints
and scripts stay as they are, so that ``make signoff`` still builds release
1.0's databases, and the ECO is made on the routed top that it builds.

1. Change in the RTL
====================

The RTL, bench and reference model changes are one patch
(``eco/outside_mask.patch``), which make applies to a copy of the release
sources. The RTL part is the following.

==============  =============================================================
Module          Change
==============  =============================================================
``ha_pkg``      ``REG_VERSION`` 2
``ha_steer``    the request pin register's valid and bits 6:0 leave the unit
``ha_regs``     new flag register ``outside_mask``, read as ``ERROR`` bit 3
                and cleared by a write of 1 to it
``ha_top``      the new connection from ``u_steer`` to ``u_regs``
==============  =============================================================

The flag's next state is the following, with ``request_*`` the request pin
register and ``clear`` a write of ``ERROR`` with bit 3 set.

.. code-block:: systemverilog

   set          = request_valid && request_type != 2'd3
                  && !participants[request_node];
   outside_mask <= !rst_n ? 1'b0 : set || (outside_mask && !clear);

The copy is synthesized with the release's settings. That netlist is the
reference of the ECO. Compared with release 1.0's netlist, one register is
new and three change their next state, as listed below.

===================================  =======================================
Register                             Next state
===================================  =======================================
``u_regs.outside_mask``              new, as above
``u_reg_cdc.core_rdata[3]``          the access's read data gains
                                     ``hit_error && outside_mask``
``u_reg_cdc.core_rdata[8]``          1 no longer for ``ID``
``u_reg_cdc.core_rdata[9]``          1 for ``ID``
===================================  =======================================

2. Netlist Edit
===============

The ECO stage (``flow/ha_top/eco_outside_mask.tcl``) enters the edit into the
released routed database. It finds every existing cell and net by query, by
the register names that synthesis keeps (for example
``u_regs.participants[5]``). The flag takes the name that the reference
netlist gives the new register, and every other new cell and net has the
prefix ``eco1_``. The stage first checks that the reference holds exactly
one register that the layout lacks, the flag, and lacks none. Every flop of
the top gives only ``QN``, so each leaf is taken inverted. The new logic
is the following.

==========================  ==================================================  =====
Group                       Function                                            Cells
==========================  ==================================================  =====
request                     a sender ``BUFx4`` beside each of the 8 request     56
                            pin registers (valid, type, node), 4 repeaters
                            each in the channel, a receiver in the south
                            band, node inverters, the type and valid
                            qualification and ``set``
node select                 a tree of 31 ``AO22`` cells over the mask flops,    31
                            selected by the request's node, giving the
                            complement of the node's mask bit
access decode               ``hit_id`` and ``hit_error`` from                   12
                            ``u_reg_cdc.access_addr[15:2]``, the core's
                            ``access_valid`` from the request synchronizer,
                            ``request_armed`` and ``core_acknowledge``, and
                            ``clear`` with ``access_write`` and
                            ``access_wdata[3]``
flag                        ``outside_mask``, an ``SDFHx1`` whose ``D`` is      3
                            ``rst_core_sync_n && (set || (q && !clear))``
read data                   the decodes with ``access_valid``, and a gate in    7
                            front of ``D`` of ``core_rdata[3]``, ``[8]`` and
                            ``[9]``
total                                                                           109
==========================  ==================================================  =====

The read data register loads the access's read data when ``access_valid`` is
1 and holds otherwise, it has no reset, and the address decodes are
exclusive, so the three ``D`` inputs become the following, with ``D`` the
existing net. The stage refuses a read data register of any other kind.

=====================  =======================================================
Input                  New function
=====================  =======================================================
``core_rdata[3].D``    ``D || (access_valid && hit_error && outside_mask)``
``core_rdata[8].D``    ``D && !(access_valid && hit_id)``
``core_rdata[9].D``    ``D || (access_valid && hit_id)``
=====================  =======================================================

Each leaf is connected to the copy of its signal, the source net or a net
behind non-inverting buffers of it, whose driver lies nearest the new logic.
A buffer that feeds only scan inputs belongs to a chain and is never taken.
The reset leaf is the tree of ``rst_core_sync_n``. The sign-off check
``equiv`` then proves the edited netlist against the reference netlist,
register by register.

3. Placement and Timing
=======================

The senders are placed beside their registers in the north band. Each
request wire then runs down the vertical channel east of the second column,
with a repeater at the channel's mouth in the north band, one beside each
row of slices and one between the rows, because no cell can stand on a
slice, and a first build that left the wire to the repair stage kept two
pins at 399 ps against the 320 ps limit (run R040). The
other new cells in free sites of the south band beside the registers that
they read: the receivers and the node select at the mask registers (about
(268, 29) um in the released layout), the address decode at the register
port's address registers, ``access_valid`` at the request synchronizer, the
read data gates at the read data registers, and the flag with its clear
beside ``u_regs.bad_address``. Fill
is removed first and put back after routing. The placer legalizes with
every start cell locked, so only new cells move, and no slice or start cell
moves. The path from the request pin register through the node select to
the flag crosses the array in one cycle with about 315 ps to spare
(Baroghil-HA Specification, section 11.6).

4. Scan
=======

The flag joins a core-domain chain of the top behind the register-block
flop nearest to it whose chain link leads straight, or through buffers that
drive nothing else, to the next flop's scan input. It takes that flop's
clock leaf and scan enable net, and passes the chain on to its successor.
The stage traces the leaf back to ``clk_core_root`` and refuses any cell on
the way but a buffer or an inverter, so the flag sees every core edge. The
chain grows by one flop and its inversion changes, because every ``SDFHx1``
inverts.

5. Routing and Repair
=====================

Global routing runs incrementally. Every net whose pins changed loses its
wire and is routed again by the detailed router to no violation, with
antenna repair, and fill is restored. Release 1.0 holds no spare cells, so
the edit uses base layers. The existing repair stage of the top
(``flow/common/eco.tcl``) then runs unchanged on the edited database, on its
own extraction. The start cells stay locked through it, so that its
legalization moves only new and resized cells, and their status is
restored at the end.

6. Sign-off
===========

``signoff/ha_top_eco1.toml`` includes the top's limits and feed points,
names the patched copy's RTL and bench (``designs/ha_top_eco1.json``), the
reference netlist as ``files.synth``, and the edited layout. Its
``[frozen]`` table compares the layout with the released one and keeps the
pins, the pin order, the outline and the placement of every start cell. Its
goals bound the figures ``cells_added``, ``cells_removed``,
``cells_resized``, ``cells_moved`` and ``nets_rerouted``, each derived in
the run record of the ECO from the counts of section 2. Start cells stay
locked through the repair stage as well, so ``cells_moved`` and
``cells_removed`` are bounded at 0.

7. Verification
===============

The patched top bench and reference model know revision 2: ``ID`` reads 2,
every read of ``ERROR`` is checked with bit 3, and a core reset clears the
bit. The bench cannot see the core cycle in which an access is taken, so the
model leaves the bit open for an access whose bounds contain the set edge,
and the next read settles it. The cases below run at the top's pins, inside
existing runs, because sign-off takes at most twelve runs.

=======================  ===============  ========================================
Case                     Run              Check
=======================  ===============  ========================================
``outside_reader``       writeback        review case R1 in every slice with node
                                          9 outside the mask 0x7: node 0 forwards
                                          the line whole, node 9 owns it and the
                                          bit is set, node 1's ``RD_OWN`` then
                                          reads stale memory, as Interface 5.5
                                          says, and node 9's writebacks set the
                                          bit again
``outside_reserved``     errors           a reserved type from an outside node in
                                          every slice records ``BAD_TYPE`` and
                                          leaves the bit 0, and a bad index from
                                          one sets it
``outside_walk``         errors           a walking zero over all 32 nodes, one
                                          core reset per position, with the type
                                          rotating over ``RD_SHARED``, ``RD_OWN``
                                          and ``WB``: in-mask neighbours leave the
                                          bit 0, the node sets it
``outside_every``        errors           16 participants, each to every slice
                                          with all three types: the bit stays 0
``outside_clear``        regs             reads and writes of bits 2:0 leave the
                                          bit set, a write of bit 3 clears it; an
                                          outside request swept one core cycle at
                                          a time across the clearing write and
                                          five reads around the set edge show
                                          that a set at the clearing edge leaves
                                          the bit set
``outside_core_reset``   core_reset       the bit set in mid-traffic, a core
                                          reset during an ``ERROR`` read, the
                                          first access after it reads 0, and the
                                          bit is set again after ``ENABLE``
``outside_reg_reset``    reg_reset        three register resets in mid-traffic
                                          during ``ERROR`` reads leave the bit
                                          set, also for the first access after
                                          each
=======================  ===============  ========================================

The whole top regression runs on the patched RTL and, in sign-off's
gate-level runs, on the edited netlist, with coverage and mutants at their
bars. None of the drawn mutants lands in the new logic, so six faults were
also put into copies of the patched RTL by hand. Five are caught: a clear
that wins over a set at the same edge, the type compare changed to leave out
``WB``, the flag's reset removed, node bit 4 tied to 0, and the clear taken
from write data bit 2. A flag set one edge late is not caught, because the
pins do not show the core cycle of an access, so the set edge is checked only
against the accesses around it.

``make eco`` builds the ECO'd top from the released databases and runs its
sign-off and the project's own checks on it: the scan flush of all 36 chains
with the new length, the four-state run, flat timing at slow and fast in
both modes, shift-mode paths between the domains, pins, layers, cell list
and SLVT share. ``make signoff`` runs it as its last step, so one run gives
both releases' verdicts.
