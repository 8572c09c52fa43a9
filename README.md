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

*The top after global routing (run R011): eight slices in two rows of
four, steering and merge in the north band beside the mesh-stop pins, the
register block in the south band, and clock, hold and repair buffers along
the bands and channels. The routed slice (run R007) is in
`doc/images/ha_slice.png`.*

**Status: not signed off.** The slice is routed to GDS with no router
violation and has had its first full sign-off run (run R009), which fails on
setup at one clock-gate enable (-30.2 ps) and on slew at 61 pins, both listed
in `signoff/pending`. The top is through global routing with the flow's own
setup and hold met (run R011); its detailed routing, GDS and sign-off run are
not done yet.

## Targets and results

The table gives each target of the specification against the latest
measurement, with the run (see `runs/`) and the commit of the layout behind
it. Sign-off figures are the `signoff` command's, on extracted wires at every
corner; "flow" figures are the flow's own estimates.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock setup, slice, func, SS with 5% OCV | 1.25 ns, slack >= 0 | -30.2 ps, TNS -59.4 ps, 7 endpoints (sign-off); TT +89.4 ps, FF +120.5 ps | R009 | b3e9668 |
| Core clock setup, top, func | slack >= 0 | +11.2 ps at SS and FF after global-route repair (flow, margin 10 ps); sign-off not run | R011 | 176a310 |
| Shift clock setup, 100 MHz | slack >= 0 | slice +8,719.8 ps at SS (sign-off); top not run | R009 | b3e9668 |
| Hold at SS and FF, both modes | slack >= 0 | slice SS +24.7 ps, FF +2.5 ps (sign-off); top +9.5 ps after global-route repair (flow) | R009, R011 | b3e9668, 176a310 |
| Flat timing across the hierarchy | slack >= 0 | not run: needs the top's sign-off extraction | | |
| Throughput (workload run) | 1000 req, 2000 rsp, 1000 out per kcycle | 1000, 2000, 1000 | B001 | 543cec5 |
| Latency, last response to completion | at most 11 cycles | 10 | B001 | 543cec5 |
| Cells per slice | planned 22,000 (limit file 44,000) | 25,386 synthesized, 27,451 placed without fill and taps | R009 | b3e9668 |
| Cells of the top's own | planned 12,000 (limit file 24,000) | 24,676 synthesized, 31,107 after global route | R011 | 176a310 |
| Tracker entries per slice | 24 to 48 | 24 | R001, R002 | 8dd8e4f |
| Slice utilization | 48% | 43.9% routed; 121.608 x 76.14 um proposed for freeze | R009 | b3e9668 |
| Slice outline | 1.6:1 | 126.9 x 79.38 um (1.599) | R007 | b3e9668 |
| Top outline | 2:1, long edge north | 570.24 x 285.12 um | R011 | 176a310 |
| Channels between slices | at most 12 um | 11.916 um widest | R011 | 176a310 |
| SLVT share per level | at most 32% | slice 15.4% routed (24.6% at synthesis), top 12.8% at global route | R009, R011 | b3e9668, 176a310 |
| Cell list at every stage | no instance outside it | pass at every saved stage, slice to GDS, top to global route | R009, R011 | b3e9668, 176a310 |
| North-edge pin order | the stop's order | pass, 306 pins (own check) | R011 | 176a310 |
| Layers | slice M1 to M6, top M1 to M7 | slice pass (sign-off routing check); top pass on the global route (own check) | R009, R011 | b3e9668, 176a310 |
| Static IR drop | 0.5% slice, 2.5% top | slice 0.28% (sign-off, workload activity); top not run | R009 | b3e9668 |
| Power | | slice 15.8 mW in the workload run, 8.5 mW of it the register files (estimate) | R009 | b3e9668 |
| Clock latency and skew | port registers within 5% or 30 ps | slice 325 ps at SS, skew 13.7 ps, 5.3 ps at port registers (sign-off) | R009 | b3e9668 |
| Router violations and overflow | none | slice 0 and 0; top 0 overflow, detailed route not finished | R007, R011 | b3e9668, 176a310 |
| DRC, LVS | no class beyond a stock block's | slice pass (LVS traced, no kit deck) | R009 | b3e9668 |
| Coverage of the RTL | 90% of lines and branches | slice 100% and 99.1%, top 100% and 100% | R009, B003 | 68afe2c |
| Mutants | 26 of 30, 14 of 20 in control | slice 29 and 20, top 27 and 19 | R009, R012 | 68afe2c, 67d8cd7 |
| Scan chains | 4 per slice and 4 in the top, 36 ports | 36 chains flush (892 or 893 flops per slice chain, 1,588 per top core chain, 83 in the register domain), own check on the routed slice and the globally routed top | R011 | 176a310 |
| Control outputs after reset | never unknown | pass on both synthesized netlists; the routed slice's `scan_out` is unknown (own four-state run) | R009 | b3e9668 |

## What is closed and what is open

Closed: the specification, interface and design review, the protocol
models, the full-size RTL of both levels, both testbenches with coverage and
mutants above their bars at both levels, the cell list, the constraints of
both modes, the slice from synthesis to GDS with its views for the top, the
top through global routing, and the project's own checks (floorplan, pins,
layers, cell list, SLVT share, scan flush of all 36 chains, four-state reset
run, flat timing) with self-tests that fail on bad inputs.

Open, each with its figure in `signoff/pending`:

- Slice setup at SS (-30.2 ps) at the record register file's read clock-gate
  enable, and slew at 61 pins with the scan outputs unbuffered (run R009).
  The ECO stage that should repair them on the routed slice does not route
  clean yet (run R010).
- The routed slice's `scan_out` is unknown after reset; the stitcher now
  ends each chain on a reset flop, but the routed slice predates that.
- The top's detailed routing, GDS, sign-off run, IR drop and the flat timing
  that needs its extraction.
- The slice outline for freeze (48%) is derived but not built.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the
functional sign-off groups (lock, design, bench, mutants) of both levels,
the slice flow through placement with its flow guard, `signoff run --early`
on the placed slice and the synthesized top, and the project's own checks
with their self-tests (floorplan and cell list, the placed slice's chains
flushed, the four-state reset run on both synthesized netlists). Other
targets:

| Target | What it does |
|---|---|
| `make slice-final` | slice flow from synthesis to GDS, in `build/ha_slice/` |
| `make top-final` | top flow to GDS against views of the routed slice, in `build/ha_top/` |
| `make signoff` | both levels to GDS, the sign-off command at both levels, flat timing and every own check on the final databases (hours) |
| `make check-flat` | flat timing of the top with all eight slices, from both levels' sign-off netlists and extractions |
| `make check-scan-shift`, `make check-four-state` | scan flush of every chain, four-state reset run |
| `make check-slice`, `make check-top`, `make check-final` | own floorplan, pin, layer, cell-list and SLVT checks |
| `make check-selftest`, `make check-sim-selftest`, `make check-flat-selftest` | each own check fails on its bad inputs in `tests/cases/` |
| `make slice-eco` | ECO trial on the routed slice (its router step does not route clean yet, run R010) |
| `make top-bumps` | writes the top's IR-drop feed points, `signoff/ha_top.bumps.toml` |
| `make model` | both Murphi models with rumur (outside CI, about 6 minutes) |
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
| `doc/` | specification, interface, design review, models |
| `runs/` | run table, sign-off figures and run records |
| `tests/cases/` | bad inputs for the own checks |
