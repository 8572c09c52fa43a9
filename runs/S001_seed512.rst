.. ===========================================================================
.. S001_seed512.rst : the top bench's conflict run on seed 512 at gate level
.. ===========================================================================

=============================================
S001 Conflict Run on Seed 512 at Gate Level
=============================================

1. Case
=======

Under the kit's Verilog cell models, the top bench's conflict run on seed
512 once saw a completion with the acknowledge-required bit at 0 while a
wait on its entry was recorded. It passed under the sign-off command's cell
models. The netlists run here are the routed top of run R013 (commit
176a310) with the routed slices of run R007, whose RTL is that of commit
176a310, and the synthesized top and slice of this run's commit.

2. Runs
=======

The top bench does not build in Icarus 13.0. The reference model's unpacked
structs and the bench's nested ``foreach`` loops are refused::

    model/ha_ref_pkg.sv:17: sorry: Unpacked structs not supported.
    tb/ha_top_tb.sv:461: error: Errors in foreach loop variables list.

The RTL runs therefore used Verilator 5.046, as the bench group does, and
the netlists were run in Icarus on the RTL run's recorded stimulus. Each
slice netlist was driven with its own slice's inputs cycle by cycle, and
the routed top with its eight slices was driven with every input of the top
at its recorded time, clocks included. The outputs were compared with the
RTL run's at every cycle, data only while its valid is 1. The kit's models
were read where the platform installs them. The kit ships RVT models only,
so its LVT and SLVT cells were simulated from the same models under their
own names. The register file used its model in ``rtl/models``.

The runs are listed in the following table. A cycle is a ``clk_core``
period. The run lasts 7,470 cycles with the bench as it was and 7,314 with
the bench fixed (section 5).

==========================================  ========  ==================================
Run                                         Models    Result
==========================================  ========  ==================================
RTL of 176a310 and current, both benches    Liberty   BENCH PASS
Each routed slice (R007), Icarus            kit       equal to the RTL, 8 of 8
Routed top with its slices (R013), Icarus   kit       168 edges differ, all ``reg_ack``
The same                                    Liberty   the same 168 edges
The same, bench fixed                       kit       0 of 7,314 edges differ
Each synthesized slice, bench fixed         kit       equal to the RTL, 8 of 8
Synthesized top and slices, bench fixed     kit       0 of 7,314 edges differ
==========================================  ========  ==================================

The RTL instantiates a few kit cells (clock multiplexers, clock gates and
reset synchronizers), which took the Liberty models. The synthesized
netlists were built with ``make slice-synth`` and ``make top-synth``. A
slice equal to the RTL matched every output after the first cycle, in which
its reset had not yet acted.

The failure was not reproduced. No output of any slice and no completion or
memory command of the top departed from the RTL, so no slice and no entry
diverged, and no flop could be traced back from an acknowledge-required
bit.

3. Diverging Signal
===================

The first signal that differed was ``reg_ack`` at 78.75 ns, on the first
register access of the run. In the RTL run ``reg_ack`` rose at 68.3 ns and
fell at 78.3 ns, on the ``clk_reg`` edge at which the bench released
``reg_req``. In the netlist it fell one ``clk_reg`` period later, at 88.3
ns, and so on for each of the 21 accesses (8 core cycles each)::

    edge 62 at 78750 ps: ... ack 1 48410118/0 48410118
    TOP REPLAY: 7470 falling edges, 168 mismatching

The Liberty models gave the same 168 edges, so the cell models are not the
cause. The bench drove ``reg_req`` from a task that resumed on the rising
edge of ``clk_reg``. Verilator ran the register domain's flops, which sit
behind the clock multiplexer, after that assignment and let them take the
new value on the same edge, as the RTL run's dump shows (times in ps)::

    dut.reg_req               [(78300, '0'), (98300, '1')]
    u_reg_cdc.ack_held        [(68300, '1'), (78300, '0')]

An event-driven run of the netlist takes it one edge later, as the hardware
would. This is a race of the bench against the design, not a fault of the
netlist, and in a closed-loop run it moves every later access by one
``clk_reg`` period.

4. Kit Cell Models
==================

The kit's flop models are user-defined primitives (``altos_dff``) with no
delay. Their outputs change in the same time step as their clock, so a flop
whose clock passes through more zero-delay stages than its data takes the
new value. The Liberty models that the project's own simulations build
assign on the clock edge and cannot race. The case
``tests/cases/kit_flop_race.v`` shows it with nine cells: an ungated flop
drives a flop behind ``ICGx1`` and four ``BUFx2``.
``make case-kit-flop-race`` runs it on both model sets::

    Liberty models: KIT FLOP RACE PASS
    kit models:     KIT FLOP RACE FAIL: 12 of 16 cycles

Icarus needed a branch of four buffers behind the gate to race, and did not
race on the netlists above. Verilator raced with a single clock buffer and
no gate. The original failure was seen before either bench had run on a
netlist, with a simulator and netlist that were not recorded. With the
bench fixed, the RTL takes each request as the netlist does and seed 512
still passes, so the bench race alone does not give the symptom. The
symptom needs a slice whose state departed from the RTL, and the model race
remains its likely cause. The kit's models are unfit for zero-delay runs,
and the case stays listed.

5. Changes
==========

The bench now samples ``reg_ack`` on the falling edge of ``clk_reg`` and
drives the register port 1 ns after it, away from both edges. With it the
RTL and the netlist take each request on the same edge. Seed 512 replaces
seed 3 in the conflict run of ``designs/ha_top.json``, because a thirteenth
run fails the design check::

    fail bench/runs: 13 runs (at most 12)

The results before and after are given in the following table.

=====================================  ==============  ==============
Item                                   Before          After
=====================================  ==============  ==============
Conflict run in the run list           seed 3          seed 512
``reg_ack`` edges differing, R013      168 of 7,470    0 of 7,314
Bench group of the top (12 runs)       pass            pass
``bench_cycles`` (workload run)        1,513           1,493
=====================================  ==============  ==============

6. Not Run
==========

The closed-loop bench was not run on the netlists with the kit's models,
so the original failure was neither reproduced nor ruled out there.
Verilator took 55 minutes to convert the routed top and its slices, and its
compiler went through 34 of 1,513 files in 12 minutes, so the build was
stopped. The replays run the netlists open-loop on the RTL's stimulus,
which is exact only up to the first difference. The sign-off gate-level
runs were not repeated after the bench change. With the bench fixed, the
top's RTL coverage passed (3 of 3 items, nothing left uncovered), and the
mutant draw was stopped unfinished after 10 of its 50 mutants, 8 of them
caught.
