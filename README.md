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

![ha_slice routed](doc/images/ha_slice.png)

*The routed slice of run R022, signed off in run R026: the two register
files against the west edge and the placed cells. The routed top of run
R013 is in `doc/images/ha_top.png`.*

**Status: the slice is signed off, the top is not.** The slice at its
freeze outline gives SIGNOFF PASS (run R026, layout of run R022 at commit
c3b0dd7): setup +26.1 ps and hold +32.2 ps at SS, hold +10.1 ps at FF, and
every other group passes. The top has been rebuilt at its freeze outline
only as far as global routing (runs R023 to R025). Its views now carry the
slice's wires (run R021), and with them hold at the slices' inputs fails by
up to 139 ps at FF after global routing, which no repair margin reaches
(run R025). Its routed figures are still those of run R013, built with the
slices of run R007. Every open item, with its figure and cause, is in
`signoff/pending`.

## Targets and results

The table gives each target of the specification against the latest
measurement, with the run (see `runs/`) and the commit of the layout behind
it. Sign-off figures are the `signoff` command's, on extracted wires at every
corner. The slice of runs R022 and R026 is the layout of commit c3b0dd7 at
121.608 x 76.14 um. The top of run R013 is the layout of commit 176a310
at 570.24 x 285.12 um with the slices of run R007.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock setup, slice, func | slack >= 0 at SS with 5% OCV | SS +26.1 ps, TT +140.9 ps, FF +175.5 ps | R026 | c3b0dd7 |
| Core clock setup, top, func | slack >= 0 | SS +16.2 ps, TT +250.0 ps, FF +320.1 ps, with views that lacked the slice's wires | R013 | 176a310 |
| Shift clock setup, 100 MHz | slack >= 0 | slice +8,776.1 ps at SS; top +4,994.3 ps | R026, R013 | c3b0dd7, 176a310 |
| Hold, slice, both modes | slack >= 0 at SS and FF | SS +32.2 ps, TT +19.6 ps, FF +10.1 ps | R026 | c3b0dd7 |
| Hold, top, func | slack >= 0 | FF -26.7 ps (157 endpoints, steering to the slices' inputs), TT -7.0 ps, SS met; -138.6 ps at the slices' inputs at FF by the flow's estimate at the freeze outline | R013, R025 | 176a310, ddc3036 |
| Hold, top, shift | slack >= 0 | between the domains: SS +3.7 ps with the shift exceptions, each shown to end on a deselected D input (own check); inside the core domain the func paths, FF -26.7 ps, TT -7.0 ps; output hold +103.4 ps | R013 database, constraints of 6ee0ee7 | 176a310 |
| Flat timing across the hierarchy | slack >= 0 | func slow: setup -146.0 ps, hold -27.1 ps; func fast: setup +153.6 ps, hold -100.2 ps (own script) | R013, R021 | 176a310 |
| Throughput (workload run) | 1000 req, 2000 rsp, 1000 out per kcycle | 1000, 2000, 1000 (top bench, 17 of 17) | B005 | 8262455 |
| Latency, last response to completion | at most 11 cycles | 10 | B005 | 8262455 |
| Cells per slice | planned 25,300; the specification's limit gives 44,000 | 25,255 synthesized, 27,061 routed without fill and taps | R022 | c3b0dd7 |
| Cells of the top's own | planned 24,700; the specification's limit gives 24,000 | 24,676 synthesized (22,762 without buffers and ties, at most 36,000 by the sign-off size check), 31,163 routed | R005, R013 | 176a310 |
| Tracker entries per slice | 24 to 48 | 24 | R001, R002 | 8dd8e4f |
| Slice utilization | 48% | 47.2% routed (own check) | R022 | c3b0dd7 |
| Outlines at RTL freeze | slice 121.608 x 76.14 um, top 552.96 x 276.48 um | slice built and signed off at its outline; top built to global routing only | R026, R025 | c3b0dd7, ddc3036 |
| Channels between slices | at most 12 um | 11.448 um between columns and 10.26 um between rows at the freeze outline | R025 | ddc3036 |
| SLVT share per level | at most 32% | slice 15.9% routed, top 12.8% at global route | R022, R011 | c3b0dd7, 176a310 |
| Cell list at every stage | no instance outside it | pass at every saved stage of both levels | R022, R011 | c3b0dd7, 176a310 |
| North-edge pin order | the stop's order | pass, 306 pins (own check) | R011 | 176a310 |
| Layers | slice M1 to M6, top M1 to M7 | pass at both levels (sign-off routing check) | R026, R013 | c3b0dd7, 176a310 |
| Static IR drop | 0.5% slice, 2.5% top | slice VDD 0.28%, VSS 0.27%; top VDD pass, VSS 6.64% at the halo-edge rails, which the grid now reaches (763 vias per rail, not yet analysed) | R026, R013, R023 | c3b0dd7, 176a310 |
| Power | | slice 15.43 mW in the workload run (register files from their Liberty, an estimate); top 137.6 mW with the slices of run R007 | R026, R013 | c3b0dd7, 176a310 |
| Clock latency and skew at port registers | within 5% of the period or 30 ps | slice 244.8 ps mean at SS, 6.1 ps; top 83.8 ps at one of 216 port registers | R026, R013 | c3b0dd7, 176a310 |
| Slew, capacitance | kit limits | slice pass (worst 270.5 ps, 19.3 fF); top 401 pins over 320 ps at SS, one output at 95.1 fF | R026, R013 | c3b0dd7, 176a310 |
| Router violations and overflow | none | slice 0 and 0; top 0 and 0 (R013), overflow 0 at the freeze outline (R025) | R022, R013, R025 | c3b0dd7, 176a310, ddc3036 |
| DRC, LVS | no class beyond a stock block's | slice pass (LVS traced, no kit deck); top pass (DRC on 337 of 1,682 windows, LVS traced) | R026, R013 | c3b0dd7, 176a310 |
| Coverage of the RTL | 90% of lines and branches | slice 100% and 99.1%, top 100% and 100% | R026, B004 | c3b0dd7, c3ac447 |
| Mutants | 26 of 30, 14 of 20 in control | slice 29 and 20; top 27 and 19 | R026, B004 | c3b0dd7, c3ac447 |
| Scan chains | 4 per slice and 4 in the top, 36 ports | slice chains of 892 to 893 flops flush on the routed slice of R022; all 36 chains flush on the routed top of R013 (own check) | R022, R013 | c3b0dd7, 176a310 |
| Control outputs after reset | never unknown | routed slice of R022 pass; routed top of R013 fails with R007's slices (their `scan_out`) and passes with a newer slice's netlist (own four-state run) | R022, R013 | c3b0dd7, 176a310 |

Worst slack by mode and corner, in ps, from the sign-off runs (slice R026,
top R013 with its constraints of the time) and from the own flat timing of
the top of R013 with its eight slices (run R021, slow and fast corners only):

| Level | Mode | SS setup | SS hold | TT setup | TT hold | FF setup | FF hold |
|---|---|---|---|---|---|---|---|
| slice | func | +26.1 | +32.2 | +140.9 | +19.6 | +175.5 | +10.1 |
| slice | shift | +8,776.1 | +32.2 | +8,890.9 | +19.6 | +8,925.6 | +10.1 |
| top | func | +16.2 | +3.7 | +250.0 | -7.0 | +320.1 | -26.7 |
| top | shift | +4,994.3 | -400.9 | +5,124.4 | -319.2 | +5,195.8 | -273.7 |
| flat | func | -146.0 | -27.1 | | | +153.6 | -100.2 |
| flat | shift | +1,194.9 | -400.9 | | | +1,222.2 | -273.7 |

The top's shift hold between the domains reads +3.7 ps at SS, -7.0 ps at TT
and -26.7 ps at FF with the shift exceptions of commit 6ee0ee7 on the same
database, the last two inside the core domain (the func paths).

## What is closed and what is open

Closed: the specification, interface and design review (rows DR-1 to DR-22
and the review cases R1 to R5, each run at the top's pins), the protocol
models (run M003), the full-size RTL of both levels, frozen with its
outlines, both testbenches with coverage and mutants above their bars, the
cell list, the constraints of both modes with the shift exceptions and their
own proof, the slice from synthesis to a signed-off GDS (SIGNOFF PASS, run
R026), and the project's own checks (floorplan, pins, layers, cell list,
SLVT share, scan flush, four-state reset run, flat timing, shift domains)
with self-tests that fail on bad inputs.

Open, each with its figure in `signoff/pending`:

- The top at its freeze outline with the signed-off slice: built to global
  routing only (runs R023 to R025, trial R028). Hold at the slices' inputs
  fails at FF by up to 139 ps once the views carry the slice's wires, with
  or without a buffer beside each slice clock pin, so the top's tree must
  balance the slices' clock at FF as well as at SS.
- The top's routed figures (hold, slew, port-register skew, IR drop on VSS,
  flat timing) are still those of run R013. The fixes for each are in the
  flow since runs R021 to R025 (slew and capacitance margins, the repaired
  `test_mode` net, views with wires and a pin slew limit, balanced tree
  levels, straps past the halo-edge rails) and are not yet routed.
- The ECO stage repairs on its own extraction but its route stopped on
  DRT-1231 (run R027); the slice meets timing without it.
- The top bench's seed 512 under the kit's cell models is not reproduced
  (run S001); CI takes 37.7 min at 10 threads against the 20 min aim (run B007).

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
on each other run side by side within `NUM_CORES` threads (8 by default), and
each step starts once the steps whose results it reads have passed. The
summary gives each step's result, threads, start and wall time, and its last
line counts the passed and failed steps. Other targets:

| Target | What it does |
|---|---|
| `make slice-final` | slice flow from synthesis to GDS, in `build/ha_slice/` |
| `make top-final` | top flow to GDS against views of the routed slice, in `build/ha_top/` |
| `make signoff` | both levels to GDS, the sign-off command at both levels, flat timing and every own check on the final databases (hours) |
| `make check-flat` | flat timing of the top with all eight slices, from both levels' sign-off netlists and extractions |
| `make check-scan-shift`, `make check-four-state` | scan flush of every chain, four-state reset run |
| `make check-slice`, `make check-top`, `make check-final` | own floorplan, pin, layer, cell-list and SLVT checks |
| `make check-selftest`, `make check-sim-selftest`, `make check-flat-selftest`, `make check-shift-domains-selftest` | each own check fails on its bad inputs in `tests/cases/` |
| `make slice-eco` | ECO stage on the routed slice, with repair on extracted wires and a route of the touched nets. `make slice-final` takes its database when there is one (its route does not finish yet, run R027) |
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
