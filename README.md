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

*The routed top of run R031 at its freeze outline (552.96 x 276.48 um): the
eight slices in two rows of four, the north band with the steering and
merge logic beside the mesh-stop pins, and the register block in the south
band. The routed slice of run R022 is in `doc/images/ha_slice.png`.*

**Status: the slice is signed off, the top is not.** The slice at its
freeze outline gives SIGNOFF PASS (run R026, layout of run R022 at commit
c3b0dd7). The top at its freeze outline, built on the signed slice, is
routed with no violation (run R031, layout of commit ef1252d), and its
sign-off run (run R032) fails on setup (-63.8 ps at SS on 45 of the merge
logic's endpoints), slew (40 pins) and clock slew (277 ps at one register).
Hold in the top, which failed by up to 183 ps at the slices' inputs in runs
R024 to R030, passes there at every corner in both modes. The register
domain's scan port is now timed against its own tree (run R033), which
leaves a hold miss of up to 6.3 ps at the flop behind `scan_in[35]` until
the next route repairs it. Every open item, with its figure and cause, is
in `signoff/pending`.

## Targets and results

The table gives each target of the specification against the latest
measurement, with the run (see `runs/`) and the commit of the layout behind
it. Sign-off figures are the `signoff` command's, on extracted wires at every
corner. The slice of runs R022 and R026 is the layout of commit c3b0dd7 at
121.608 x 76.14 um. The top of runs R031 and R032 is the layout of commit
ef1252d at 552.96 x 276.48 um with eight copies of that slice.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock setup, slice, func | slack >= 0 at SS with 5% OCV | SS +26.1 ps, TT +140.9 ps, FF +175.5 ps | R026 | c3b0dd7 |
| Core clock setup, top, func | slack >= 0 | SS -63.8 ps (45 endpoints in the memory-channel merge, TNS -1,088 ps), TT +266.9 ps, FF +428.3 ps | R032 | ef1252d |
| Shift clock setup, 100 MHz | slack >= 0 | slice +8,776.1 ps at SS; top +1,193.9 ps | R026, R032 | c3b0dd7, ef1252d |
| Hold, slice, both modes | slack >= 0 at SS and FF | SS +32.2 ps, TT +19.6 ps, FF +10.1 ps | R026 | c3b0dd7 |
| Hold, top, func | slack >= 0 | SS +37.3 ps, TT +18.9 ps, FF +3.4 ps with the constraints of R032; with the register chain's port on its own tree, -6.1, -4.8 and -6.3 ps at the flop behind `scan_in[35]`, and output hold met | R032, R033 | ef1252d |
| Hold, top, shift | slack >= 0 | SS +31.0 ps, TT +18.9 ps, FF +3.4 ps; with the register chain's port on its own tree, FF -1.3 ps behind `scan_in[35]`; the paths between the domains, cut for hold in shift, each end on a D input that `scan_en` deselects (own check, 151 endpoints) | R032, R033, R031 | ef1252d |
| Flat timing across the hierarchy | slack >= 0 | func slow: setup -63.8 ps, hold +37.3 ps; func fast: setup +428.4 ps, hold -2.7 ps inside slice 2; shift slow pass; shift fast hold -5.6 ps at `scan_out[35]` (own script) | R031 | ef1252d |
| Throughput (workload run) | 1000 req, 2000 rsp, 1000 out per kcycle | 1000, 2000, 1000 (top bench, 17 of 17) | B005 | 8262455 |
| Latency, last response to completion | at most 11 cycles | 10 | B005 | 8262455 |
| Cells per slice | planned 25,300; the specification's limit gives 44,000 | 25,255 synthesized, 27,061 routed without fill and taps | R022 | c3b0dd7 |
| Cells of the top's own | planned 24,700; the specification's limit gives 24,000 | 24,676 synthesized (22,762 without buffers and ties, at most 36,000 by the sign-off size check), 36,002 logic instances routed | R005, R031 | ef1252d |
| Tracker entries per slice | 24 to 48 | 24 | R001, R002 | 8dd8e4f |
| Slice utilization | 48% | 47.2% routed (own check) | R022 | c3b0dd7 |
| Outlines at RTL freeze | slice 121.608 x 76.14 um, top 552.96 x 276.48 um | both levels built and routed at their outlines (sign-off size and goals checks) | R026, R032 | c3b0dd7, ef1252d |
| Channels between slices | at most 12 um | 11.448 um between columns and 10.26 um between rows (own check) | R031 | ef1252d |
| SLVT share per level | at most 32% | slice 15.9% routed, top 11.6% routed (hand-off cell report) | R022, R031 | c3b0dd7, ef1252d |
| Cell list at every stage | no instance outside it | pass at every saved stage of the slice, on the top's global-routed database and in both hand-off cell reports (top 291,486 instances) | R022, R031 | c3b0dd7, ef1252d |
| North-edge pin order | the stop's order | pass, 306 pins (own check) | R031 | ef1252d |
| Layers | slice M1 to M6, top M1 to M7 | pass at both levels (own check and sign-off routing check) | R026, R031 | c3b0dd7, ef1252d |
| Static IR drop | 0.5% slice, 2.5% top | slice VDD 0.28%, VSS 0.27%; top VDD 1.74% (12.2 mV), VSS 1.79% (12.5 mV), with the bump feed points | R026, R032 | c3b0dd7, ef1252d |
| Power | | slice 15.43 mW in the workload run (register files from their Liberty, an estimate); top 135.4 mW in the same run, each slice counted at its 15.43 mW (an estimate) | R026, R032 | c3b0dd7, ef1252d |
| Clock latency and skew at port registers | within 5% of the period or 30 ps | slice 244.8 ps mean at SS, 6.1 ps; top passes at every corner (216 core port registers within 51.8 ps of their mean at the tree's estimate) | R026, R032 | c3b0dd7, ef1252d |
| Clock slew | 60 ps at TT | slice pass; top 276.8 ps at `u_regs.busy_seen[6]` and one other pin, hung on the slices' clock net | R026, R032 | c3b0dd7, ef1252d |
| Slew, capacitance | kit limits | slice pass (worst 270.5 ps, 19.3 fF); top 40 pins over 320 ps at SS (worst 449 ps on the slices' reset net), capacitance passes; `scan_in[35]` has no port buffer | R026, R032 | c3b0dd7, ef1252d |
| Router violations and overflow | none | slice 0 and 0; top 0 after 6 passes (1 h 16 min on 13 threads) and 0 | R022, R031 | c3b0dd7, ef1252d |
| DRC, LVS | no class beyond a stock block's | slice pass (LVS traced, no kit deck); top LVS pass (traced); the top's DRC group had not finished when this was written (run R032) | R026, R032 | c3b0dd7, ef1252d |
| Coverage of the RTL | 90% of lines and branches | slice 100% and 99.1%; top 100% and 100% (B004), passing again in R032 | R026, B004, R032 | c3b0dd7, c3ac447, 5db7681 |
| Mutants | 26 of 30, 14 of 20 in control | slice 29 and 20; top 27 and 19 | R026, R032 | c3b0dd7, 5db7681 |
| Scan chains | 4 per slice and 4 in the top, 36 ports | all 36 chains flush on the routed top of R031 (slice chains 892 and 893 flops, top core chains 1,588 and 1,589, register chain 84); own check | R031 | ef1252d |
| Control outputs after reset | never unknown | routed slice and routed top pass (own four-state run, 253 core cycles at the top) | R022, R031 | c3b0dd7, ef1252d |

Worst slack by mode and corner, in ps, from the sign-off runs (slice R026,
top R032) and from the own flat timing of the top with its eight slices
(run R031, slow and fast corners only):

| Level | Mode | SS setup | SS hold | TT setup | TT hold | FF setup | FF hold |
|---|---|---|---|---|---|---|---|
| slice | func | +26.1 | +32.2 | +140.9 | +19.6 | +175.5 | +10.1 |
| slice | shift | +8,776.1 | +32.2 | +8,890.9 | +19.6 | +8,925.6 | +10.1 |
| top | func | -63.8 | +37.3 | +266.9 | +18.9 | +428.3 | +3.4 |
| top | shift | +1,193.9 | +31.0 | +1,211.7 | +18.9 | +1,222.6 | +3.4 |
| flat | func | -63.8 | +37.3 | | | +428.4 | -2.7 |
| flat | shift | +1,193.9 | +31.0 | | | +1,222.6 | -5.6 |

The top's rows are those of run R032, whose constraints timed the register
domain's scan port against the core tree. Its hold columns count register
endpoints, and its output hold at `scan_out[35]` read -0.6 ps (func) and
-5.6 ps (shift) at FF. With that port on its own tree (run R033), output
hold is met and the flop behind `scan_in[35]` misses hold by up to 6.3 ps
on this layout.

## What is closed and what is open

Closed: the specification, interface and design review (rows DR-1 to DR-22
and the review cases R1 to R5, each run at the top's pins), the protocol
models (run M003), the full-size RTL of both levels, frozen with its
outlines, both testbenches with coverage and mutants above their bars, the
cell list, the constraints of both modes with the shift exceptions and their
own proof, the slice from synthesis to a signed-off GDS (SIGNOFF PASS, run
R026), the top routed at its freeze outline on the signed slice with hold
met at every corner in both modes and the port registers within the skew
rule (runs R031 and R032), and the project's own checks (floorplan, pins,
layers, cell list, SLVT share, scan flush, four-state reset run, flat timing,
shift domains) with self-tests that fail on bad inputs.

Open, each with its figure in `signoff/pending`:

- Top setup at SS: -63.8 ps on 45 endpoints of the memory-channel merge
  (run R032), where the global route's estimate read +10.6 ps with the
  platform's layer RC, which the top has not fitted to its own extraction
  as the slice has.
- Top hold at the flop behind `scan_in[35]`: up to -6.3 ps (run R033). The
  register domain's scan port is now timed against its own tree, as the
  register port is, but the layout of run R031 was repaired against the core
  tree, and the port has no input buffer. The next route repairs it.
- Top slew: 40 pins over 320 ps at SS, the worst on the slices' reset net,
  and no port buffer on `scan_in[35]`. Top clock slew: one register hung on
  the slices' clock net (277 ps).
- The ECO stage repairs on its own extraction but its route stopped on
  DRT-1231 (run R027); the slice meets timing without it.
- The top bench's seed 512 under the kit's cell models is not reproduced
  (run S001); CI takes 37.7 min at 10 threads against the 20 min aim (run
  B007, 55.6 min at 6 threads in run B008).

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
