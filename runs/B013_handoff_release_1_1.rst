.. ===========================================================================
.. B013_handoff_release_1_1.rst : hand-off views of release 1.1's top
.. ===========================================================================

=======================================
B013 Hand-off Views of Release 1.1
=======================================

``make handoff-top-eco1`` wrote the views of release 1.1's top into
``build/handoff/ha_top_eco1/`` from the layout and the sign-off extraction of
run R041, under the design's own file names (``ha_top.*``), and
``make handoff-load`` then loaded them together with release 1.0's views of
run B011. ``make handoff`` runs both.

All 23 loads pass: the slice's abstract and models, each top's abstract and
models in both modes, and every netlist with each corner's extraction and
each mode's SDC. The load log now reports the worst setup over every path
group, where it printed the first group's path before (the register
crossing's maximum-delay group, +555.2 ps at ``u_reg_cdc.core_rdata[19]``).

================================  ==============================  ==============================
Load, netlist func slow           Release 1.0 top                 Release 1.1 top
================================  ==============================  ==============================
worst setup, hold                 +11.5 ps, +24.2 ps              +10.4 ps, +24.2 ps
================================  ==============================  ==============================

The cell report of release 1.1's top lists 292,650 instances of 176
masters, all on the approved list, with an SLVT share of 10.9%.
``make handoff-selftest`` passes after this change of the make file.
