# Fumarole-ROB

Fumarole-ROB is the reorder buffer and eight-wide retire slice of one core
of a 64-core server processor, implemented in ASAP7 at 900 MHz. It holds
512 micro-ops in eight 64 x 64 SRAM banks and, in every cycle, allocates
eight micro-ops from rename, records twelve completions from the execution
cluster and retires eight in program order. It is built as a hierarchy:
four copies of the bank partition `rob_bank` and one commit partition
`rob_commit` under the top level `fumarole_rob`, with an AXI4-Lite port for
control and fault capture.

![Routed top level: bank partitions (blue) around the commit column, SRAMs (dark), top-level cells (orange), top-level wiring and the process-monitor keep-out (hatched)](runs/fumarole_rob_route.png)

**Status: revision A signed off.** `make signoff` in a clean clone of
commit bfe066c rebuilt every level to GDS and gave SIGNOFF PASS at every
level, and the project's own checks (flat timing, clock report, scan shift,
reset check, layout and floorplan checks) passed on the same layouts (run
11, `runs/08_fifth_chain_eco.rst`). The later bench run `cause_paths`
(commit 228a34c) was checked by the bench, simulation and mutant items of
every level (run 12), not by a whole run. The list in `signoff/pending` is
empty. Revision B is specified (section 11 of `doc/spec.rst`) and not yet
built.

## Targets and results

The table below holds each target of the specification against the latest
measured figure and the run that gave it (records in `runs/`). Timing is
sign-off's, at SS, 0.63 V, 100 C and at FF, with 5% OCV and 33 ps (setup)
and 8 ps (hold) of uncertainty.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1,111 ps | +61.5 ps bank, +14.5 ps commit, +56.0 ps top | 10 |
| Hold at SS and FF | met | +9.7 ps bank, +3.7 ps commit, +14.0 ps top (FF) | 10 |
| Flat timing across the hierarchy | met | setup +17.1 ps (SS), hold +4.0 ps (FF), both modes | 9 |
| Retire throughput | >= 7,900 per 1,000 cycles | 8,000 | bench `+test=workload` |
| Retire latency, completion at the head to retire | <= 5 cycles | 4 | bench `+test=workload` |
| SLVT share | <= 35% of cells | 16.8% bank, 21.3% commit, 19.6% top, 17.8% block | 9 |
| Utilization at RTL freeze | 51% bank, 49% commit | 51.2% / 49.5% at floorplan | 9 |
| Channels between partitions | <= 12 um | 6.0 and 10.8 um | 9 |
| Top outline | 2:1 | 301.104 x 150.552 um | 9 |
| Scan chains | <= 400 flops, within a level | 29 chains, longest 291 | 9 |
| Keep-out 25 x 25 um | no cells, no M1-M4 routing | held | 9 |
| Static IR drop, 3% per rail | 0.8% a partition, 2.2% top | 0.44%, 0.22%, 1.65% top | 10 |
| Layers | partitions M6, top M7, M8-M9 power | held | 9 |
| Coverage | 90% lines and branches | 100% and 100% | 10 |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30 and 20 of 20 bank, 30 and 20 commit, 29 and 20 top | 12 |
| Sign-off | SIGNOFF PASS at every level | PASS, PASS, PASS | 10, 11 |

Figures through the SRAMs rest on their typical-only view and are
estimates.

## Use

The project needs the installed sign-off command `signoff`, the synthesis
tool, the router, the simulator and the equivalence checker named in
`tools/README.rst`, Verilator, KLayout's Python module and Python 3 with
docutils. The build folder `build/` may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks, placement of `rob_bank` with its floorplan check, equivalence and scan shift, early sign-off of every level, project tests |
| `make layout` | every level to GDS, partition views, picture |
| `make signoff` | `make layout`, then the sign-off of every level and the own checks |
| `make flat-timing clock-report check-layout scan-shift reset-check` | the own checks on the latest layouts |
| `make synth`, `make equiv`, `make pin-order` | synthesis, equivalence with the RTL, pin order |

## Contents

| Folder | Contents |
|---|---|
| `rtl/`, `models/` | RTL of the three levels and the SRAM model |
| `tb/`, `tests/` | top-level testbench, reference model, scan and reset benches, project tests |
| `constraints/` | SDC by level and mode |
| `flow/`, `tools/` | layout stages and the tool layer |
| `signoff/`, `designs/` | sign-off configurations, locked limits and pending items |
| `scripts/` | own checks: floorplan, layout, flat timing, clocks, scan, reset, documents, CI |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, pictures and report excerpts |
