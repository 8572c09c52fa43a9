.. ===========================================================================
.. R001_slice_first_synthesis.rst : first full-size slice synthesis
.. ===========================================================================

=====================================
R001 Slice First Synthesis
=====================================

1. Run
======

The first synthesis of ``ha_slice`` ran the slice flow to ``1_synth`` at the
slow corner with the approved cell list, ``ENTRIES`` at the planned 32, on the
RTL of commit dcba977.

2. Result
=========

The netlist held far more cells than the plan's 22,000, because the slice's
entry tables (same-line, chain-order, age and wait matrices, and the pick)
grow with the square of ``ENTRIES``. The following table compares the two
synthesis runs that fixed the parameter.

==========  =========  ========  =======  ============  ==========
ENTRIES     Cells      Flops     ICGx1    Area (um2)    Run
==========  =========  ========  =======  ============  ==========
32          35,742     5,236     36       5,063         R001
24          23,916     3,568     28       3,540         R002
==========  =========  ========  =======  ============  ==========

The synthesis report gave these lines at 32 entries::

    35742 5.06E+03 cells
     5236 1.53E+03   DFFHQNx1_ASAP7_75t_L

3. Decision
===========

``ENTRIES`` was set to 24, the nearest value within the accepted 24 to 48 to
the planned 22,000 cells. Capacity follows this figure, and throughput does
not. The SLVT share was 24% of instances at 32 entries and 26.9% at 24,
within the limit of 32%.

4. Not checked
==============

No placement or timing was run on the 32-entry netlist in this record.
