.. ===========================================================================
.. R036_top_release_cut_off.rst : the top's release run, cut off
.. ===========================================================================

=================================
R036 Top Release Run, Cut Off
=================================

1. Run
======

``signoff run signoff/ha_top.toml -j 12 --release`` started on the routed
top of run R034 (commit 34fd81d), with the slice's release run R035 in
place for the levels check. The release mode allows no pending row of the
command's groups, and none was listed then.

2. Result
=========

Eighteen minutes in, these groups had passed: lock, size, structure,
design, placement, equiv, electrical, parasitics, slack, corners, grid,
constrained, exceptions, sdc, macros and crossings. DRC had started on its
314 windows, and bench, coverage, gate-level simulation, mutants, routing,
power, IR drop and LVS were running. The machine was shut down about half
an hour later, and every run on it ended with it. No verdict was written,
and the build folder was lost with it.

3. What follows
===============

Both levels are rebuilt from a clean build folder at the commit of this
record's landing, and the release runs are made again on them. The top's
DRC has still not finished on any layout at the freeze outline, so it is
listed as ``ha_top:drc``.
