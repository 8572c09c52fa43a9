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

*The routed top of run R045 at its freeze outline (552.96 x 276.48 um): the
eight slices in two rows of four, the north band with the steering and
merge logic beside the mesh-stop pins, and the register block in the south
band. The routed slice is in `doc/images/ha_slice.png`.*

**Status: release 1.1 signed off; release 1.2 in work.** Release 1.1
(commit 63eec5a) is signed off at both levels by one `make signoff` from a
clean checkout (run R045), and stays buildable from that commit. Release
1.2 keeps the function, the RTL, both testbenches, the constraints and
every limit, and removes most of the top's hold buffers at their cause: the
slices' clock pins are driven by a spine of the top's own, balanced against
the north band's registers, and the flow's hold margin follows the
measured gap between its estimate and extraction (runs R046 to R049). The
flow at the head of main builds that top. It is not yet signed off: the
ECO stage of the routed trial stopped with 117 router violations (run
R048), and no `make signoff` has run on the head of main. Releases 1.0 and
1.1 are described, with their figures, in `doc/release_notes.rst`.

## Targets and results

The table gives each target of the specification against the release
measurement, with the run (see `runs/`) and the commit behind it. Sign-off
figures are the `signoff` command's, on extracted wires at every corner.
The slice is the layout of run R037 (identical to R022 and R045, commit
c3b0dd7 for its inputs) at 121.608 x 76.14 um, and the top the layout of
run R045 at 552.96 x 276.48 um with eight copies of that slice, both of
release 1.1.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock setup, func | slack >= 0 at SS with 5% OCV | slice SS +26.1 ps, TT +140.9 ps, FF +175.5 ps; top SS +10.6 ps, TT +303.6 ps, FF +460.4 ps | R037, R045 | c3b0dd7, 63eec5a |
| Shift clock setup, 100 MHz | slack >= 0 | slice +8,776.1 ps at SS; top +1,195.4 ps | R037, R045 | c3b0dd7, 63eec5a |
| Hold, func | slack >= 0 at SS and FF | slice SS +32.2 ps, TT +19.6 ps, FF +10.1 ps; top SS +23.1 ps, TT +21.5 ps, FF +4.0 ps | R037, R045 | c3b0dd7, 63eec5a |
| Hold, shift | slack >= 0 at SS and FF | slice as in func; top SS +17.2 ps, TT +16.3 ps, FF +4.0 ps; the 151 paths between the top's domains, cut for hold in shift, each end on a D input that `scan_en` deselects (own check) | R037, R045 | c3b0dd7, 63eec5a |
| Flat timing across the hierarchy | slack >= 0 | func slow +10.6 / +23.1 ps, func fast +460.4 / +4.0 ps, shift slow +1,195.4 / +17.2 ps, shift fast +1,224.2 / +4.0 ps (setup / hold, own script) | R045 | 63eec5a |
| Throughput (workload run) | 1000 req, 2000 rsp, 1000 out per kcycle | 1000, 2000, 1000 (top bench, 17 runs) | R045 | 63eec5a |
| Latency, last response to completion | at most 11 cycles | 10 | R045 | 63eec5a |
| Cells per slice | planned 25,300; the specification's limit gives 44,000 | 25,255 synthesized, 27,061 routed without fill and taps | R037 | c3b0dd7 |
| Cells of the top's own | planned 24,700; the specification's limit gives 24,000 | 24,336 synthesized (at most 36,000 by the sign-off size check), 36,591 placed | R045 | 63eec5a |
| Tracker entries per slice | 24 to 48 | 24 | R001, R002 | 8dd8e4f |
| Slice utilization | 48% | 47.2% routed (own check) | R037 | c3b0dd7 |
| Outlines at RTL freeze | slice 121.608 x 76.14 um, top 552.96 x 276.48 um | both levels routed at their outlines (sign-off size and goals checks) | R037, R045 | c3b0dd7, 63eec5a |
| Channels between slices | at most 12 um | 11.448 um between columns and 10.26 um between rows (own check) | R045 | 63eec5a |
| SLVT share per level | at most 32% | slice 15.9%, top 11.0% of routed logic instances (own check) | R045 | 63eec5a |
| Cell list at every stage | no instance outside it | pass at every saved stage of both levels (own check), and in both hand-off cell reports of release 1.0's layouts (top 292,548 instances of 176 masters) | R045, B011 | 63eec5a, a0eb480 |
| North-edge pin order | the stop's order | pass, 306 pins (own check) | R045 | 63eec5a |
| Layers | slice M1 to M6, top M1 to M7 | pass at both levels (own check and sign-off routing check) | R037, R045 | c3b0dd7, 63eec5a |
| Static IR drop | 0.5% slice, 2.5% top | slice VDD 0.28%, VSS 0.27%; top VDD 1.74%, VSS 1.79%, with the bump feed points | R037, R045 | c3b0dd7, 63eec5a |
| Power | | slice 15.43 mW in the workload run; top 135.5 mW in the same run with each slice at 15.43 mW (estimates: the register files have a typical view only) | R037, R045 | c3b0dd7, 63eec5a |
| Clock skew at port registers | within 5% of the period | slice 6.1 ps; top 37.1 ps at SS against 62.5 ps | R037, R045 | c3b0dd7, 63eec5a |
| Clock slew | 60 ps at TT | slice pass; top 33.7 ps | R037, R045 | c3b0dd7, 63eec5a |
| Slew, capacitance | kit limits, and 320 ps at the top's outputs | slice pass (worst 270.5 ps, 19.3 fF); top pass (worst 294.8 ps, 19.8 fF), every port buffered | R037, R045 | c3b0dd7, 63eec5a |
| Router violations and overflow | none | slice 0 and 0; top 0 after 7 passes (27 min on 13 threads) and 0, and 0 after the routes of both ECO passes | R037, R045 | c3b0dd7, 63eec5a |
| DRC, LVS | no class beyond a stock block's | pass at both levels (LVS traced, no kit deck) | R037, R045 | c3b0dd7, 63eec5a |
| Coverage of the RTL | 90% of lines and branches | slice 100% and 99.1%; top 100% and 100% | R037, R045 | c3b0dd7, 63eec5a |
| Mutants | 26 of 30, 14 of 20 in control | slice 29 and 20; top 30 and 20 | R037, R045 | c3b0dd7, 63eec5a |
| Gate-level runs | every bench run on both netlists | slice pass; top pass | R037, R045 | c3b0dd7, 63eec5a |
| Scan chains | 4 per slice and 4 in the top, 36 ports | all 36 chains flush on the routed top (slice chains 892 and 893 flops, top core chains 1,588 and 1,589, register chain 84); own check | R045 | 63eec5a |
| Control outputs after reset | never unknown | routed slice and routed top pass (own four-state run, 71 and 253 core cycles) | R045 | 63eec5a |

Release 1.2 adds the following targets for the top, each measured so far on
the runs named (own counts without fill, taps and slices).

| Target | Bound | Release 1.1 | Release 1.2 so far | Run |
|---|---|---|---|---|
| Hold buffers in the top | at most 2,000 (own check) | 6,920 | 1,676 at global route; 1,862 routed (trial) | R046, R049, R048 |
| Own placed instances | at most 32,000 (own check) | 36,591 | 31,384 at global route; 31,604 routed (trial) | R045, R049, R048 |
| Cell area of the top | under 4,955.7 um2 (goal) | 4,955.7 um2 | 4,592.2 um2 routed (trial, own sum) | R045, R048 |
| Power, workload run | under 135.46 mW (goal) | 135.46 mW (top's own about 12.0 mW) | not measured | R045 |
| Hold at FF, both modes | at least +4.0 ps (goal) | +4.0 ps | +5.0 ps on the ECO's extraction before its route (trial) | R045, R048 |

## Open items

Each stands in `signoff/pending` with its figure.

- Release 1.2's top has no sign-off run, and its ECO route on the routed
  trial held at 117 violations beside `u_slice4`'s north edge (run R048).
- The slice's ECO stage stopped on DRT-1231 in its route (run R027). The
  slice meets timing without it.
- The top bench's seed 512 under the kit's Verilog cell models is not
  reproduced (run S001). The sign-off gate-level runs, seed 512 among them,
  pass on both netlists.
- The pins do not show the core cycle in which a register access is taken,
  so a flag set one edge late would pass the patched bench (ECO plan,
  section 7).

The flow's own IR-drop report does not run on the top (PSM-0021, no feed
points). The sign-off command's `ir` check, with the bump feed points of
`signoff/ha_top.bumps.toml`, is the top's IR-drop analysis.

## Building and testing

The test command is `make ci`, which `.ci/run` calls once the Debian
packages that the build uses are installed. It runs the functional sign-off
groups of both levels (lock, design, bench, coverage and mutants), the slice
flow through placement with its flow guard, `signoff run --early` on the
placed slice and the synthesized top, and the project's own checks with their
self-tests (floorplan and cell list, the placed slice's chains flushed, the
four-state reset run on both synthesized netlists, and the slice bench with
the same-line monitor on the RTL). Steps that do not depend
on each other run side by side within `NUM_CORES` threads (`.ci/run` gives
every core of the machine; `make` alone takes 8), and
each step starts once the steps whose results it reads have passed. The
summary gives each step's result, threads, start and wall time, and its last
line counts the passed and failed steps. Other targets:

| Target | What it does |
|---|---|
| `make slice-final` | slice flow from synthesis to GDS, in `build/ha_slice/` |
| `make top-final` | top flow to GDS against views of the routed slice, ECO included, in `build/ha_top/` |
| `make signoff` | both levels to GDS, the sign-off command at both levels, flat timing and every own check on the final databases, then `make eco` for release 1.1 (hours) |
| `make check-flat` | flat timing of the top with all eight slices, from both levels' sign-off netlists and extractions |
| `make check-scan-shift`, `make check-four-state` | scan flush of every chain, four-state reset run |
| `make check-slice`, `make check-top`, `make check-final` | own floorplan, pin, layer, cell-list and SLVT checks |
| `make check-selftest`, `make check-sim-selftest`, `make check-flat-selftest`, `make check-shift-domains-selftest`, `make check-same-line-selftest` | each own check fails on its bad inputs in `tests/cases/` |
| `make top-eco` | ECO stage on the routed top: repair on its own extraction (hold to 5 ps), a buffer halfway along any net that extraction still reads over the slew limit, and a route of the touched nets, started again after DRT-1231 (runs R039, R048) |
| `make top-eco-shift` | the same script in mode shift on the ECO's database, with only the nets from the `scan_in` ports free, which repairs the chains' input hold to 10 ps against `clk_scan` (run R045). `make top-final` runs both and takes its database |
| `make slice-eco` | the same stage on the routed slice. `make slice-final` takes its database when there is one (its route stopped on DRT-1231 in run R027, and the slice meets timing without it) |
| `make top-bumps` | writes the top's IR-drop feed points, `signoff/ha_top.bumps.toml` |
| `make slice-rc` | fits the slice's layer RC (`flow/ha_slice/layer_rc.tcl`) to its routed layout and sign-off extraction |
| `make check-shift-domains` | shows that every path between the top's two domains in shift ends on a D input that `scan_en` deselects |
| `make model` | both Murphi models with rumur (outside CI, about 7 minutes on 2 threads) |
| `make eco` | release 1.1: the patch in `eco/` applied to a copy of the sources, its synthesis as the reference netlist, the scripted edit of the released routed top, the repair stage, the finish, the ECO's sign-off and the own checks on its database, in `build/ha_top_eco1/` (the last step of `make signoff`) |
| `make check-same-line` | every slice bench run with a monitor outside the bench, which fails when a same-line bit is read before its pair's first link after a reset; it shows why the slice's one surviving mutant survives (run R026) |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, SDC and cell-list report of both levels, and of release 1.1's top, from the signed layouts and extractions, in `build/handoff/`, each view loaded by the tool that uses it |
| `scripts/hold_attribution.tcl`, `scripts/hold_correlation.tcl` | the top's hold buffers by stage, class and clock, and hold slack by estimate or extraction for `scripts/hold_correlation.py` (runs R046 to R049) |
| `make handoff-selftest` | the cell report fails on a withdrawn flop and a missing layout, the load check on a model without a pin (`tests/cases/`) |
| `make pictures` | small layout pictures of both final databases |

Each flow stage reruns only when the content of its inputs changes. `build/`
may be a link to a cache folder. The top's global route, detailed route and
ECO stages run on 13, 13 and 12 threads, and release 1.1's edit and repair
on 7 and 12, whatever `NUM_CORES` is, the counts of the release builds.
This does not make a clean build repeat release 1.0's top (runs R044 and
R045), but two clean builds on one kind of machine repeated each other up
to the ECO stage.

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
| `designs/` | design files of both levels for `signoff`, and of release 1.1's patched top |
| `eco/` | release 1.1's patch to the RTL, the top bench and the reference model |
| `constraints/` | SDC of both levels, modes func and shift |
| `flow/` | flow settings and Tcl hooks, `common/` shared by both levels |
| `scripts/` | own checks, CI steps, layout pictures |
| `signoff/` | sign-off configurations and the open items (`pending`); the `*.limits.toml` files are the specification's limits, unchanged |
| `doc/` | specification, interface, design review, models, integration notes, release notes |
| `runs/` | run table, sign-off figures and run records |
| `tests/cases/` | bad inputs for the own checks |
