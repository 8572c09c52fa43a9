.. ===========================================================================
.. R012_top_early_and_function.rst : the top's sign-off groups that could run
.. ===========================================================================

=========================================
R012 Top Early and Function Sign-off
=========================================

1. Runs
=======

The top's whole sign-off run needs its routed database, which this session
did not reach (run R011). The groups that need less ran on their own:

- ``signoff run signoff/ha_top.toml --early`` on the global-routed top of run
  R011, every mode and corner with ideal clocks,
- the function groups (lock, design, bench, mutants) in a dry run of CI on a
  clean clone at commit 67d8cd7, and bench and coverage in a run of their
  own at commit 68afe2c, which was stopped before its mutants.

2. Results
==========

::

    PASS  exceptions   3 of 3 items passed, 206 s
    PASS  constrained  19 of 19 items passed, 207 s
    PASS  sdc          22 of 22 items passed, 208 s
    figures: timed_endpoints=21724 exceptions=16 excepted_endpoints=326 max_delays_ns=1.25
    SIGNOFF PARTIAL ha_top (not signed off): 5 passed

The following table gives the function figures.

==============================  ==========================================
Figure                          Result
==============================  ==========================================
Bench                           12 runs pass (17 of 17 items)
Workload                        1000 req, 2000 rsp, 1000 out per kcycle
Latency                         10 cycles
Coverage, lines and branches    100%, 100%
Mutants                         27 of 30 (90%), 19 of 20 in control (95%)
==============================  ==========================================

The three survivors are a test-mode input of the core reset synchronizer,
which the functional bench never raises, a writeback-class bit of the issue
order, whose effect only reorders different lines (the order is free between
lines), and a bit of the home-forward target test that the rule against
serving a read before its request hides.

3. Not checked
==============

Slack, clocks, electrical limits, power, IR drop, the power grid, routing,
DRC, LVS, equivalence, crossings and the gate-level runs of the top.
