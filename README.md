# Baroghil-HA

Baroghil-HA is the conflict tracker of a source-snoop home agent. It takes
requests, writebacks, snoop responses and conflict acknowledgements from the
mesh stop, orders the requests to each line into a chain, and answers with
completions, forwards and memory commands. Eight identical slices (`ha_slice`,
each with two 64x64 1R1W register files) each home one eighth of the lines,
under a top (`ha_top`) that steers the inbound channels to them and merges
their output. The design is SystemVerilog, implemented on ASAP7 at 800 MHz
with a restricted cell list, with OpenROAD-flow-scripts and the project's own
Tcl hooks.

![ha_top routed](doc/images/ha_top.png)

*The routed top of run R034 at its freeze outline (552.96 x 276.48 um): the
eight slices in two rows of four, the north band with the steering and
merge logic beside the mesh-stop pins, and the register block in the south
band. The routed slice of run R022 is in `doc/images/ha_slice.png`.*

**Status: the slice is signed off, the top is not.** The slice at its
freeze outline gives SIGNOFF PASS in a release run, which allows nothing
open (run R035, layout of run R022). The top at its freeze outline, built
on that slice at commit 34fd81d (run R034), meets every check that its
sign-off run read: setup and hold at every corner in both modes, slew,
capacitance, clock slew, port-register skew, IR drop, and the project's
own checks, flat timing among them. Its DRC has not finished in any run,
and the release run that would have read it, with the gate-level runs and
mutants on that layout (run R036), was cut off when the machine was shut
down. Every open item, with its figure and cause, is in `signoff/pending`.

## Targets and results

The table gives each target of the specification against the latest
measurement, with the run (see `runs/`) and the commit of the layout behind
it. Sign-off figures are the `signoff` command's, on extracted wires at every
corner. The slice of runs R022 and R035 is the layout of commit c3b0dd7 at
121.608 x 76.14 um. The top of run R034 is the layout of commit 34fd81d at
552.96 x 276.48 um with eight copies of that slice.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock setup, func | slack >= 0 at SS with 5% OCV | slice SS +26.1 ps, TT +140.9 ps, FF +175.5 ps; top SS +13.9 ps, TT +312.9 ps, FF +473.7 ps | R035, R034 | c3b0dd7, 34fd81d |
| Shift clock setup, 100 MHz | slack >= 0 | slice +8,776.1 ps at SS; top +1,190.7 ps | R035, R034 | c3b0dd7, 34fd81d |
| Hold, func | slack >= 0 at SS and FF | slice SS +32.2 ps, TT +19.6 ps, FF +10.1 ps; top SS +20.3 ps, TT +11.2 ps, FF +4.2 ps | R035, R034 | c3b0dd7, 34fd81d |
| Hold, shift | slack >= 0 at SS and FF | slice as in func; top SS +16.9 ps, TT +7.6 ps, FF +0.7 ps; the 151 paths between the top's domains, cut for hold in shift, each end on a D input that `scan_en` deselects (own check) | R035, R034 | c3b0dd7, 34fd81d |
| Flat timing across the hierarchy | slack >= 0 | func slow +13.9 / +20.3 ps, func fast +361.2 / +2.6 ps, shift slow +1,190.7 / +16.9 ps, shift fast +1,220.8 / +0.7 ps (setup / hold, own script) | R034 | 34fd81d |
| Throughput (workload run) | 1000 req, 2000 rsp, 1000 out per kcycle | 1000, 2000, 1000 (top bench) | R034 | 34fd81d |
| Latency, last response to completion | at most 11 cycles | 10 | R034 | 34fd81d |
| Cells per slice | planned 25,300; the specification's limit gives 44,000 | 25,255 synthesized, 27,061 routed without fill and taps | R022 | c3b0dd7 |
| Cells of the top's own | planned 24,700; the specification's limit gives 24,000 | 24,336 synthesized (at most 36,000 by the sign-off size check) | R034 | 34fd81d |
| Tracker entries per slice | 24 to 48 | 24 | R001, R002 | 8dd8e4f |
| Slice utilization | 48% | 47.2% routed (own check) | R022 | c3b0dd7 |
| Outlines at RTL freeze | slice 121.608 x 76.14 um, top 552.96 x 276.48 um | both levels built and routed at their outlines (sign-off size and goals checks) | R035, R034 | c3b0dd7, 34fd81d |
| Channels between slices | at most 12 um | 11.448 um between columns and 10.26 um between rows (own check) | R034 | 34fd81d |
| SLVT share per level | at most 32% | slice 15.9%, top 11.0% of routed instances (hand-off cell reports) | B010 | c3b0dd7, 34fd81d |
| Cell list at every stage | no instance outside it | pass at every saved stage and in both hand-off cell reports (top 292,324 instances, 177 masters) | R034, B010 | c3b0dd7, 34fd81d |
| North-edge pin order | the stop's order | pass, 306 pins (own check) | R034 | 34fd81d |
| Layers | slice M1 to M6, top M1 to M7 | pass at both levels (own check and sign-off routing check) | R035, R034 | c3b0dd7, 34fd81d |
| Static IR drop | 0.5% slice, 2.5% top | slice VDD 0.28%, VSS 0.27%; top VDD 1.74%, VSS 1.79%, with the bump feed points | R035, R034 | c3b0dd7, 34fd81d |
| Power | | slice 15.43 mW in the workload run; top 135.5 mW in the same run with each slice at 15.43 mW (estimates: the register files have a typical view only) | R035, R034 | c3b0dd7, 34fd81d |
| Clock skew at port registers | within 5% of the period | slice 6.1 ps; top 39.2 ps at SS against 62.5 ps | R035, R034 | c3b0dd7, 34fd81d |
| Clock slew | 60 ps at TT | slice pass; top 34.6 ps | R035, R034 | c3b0dd7, 34fd81d |
| Slew, capacitance | kit limits with the sign-off margins | slice pass (worst 270.5 ps, 19.3 fF); top pass (worst 264.5 ps, 19.0 fF), every port buffered | R035, R034 | c3b0dd7, 34fd81d |
| Router violations and overflow | none | slice 0 and 0; top 0 after 7 passes (1 h 10 min on 13 threads) and 0 | R022, R034 | c3b0dd7, 34fd81d |
| DRC, LVS | no class beyond a stock block's | slice pass (LVS traced, no kit deck); top not finished (runs R032 and R036 ended before the DRC group did), top LVS pass on the layout of R031 | R035, R032 | c3b0dd7, ef1252d |
| Coverage of the RTL | 90% of lines and branches | slice 100% and 99.1%; top 100% and 100% | R035, R032 | c3b0dd7, 5db7681 |
| Mutants | 26 of 30, 14 of 20 in control | slice 29 and 20; top 27 and 19 (before the four directed cases that kill survivors 5, 6, 25 and 108) | R035, R032 | c3b0dd7, 5db7681 |
| Scan chains | 4 per slice and 4 in the top, 36 ports | all 36 chains flush on the routed top (slice chains 892 and 893 flops, top core chains 1,588 and 1,589, register chain 84); own check | R034 | 34fd81d |
| Control outputs after reset | never unknown | routed slice and routed top pass (own four-state run, 253 core cycles at the top) | R022, R034 | c3b0dd7, 34fd81d |

## What is closed and what is open

Closed: the specification, interface and design review (rows DR-1 to DR-22
and the review cases R1 to R5, each run at the top's pins), the protocol
models (run M003), the full-size RTL of both levels, frozen with its
outlines, both testbenches with coverage and mutants above their bars, the
cell list, the constraints of both modes with the shift exceptions and their
own proof, the slice from synthesis to a signed-off GDS (release run R035),
the top routed at its freeze outline on the signed slice with every timing,
electrical, clock and IR-drop check of its sign-off met (run R034), the
hand-off views of both levels (run B010), and the project's own checks
(floorplan, pins, layers, cell list, SLVT share, scan flush, four-state reset
run, flat timing, shift domains) with self-tests that fail on bad inputs.

Open, each with its figure in `signoff/pending`:

- The top's DRC has not finished in any run, and its release run (R036),
  which would also have run its gate-level simulations and mutants on the
  layout of R034, was cut off.
- The slices' chain outputs run unbuffered from the slices' north pins to
  the south edge (a 1,280 ps edge at `scan_out[2]` at FF in the flat run).
  Timing passes, but the ports carry no transition limit.
- The ECO stage repairs on its own extraction, but its route stopped on
  DRT-1231 (run R027). Neither level needs it.
- The top bench's seed 512 under the kit's cell models is not reproduced
  (run S001). CI took 33.2 min at the last landing against the 20 min aim.

The flow's own IR-drop report does not run on the top, because the flow
knows no feed points there and stops on PSM-0021 (run R013). The sign-off
command's `ir` check, with the bump feed points of `signoff/ha_top.bumps.toml`,
is the top's IR-drop analysis.

## Building and testing

The test command is `make ci`, which `.ci/run` calls once the Debian
packages that the build uses are installed. It runs the functional sign-off
groups of both levels (lock, design, bench, coverage and mutants), the slice
flow through placement with its flow guard, `signoff run --early` on the
placed slice and the synthesized top, and the project's own checks with their
self-tests (floorplan and cell list, the placed slice's chains flushed, the
four-state reset run on both synthesized netlists). Steps that do not depend
on each other run side by side within `NUM_CORES` threads (`.ci/run` gives
every core of the machine; `make` alone takes 8), and
each step starts once the steps whose results it reads have passed. The
summary gives each step's result, threads, start and wall time, and its last
line counts the passed and failed steps. Other targets:

| Target | What it does |
|---|---|
| `make slice-final` | slice flow from synthesis to GDS, in `build/ha_slice/` |
| `make top-final` | top flow to GDS against views of the routed slice, ECO included, in `build/ha_top/` |
| `make signoff` | both levels to GDS, the sign-off command at both levels, flat timing and every own check on the final databases (hours) |
| `make check-flat` | flat timing of the top with all eight slices, from both levels' sign-off netlists and extractions |
| `make check-scan-shift`, `make check-four-state` | scan flush of every chain, four-state reset run |
| `make check-slice`, `make check-top`, `make check-final` | own floorplan, pin, layer, cell-list and SLVT checks |
| `make check-selftest`, `make check-sim-selftest`, `make check-flat-selftest`, `make check-shift-domains-selftest` | each own check fails on its bad inputs in `tests/cases/` |
| `make top-eco` | ECO stage on the routed top: repair on its own extraction, a buffer halfway along any net that extraction still reads over the slew limit, and a route of the touched nets (run R039). `make top-final` runs it and takes its database |
| `make slice-eco` | the same stage on the routed slice. `make slice-final` takes its database when there is one (its route stopped on DRT-1231 in run R027, and the slice meets timing without it) |
| `make top-bumps` | writes the top's IR-drop feed points, `signoff/ha_top.bumps.toml` |
| `make slice-rc` | fits the slice's layer RC (`flow/ha_slice/layer_rc.tcl`) to its routed layout and sign-off extraction |
| `make check-shift-domains` | shows that every path between the top's two domains in shift ends on a D input that `scan_en` deselects |
| `make model` | both Murphi models with rumur (outside CI, about 7 minutes on 2 threads) |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, SDC and cell-list report of both levels from the signed layouts and extractions, in `build/handoff/`, each view loaded by the tool that uses it |
| `make handoff-selftest` | the cell report fails on a withdrawn flop and a missing layout, the load check on a model without a pin (`tests/cases/`) |
| `make pictures` | small layout pictures of both final databases |

Each flow stage reruns only when the content of its inputs changes. `build/`
may be a link to a cache folder.

## Tools

The project needs these tools on the machine:

- `signoff`, the sign-off command; only SIGNOFF PASS from it is a sign-off,
- OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, OpenROAD,
  OpenSTA (`sta`) and Yosys with `read_slang`,
- Verilator and Icarus Verilog,
- KLayout and Tcl with tcllib,
- rumur (Debian package), for `make model` only.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL, one module per file; `rtl/models/` holds the register file's behavioural model |
| `tb/`, `model/` | testbenches, the slice reference model, the Murphi models |
| `designs/` | design files of both levels for `signoff` |
| `constraints/` | SDC of both levels, modes func and shift |
| `flow/` | flow settings and Tcl hooks, `common/` shared by both levels |
| `scripts/` | own checks, CI steps, layout pictures |
| `signoff/` | sign-off configurations and the open items (`pending`); the `*.limits.toml` files are the specification's limits, unchanged |
| `doc/` | specification, interface, design review, models, integration notes |
| `runs/` | run table, sign-off figures and run records |
| `tests/cases/` | bad inputs for the own checks |
