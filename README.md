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

![ha_top placed](doc/images/ha_top.png)

*The placed top (run R005): eight slices in two rows of four, steering and
merge in the north band beside the mesh-stop pins, the register block in the
south band. The placed slice is in `doc/images/ha_slice.png`.*

**Status: not signed off.** Both levels are placed at full size. Clock trees,
routing, GDS and the full sign-off run are not done yet, and the open items
stand in `signoff/pending`.

## Targets and results

The table gives each target of the specification against the latest
measurement, with the run (see `runs/`) and commit behind it.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, slice func setup after placement | 1.25 ns, slack >= 0 | +93.6 ps worst, TNS 0 (ideal clocks, estimated wires) | R004 | 073d3f5 |
| Core clock, top func setup after placement | slack >= 0 | -1.4 ps (TNS -2.1 ps) after setup repair; -126.3 ps before | R006, R005 | 543cec5 |
| Shift clock, 100 MHz, setup after placement | slack >= 0 | slice +8,845 ps, top +1,172 ps, TNS 0 (endpoints behind clock gates held open by the scan enable are left untimed by OpenSTA) | R004, R006 | 073d3f5, ec7b06e |
| Throughput (workload run) | 1000 req, 2000 rsp, 1000 out per kcycle | 1000, 2000, 1000 | B001 | 543cec5 |
| Latency, last response to completion | at most 11 cycles | 10 | B001 | 543cec5 |
| Cells per slice | planned 22,000 (ceiling 44,000) | 25,660 synthesized, 24,664 placed without taps | R004 | 073d3f5 |
| Cells of the top's own | planned 12,000 (ceiling 24,000) | 24,678 synthesized, 26,579 placed without taps | R005 | 543cec5 |
| Tracker entries per slice | 24 to 48 | 24 | R001, R002 | 8dd8e4f |
| Slice utilization | 48% | 41.0% placed (judged again after routing) | R004 | 073d3f5 |
| Slice outline | 1.6:1 | 126.9 x 79.38 um (1.599) | R004 | 073d3f5 |
| Top outline | 2:1, long edge north | 570.24 x 285.12 um | R005 | 543cec5 |
| Channels between slices | at most 12 um | 11.916 um widest | R005 | 543cec5 |
| SLVT share per level | at most 32% | slice 16.5% placed, top 14.7% placed | R004, R005 | 073d3f5 |
| Cell list at every stage | no instance outside it | pass at every stage to placement | R004, R005 | 073d3f5 |
| North-edge pin order | the stop's order | pass (own check) | R005 | abf363c |
| Layers | slice M1 to M6, top M1 to M7 | set in the flows, checked on placed databases | R004, R005 | 073d3f5 |
| Hold at SS and FF | slack >= 0 | not measured (no clock tree yet) | | |
| Static IR drop | 0.5% slice, 2.5% top | not measured | | |

The protocol models pass (`make model`, run M001): the message model explores
21.9 million states in 205 s and the pipeline model 4.7 million in 114 s. The
benches catch 29 of 30 drawn mutants and 20 of 20 in control logic at the
slice (commit cc26085), and 21 of 30 at the top, which is listed as open.

## What is closed and what is open

Closed at this landing: the specification (`doc/specification.rst`,
`doc/interface.rst`), the design-review table (`doc/design_review.rst`), the
two Murphi models and the rule changes they forced (`doc/models.rst`), the
full-size RTL of both levels, the reference model and both testbenches, the
cell list, the constraints of both modes at both levels, and both flows
through placement with their own checks.

Open: clock trees, hold repair, routing, GDS, the hand-off views and the full
sign-off run at both levels. Top setup after placement and repair misses by
1.4 ps on two bits of the response steering register (run R006), the path
across the north band between the two response channels. The listed misses and their figures are in `signoff/pending`.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the
functional sign-off groups (lock, design, bench, mutants) of both levels, the slice
flow through placement with its flow guard, `signoff run --early` on the
placed slice and the synthesized top, and the project's own checks with
their self-test. Other targets:

| Target | What it does |
|---|---|
| `make slice-place` | slice flow, synthesis to detailed placement, in `build/ha_slice/` |
| `make top-place` | top flow to detailed placement against the slice's views, in `build/ha_top/` |
| `make check-slice`, `make check-top` | own checks on the placed databases |
| `make check-selftest` | each own check fails on its bad input in `tests/cases/` |
| `make model` | both Murphi models with rumur (outside CI, about 6 minutes) |
| `make pictures` | small layout pictures of both placed databases |

Each flow stage reruns only when the content of its inputs changes. `build/`
may be a link to a cache folder.

## Tools

The project needs these tools on the machine:

- `signoff`, the sign-off command; only SIGNOFF PASS from it is a sign-off,
- OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, OpenROAD and
  Yosys with `read_slang`,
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
| `signoff/` | sign-off configurations; the `*.limits.toml` files are the specification's limits, unchanged |
| `doc/` | specification, interface, design review, models |
| `runs/` | run table and records |
| `tests/cases/` | bad inputs for the own checks |
