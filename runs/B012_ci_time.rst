.. ===========================================================================
.. B012_ci_time.rst : where the CI's time goes, and the cut
.. ===========================================================================

===========================
B012 CI Time and Its Cut
===========================

1. Run
======

The landing of release 1.0 passed CI in 925 s on every core of the CI
machine, against the 20 minute aim, where earlier landings took 33.2 min. The
CI keeps no log of a passing landing, so the steps were timed here with
``signoff run signoff/ha_top.toml --only bench``, ``--only coverage,mutants``
and ``--only lock,design,bench,coverage,mutants``, each at 3 or 4 threads
with an output folder of its own, and the slice steps through
``scripts/ci/steps.sh`` at 4 threads. The figures at 15 threads are computed
from these times with the start rule of ``steps.sh``. ``.ci/run`` itself was
not run here.

2. Cause
========

The top's function run is the critical path, and most of it was not
simulation. The bench's one ``initial`` block called all twelve runs, and
Verilator inlines every task into its process at each call (183 copies of the
register access, 79 of the quiet wait). The result was one C++ function of
14 MB, which gcc took 531 s to compile on one core. Sign-off builds the bench
three times in that run (bench, coverage, mutants), and each build waited on
that file, while the twelve runs themselves take 28.9 s of CPU.

3. Fix
======

Each run now starts from a process of its own, after the first block has
read the plusargs and refused an unknown test. No test, check, wait or
threshold changed. The slice's self-tests after placement start as soon as
placement ends, because they would otherwise end the CI once the top's run
is short.

The builds and the CI at 15 threads compare as follows.

===================================  =============  =============
Step                                 Before         After
===================================  =============  =============
bench build, Verilator and compile   26 + 531 s     19 + 79 s
coverage build                       18 + 493 s     16 + 87 s
mutant build                         77 + 422 s     74 + 112 s
mutant phase, 10 threads (computed)  about 150 s    about 158 s
top function run, 10 threads         755 to 865 s   445 to 470 s
(computed)
whole CI, 15 threads (computed)      755 to 865 s   554 s
===================================  =============  =============

The other steps keep their times: slice placement 380 s at 4 threads, the
slice's function run 109 s, top synthesis 28 s, the top's views 50 s, the
early runs 61 s and 65 s, the self-tests 143 s and 151 s, and the short own
checks under 50 s each.

4. Checks
=========

The bench checks exactly as much as before: coverage stays at 548 of 548
lines and 220 of 220 branches, and mutants at 30 of 30 and 20 of 20. All
twelve runs with tracing give the same output before and after, and all 50
drawn mutants in all twelve runs give the same verdict on both builds (600
pairs, 377 failing). Which run catches a mutant first can change, because
sign-off orders runs by their measured time.

5. Measured
===========

``.ci/run`` then ran on a clean clone of commit a3d42b4 on all 15 cores of
this machine, with nothing else running, and passed its 15 steps in 579 s.

================  =======  =======  =======
Step              Threads  Start    Wall
================  =======  =======  =======
slice-place       5        0 s      428 s
top-function      10       0 s      458 s
slice-function    5        458 s    101 s
slice-early       2        428 s    59 s
sim-selftest      1        428 s    150 s
check-selftest    1        435 s    144 s
top-synth         1        428 s    27 s
top-views         1        455 s    50 s
top-early         2        505 s    53 s
scan-shift        1        458 s    33 s
four-state        1        458 s    45 s
same-line         2        458 s    28 s
line-selftest     2        486 s    26 s
check-slice       1        428 s    7 s
lock              1        428 s    0 s
================  =======  =======  =======

The run now ends on two paths of nearly equal length: the slice's placement
and its self-test (578 s), and the top's function run and the slice's (559
s). The gate-level runs were not repeated for the bench change, which alters
no check.
