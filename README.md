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

*The routed top of run R052 at its freeze outline (552.96 x 276.48 um): the
eight slices in two rows of four, the north band with the steering and
merge logic beside the mesh-stop pins, and the register block in the south
band. The routed slice is in `doc/images/ha_slice.png`.*

**Status: release 1.2 built, top not signed off; release 1.1 signed off.**
Release 1.1 (commit 63eec5a, run R045) stays buildable from that commit.
Release 1.2 corrects the register port's handshake at a reset of either
domain, so that an acknowledged access is never made again and every access
gets its own acknowledge and data, and times the capture cycle of a scan
pattern as a mode of its own. It carries release 1.1's outside-mask compare
in the RTL, so the top is laid out once with all of it (run R052), and its
clock distribution and hold repair are those of the work on the top's hold
buffers (runs R046 to R049). The slice gives SIGNOFF PASS. The top's run
gives SIGNOFF OPEN with 29 checks passed and the goals open: every check of
the specification's limits passes in func, shift and capture, and two of
the project's own goals are missed, hold at FF (+3.1 ps against +4.0 ps)
and power (135.59 mW against under 135.45 mW), as is the own bound on own
instances (see Open items). The databases were built stage by stage in one
build folder, and no `make signoff` from a clean checkout has run on this
release.

## Targets and results

The table gives each target of the specification against the measurement,
with the run (see `runs/`). Sign-off figures are the `signoff` command's, on
extracted wires at every corner. The slice is the layout of run R037 (the
same layout is rebuilt by every clean build, last in this release's build)
at 121.608 x 76.14 um, and the top the layout of run R052 at 552.96 x 276.48
um with eight copies of that slice, built at commit eeeacdc and signed at
853840a.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock setup, func | slack >= 0 at SS with 5% OCV | slice SS +26.1 ps, TT +140.9 ps, FF +175.5 ps; top SS +19.9 ps, TT +310.3 ps, FF +432.3 ps | R037, R052 |
| Scan clock setup, 100 MHz | slack >= 0 | slice +8,776.1 ps at SS; top shift and capture +5,206.4 ps, reset paths (1.25 ns maximum delay) +1,168.2 ps | R037, R052 |
| Hold, func | slack >= 0 at SS and FF | slice SS +32.2 ps, TT +19.6 ps, FF +10.1 ps; top SS +18.6 ps, TT +13.0 ps, FF +3.1 ps | R037, R052 |
| Hold, shift and capture | slack >= 0 at SS and FF | slice as in func; top in both modes SS +12.6 ps, TT +9.5 ps, FF +3.1 ps; the 152 paths between the top's domains keep their hold checks in capture, and each ends on a D input that `scan_en` deselects in shift (own check) | R037, R052 |
| Flat timing across the hierarchy | slack >= 0 | func slow +19.9 / +18.6 ps, func fast +432.3 / +3.1 ps, shift and capture slow +1,168.2 / +12.6 ps, shift and capture fast +1,209.8 / +3.1 ps (setup, reset paths included / hold, own script) | R052 |
| Throughput (workload run) | 1000 req, 2000 rsp, 1000 out per kcycle | 1000, 2000, 1000 (top bench, 17 runs) | R052 |
| Latency, last response to completion | at most 11 cycles | 10 | R052 |
| Cells per slice | planned 25,300; the specification's limit gives 44,000 | 25,255 synthesized, 27,061 routed without fill and taps | R037 |
| Cells of the top's own | planned 24,700; the specification's limit gives 24,000 | 24,776 synthesized (sign-off size check), 32,027 placed | R052 |
| Tracker entries per slice | 24 to 48 | 24 | R001, R002 |
| Slice utilization | 48% | 47.2% routed (own check) | R037 |
| Outlines at RTL freeze | slice 121.608 x 76.14 um, top 552.96 x 276.48 um | both levels routed at their outlines (sign-off size and goals checks) | R037, R052 |
| Channels between slices | at most 12 um | 11.448 um (own check) | R052 |
| SLVT share per level | at most 32% | slice 15.9%, top 11.0% of routed logic instances (own check) | R037, R052 |
| Cell list at every stage | no instance outside it | pass at every saved stage of both levels (own check) | R052 |
| North-edge pin order | the stop's order | pass, 306 pins (own check) | R052 |
| Layers | slice M1 to M6, top M1 to M7 | pass at both levels (own check and sign-off routing check) | R037, R052 |
| Static IR drop | 0.5% slice, 2.5% top | slice VDD 0.28%, VSS 0.27%; top VDD 1.74%, VSS 1.79%, with the bump feed points | R037, R052 |
| Power | | slice 15.43 mW in the workload run; top 135.59 mW in the same run with each slice at 15.43 mW (estimates: the register files have a typical view only) | R037, R052 |
| Router violations and overflow | none | slice 0 and 0; top 0 after 4 passes (34 min on 13 threads), overflow 0, and 0 after the routes of the ECO passes | R037, R052 |
| DRC, LVS | no class beyond a stock block's | pass at both levels (LVS traced, no kit deck) | R037, R052 |
| Coverage and mutants | 90% of lines and branches; 26 of 30, 14 of 20 in control | both levels pass (sign-off) | R037, R052 |
| Gate-level runs | every bench run on both netlists | slice pass; top pass | R037, R052 |
| Scan chains | 4 per slice and 4 in the top, 36 ports | all 36 chains flush on the routed top (slice chains 892 and 893 flops, top core chains 1,588 and 1,589, register chain 85); own check | R052 |
| Control outputs after reset | never unknown | routed slice and routed top pass (own four-state run, 71 and 253 core cycles) | R052 |

The project's own goals for the top, set by the work on its hold buffers,
read as follows.

| Goal | Bound | Release 1.1 (R045) | Release 1.2 (R052) |
|---|---|---|---|
| Hold buffers in the top (own check) | at most 2,000 | 6,920 | 1,808 |
| Own placed instances (own check) | at most 32,000 | 36,591 | 32,027 |
| Cell area of the top (sign-off goal) | under 4,955.7 um2 | 4,955.7 um2 | 4,614.9 um2 |
| Power, workload run (sign-off goal) | under 135.46 mW | 135.46 mW | 135.59 mW |
| Hold at FF, every mode (sign-off goal) | at least +4.0 ps | +4.0 ps | +3.1 ps |

## Open items

Each stands in `signoff/pending` with its figure.

- Hold at FF on the top is +3.1 ps in every mode, against the goal of
  +4.0 ps, on one scan hop in the steering's input register. The ECO stage
  repaired hold to +5.3 ps on its own extraction, and its route took the
  rest (run R052).
- The top places 32,027 own instances, against the bound of 32,000, and
  its power in the workload run is 135.59 mW, 0.13 mW over its goal
  (release 1.1's 135.46 mW) (run R052). The work on both was deferred
  behind this release's faults.
- No `make signoff` from a clean checkout has run on release 1.2.
- The race of review row K5 (a core reset just before the edge at which a
  read completes) is mended in the RTL and has no bench case, since a
  zero-delay simulation cannot place a reset inside a flop's setup window.
- The slice's ECO stage stopped on DRT-1231 in its route (run R027). The
  slice meets timing without it.
- The top bench's seed 512 under the kit's Verilog cell models is not
  reproduced (run S001). The sign-off gate-level runs, seed 512 among them,
  pass on both netlists.
- The pins do not show the core cycle in which a register access is taken,
  so a flag set one edge late would pass the bench (ECO plan, section 7).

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
| `make signoff` | both levels to GDS, the sign-off command at both levels, flat timing in func, shift and capture, and every own check on the final databases (hours) |
| `make check-flat` | flat timing of the top with all eight slices, from both levels' sign-off netlists and extractions |
| `make check-scan-shift`, `make check-four-state` | scan flush of every chain, four-state reset run |
| `make check-slice`, `make check-top`, `make check-final` | own floorplan, pin, layer, cell-list and SLVT checks |
| `make check-selftest`, `make check-sim-selftest`, `make check-flat-selftest`, `make check-shift-domains-selftest`, `make check-same-line-selftest` | each own check fails on its bad inputs in `tests/cases/` |
| `make top-eco` | ECO stage on the routed top: repair on its own extraction (hold to 5 ps), a buffer halfway along any net that extraction still reads over the slew limit, and a route of the touched nets, started again after DRT-1231 (runs R039, R048) |
| `make top-eco-shift`, `make top-eco-capture` | the same script in mode shift with only the nets from the `scan_in` ports free (run R045; it changed nothing in runs R051 and R052), then in mode capture at FF alone with only the nets between the two domains free, each repairing hold to 10 ps. `make top-final` runs all three, connects the supply pins of held cells and takes the last database |
| `make slice-eco` | the same stage on the routed slice. `make slice-final` takes its database when there is one (its route stopped on DRT-1231 in run R027, and the slice meets timing without it) |
| `make top-bumps` | writes the top's IR-drop feed points, `signoff/ha_top.bumps.toml` |
| `make slice-rc` | fits the slice's layer RC (`flow/ha_slice/layer_rc.tcl`) to its routed layout and sign-off extraction |
| `make check-shift-domains` | shows that every path between the top's two domains, whose hold is cut in shift, ends on a D input that `scan_en` deselects |
| `make model` | both Murphi models with rumur (outside CI, about 7 minutes on 2 threads) |
| `make check-same-line` | every slice bench run with a monitor outside the bench, which fails when a same-line bit is read before its pair's first link after a reset; it shows why the slice's one surviving mutant survives (run R026) |
| `make handoff` | GDS, LEF, Liberty (the top's per mode), netlists, SPEF, SDC and cell-list report of both levels from the signed layouts and extractions, in `build/handoff/`, each view loaded by the tool that uses it |
| `scripts/hold_attribution.tcl`, `scripts/hold_correlation.tcl` | the top's hold buffers by stage, class and clock, and hold slack by estimate or extraction for `scripts/hold_correlation.py` (runs R046 to R049) |
| `make handoff-selftest` | the cell report fails on a withdrawn flop and a missing layout, the load check on a model without a pin (`tests/cases/`) |
| `make pictures` | small layout pictures of both final databases |

Each flow stage reruns only when the content of its inputs changes. `build/`
may be a link to a cache folder. The top's global route, detailed route and
ECO stages run on 13, 13 and 12 threads whatever `NUM_CORES` is, the counts
of the release builds.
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
| `designs/` | design files of both levels for `signoff`, and of release 1.1's patched top (outside the build) |
| `eco/` | release 1.1's outside-mask ECO: the patch and `eco.mk`, outside the build since release 1.2 holds the change in its RTL; they run at commit 63eec5a with `make eco`, together with `flow/ha_top/eco_outside_mask.tcl` and `signoff/ha_top_eco1.toml` |
| `constraints/` | SDC of both levels, modes func, shift and, at the top, capture |
| `flow/` | flow settings and Tcl hooks, `common/` shared by both levels |
| `scripts/` | own checks, CI steps, layout pictures |
| `signoff/` | sign-off configurations and the open items (`pending`); the `*.limits.toml` files are the specification's limits, unchanged |
| `doc/` | specification, interface, design review, models, integration notes, release notes |
| `runs/` | run table, sign-off figures and run records |
| `tests/cases/` | bad inputs for the own checks |
