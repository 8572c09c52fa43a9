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

*The routed top (run R013): eight slices in two rows of four, steering and
merge in the north band beside the mesh-stop pins, the register block in the
south band, and clock, hold and repair buffers along the bands and channels.
The routed slice of run R018 is in `doc/images/ha_slice.png`.*

**Status: not signed off.** Both levels are routed to GDS and have had a
full sign-off run in both modes. The slice at its freeze outline (runs R014
to R019) fails sign-off only on setup at the slow corner: -20.1 ps over 18
endpoints in its latest run (R019), after +8.7 ps with hold short at 33
port flops in run R017. Its sign-off verdict is SIGNOFF OPEN: everything
else passes, and the miss is listed. The next change is the reset and
participant-mask input budget, which leaves too little room for both the
setup and the hold margin (run R018's record). The top was
routed against the previous slice (run R013) and fails on hold in both
modes, slew, port-register skew, IR drop on VSS and flat timing; each miss,
its cause and the planned fix are in `signoff/pending` and the run records.
The top has not yet been rebuilt against the slice at its freeze outline.

## Targets and results

The table gives each target of the specification against the latest
measurement, with the run (see `runs/`) and the commit of the layout behind
it. Sign-off figures are the `signoff` command's, on extracted wires at every
corner. Slice layouts: R007 at b3e9668 (126.9 x 79.38 um), R014 at 8ce3f14,
R016 at aadbf59 and R018 at fdefb5c (121.608 x 76.14 um). The top of run
R013 is the layout of commit 176a310 with the slices of run R007.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock setup, slice, func | slack >= 0 at SS with 5% OCV | SS -20.1 ps (18 endpoints, TNS -201.6 ps), TT +98.2 ps, FF +123.5 ps; best SS +8.7 ps in R017 with hold short | R019 | fdefb5c |
| Core clock setup, top, func | slack >= 0 | SS +16.2 ps, TT +250.0 ps, FF +320.1 ps | R013 | 176a310 |
| Shift clock setup, 100 MHz | slack >= 0 | slice +8,729.9 ps at SS; top +4,994.3 ps | R019, R013 | fdefb5c, 176a310 |
| Hold, slice, both modes | slack >= 0 at SS and FF | SS +25.5 ps, TT +14.1 ps, FF +6.9 ps | R019 | fdefb5c |
| Hold, top, func | slack >= 0 | FF -26.7 ps (157 endpoints, steering to the slices' inputs), TT -7.0 ps, SS met | R013 | 176a310 |
| Hold, top, shift | slack >= 0 | SS -401 ps, FF -274 ps between the two domains' trees; output hold -294 ps at `reg_rdata` | R013 | 176a310 |
| Flat timing across the hierarchy | slack >= 0 | func slow: setup -218.5 ps, hold -27.1 ps; func fast: setup +84.8 ps, hold -100.2 ps (own script) | R013 | 176a310 |
| Throughput (workload run) | 1000 req, 2000 rsp, 1000 out per kcycle | 1000, 2000, 1000 | R013 | 9117985 |
| Latency, last response to completion | at most 11 cycles | 10 | R013 | 9117985 |
| Cells per slice | planned 22,000 (limit file 44,000) | 25,255 synthesized, 27,021 routed without fill and taps | R018 | fdefb5c |
| Cells of the top's own | planned 12,000 (limit file 24,000) | 24,676 synthesized, 31,163 routed | R013 | 176a310 |
| Tracker entries per slice | 24 to 48 | 24 | R001, R002 | 8dd8e4f |
| Slice utilization | 48% | 47.4% routed (own check) | R018 | fdefb5c |
| Slice outline | 1.6:1 | 121.608 x 76.14 um (1.597) | R014 | 8ce3f14 |
| Top outline | 2:1, long edge north | 570.24 x 285.12 um with the slices of R007; 552.96 x 276.48 um by the outline script for R014's slice, not built | R013 | 176a310 |
| Channels between slices | at most 12 um | 11.916 um widest | R011 | 176a310 |
| SLVT share per level | at most 32% | slice 16.4% routed, top 12.8% at global route | R018, R011 | fdefb5c, 176a310 |
| Cell list at every stage | no instance outside it | pass at every saved stage of both levels | R014, R011 | 8ce3f14, 176a310 |
| North-edge pin order | the stop's order | pass, 306 pins (own check) | R011 | 176a310 |
| Layers | slice M1 to M6, top M1 to M7 | pass at both levels (sign-off routing check) | R019, R013 | fdefb5c, 176a310 |
| Static IR drop | 0.5% slice, 2.5% top | slice VDD 0.28%, VSS 0.27%; top VDD pass, VSS 6.64% | R019, R013 | fdefb5c, 176a310 |
| Power | | slice 15.7 mW in the workload run (register files from their Liberty, an estimate); top 137.6 mW with each slice at its own run's 15.77 mW | R019, R013 | fdefb5c, 176a310 |
| Clock latency and skew at port registers | within 5% of the period or 30 ps | slice 255 ps at SS, 4.7 ps; top 83.8 ps at one of 216 port registers | R019, R013 | fdefb5c, 176a310 |
| Slew, capacitance | kit limits | slice pass; top 401 pins over 320 ps at SS, one output at 95.1 fF | R019, R013 | fdefb5c, 176a310 |
| Router violations and overflow | none | slice 0 and 0; top 0 and 0 | R018, R013 | fdefb5c, 176a310 |
| DRC, LVS | no class beyond a stock block's | slice pass (LVS traced, no kit deck); top pass (DRC on 337 of 1,682 windows, LVS traced) | R019, R013 | fdefb5c, 176a310 |
| Coverage of the RTL | 90% of lines and branches | slice 100% and 99.1%, top 100% and 100% | R019, R013 | fdefb5c, 9117985 |
| Mutants | 26 of 30, 14 of 20 in control | slice 29 and 20; top pass | R019, R013 | fdefb5c, 9117985 |
| Scan chains | 4 per slice and 4 in the top, 36 ports | all 36 chains flush on the routed top; 892 or 893 flops per slice chain, 1,588 per top core chain, 83 in the register domain (own check) | R013, R018 | 176a310, fdefb5c |
| Control outputs after reset | never unknown | routed slice pass; routed top fails with R007's slices (their `scan_out`), passes with R014's slice netlist (own four-state run) | R018, R013 | fdefb5c, 176a310 |

Worst slack by mode and corner, in ps, from the sign-off runs (slice R019,
top R013) and from the own flat timing of the top with its eight slices
(R013, slow and fast corners only):

| Level | Mode | SS setup | SS hold | TT setup | TT hold | FF setup | FF hold |
|---|---|---|---|---|---|---|---|
| slice | func | -20.1 | +25.5 | +98.2 | +14.1 | +123.5 | +6.9 |
| slice | shift | +8,729.9 | +25.5 | +8,848.2 | +14.1 | +8,873.5 | +6.9 |
| top | func | +16.2 | +3.7 | +250.0 | -7.0 | +320.1 | -26.7 |
| top | shift | +4,994.3 | -400.9 | +5,124.4 | -319.2 | +5,195.8 | -273.7 |
| flat | func | -218.5 | -27.1 | | | +84.8 | -100.2 |
| flat | shift | +1,194.9 | -400.9 | | | +1,222.2 | -273.7 |

## What is closed and what is open

Closed: the specification, interface and design review (with the five
protocol cases DR-18 to DR-22, each driven at the top's pins), the protocol
models, the full-size RTL of both levels, both testbenches with coverage and
mutants above their bars, the cell list, the constraints of both modes, both
levels from synthesis to GDS with no router violation, a full sign-off run
at both levels, and the project's own checks (floorplan, pins, layers, cell
list, SLVT share, scan flush of all 36 chains, four-state reset run, flat
timing) with self-tests that fail on bad inputs.

Open, each with its figure in `signoff/pending`:

- Slice setup at SS, -20.1 ps over 18 endpoints (run R019). Three runs
  (R015, R017, R019) missed it or hold, and a trial (R020) showed that the
  33 port-retimed flops' 210 ps inside budget cannot hold both margins.
- The top against the slice at its freeze outline: not yet built, so the
  top's figures are those of the previous slice.
- Top hold in both modes, slew, port-register skew, IR drop on VSS, the
  gate-level errors run (a bench fault, fixed) and flat timing (run R013).
- The slice's ECO stage now repairs on its own extraction (setup from
  -20.1 ps to +22.6 ps at SS by its timer), but its route stopped in the
  third pass on DRT-1231 at a flop's scan-enable pin. It writes no
  database yet, and the finish takes the routed one (run R021).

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
