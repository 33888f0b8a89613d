# Fumarole-ROB

Fumarole-ROB is the reorder buffer and eight-wide retire slice of one core
of a 64-core server processor, implemented in ASAP7 at 900 MHz. It holds
512 micro-ops in eight 64 x 64 SRAM banks and, in every cycle, allocates
eight micro-ops from rename, records twelve completions from the execution
cluster and retires eight in program order. It is built as a hierarchy:
four copies of the bank partition `rob_bank` and one commit partition
`rob_commit` under the top level `fumarole_rob`, with an AXI4-Lite port for
control and fault capture.

![Routed top level of revision A: bank partitions (blue) around the commit column, SRAMs (dark), top-level cells (orange), top-level wiring and the process-monitor keep-out (hatched)](runs/fumarole_rob_route.png)

**Release 1.0: revision A is signed off. Revision B passes the sign-off
command at every level with its frozen item, but is not signed off**,
because its own floorplan check fails at both partitions: `rob_bank` is at
61.0% utilization at the floorplan and `rob_commit` at 58.5%, against about
55% and 52% (`signoff/pending`). Revision A's RTL was frozen at commit
bfe066c. Revision B, the machine check of specification section 11, is
built from revision A's checkout by the patches in `eco/revb`, inside
revision A's outlines, pins and partition places (`runs/10_revision_b.rst`).

- Revision A gave SIGNOFF PASS at every level with the locked outlines
  (run 13) and under the release bars (run 14), and every own check passed
  (`runs/09_freeze_handoff.rst`).
- Revision B gave SIGNOFF PASS at every level, with the frozen item passed
  (run 20, commit 548dfcd), and under the release bars (run 21). Its top
  closed once the core reset synchronizer was fenced beside `rst_n`; that
  placement also gave the top a clock tree one level shallower than run 17,
  which had missed setup by 21.7 ps and recovery by 11.6 ps.
- Revision B's own checks pass but for the floorplan check of both
  partitions. The block has 19.0% more cells than revision A, against about
  8%. Where that area went is measured by function in run 24
  (`runs/11_revision_b_area.rst`).
- Revision B's abstracts and pin orders equal revision A's at every level.
- `make signoff` from a clean clone of commit 1a8dedc with the lock beside
  it (run 23) took 98 minutes alone on its machine and gave SIGNOFF PASS at
  all six levels with the lock item passed; it ended on revision B's
  floorplan check. Run 22, from commit 548dfcd, took 134 minutes on a
  machine shared with other sign-off runs.

Figures through the SRAMs rest on their typical-only view and are
estimates.

## Targets and results

The table below holds each target of the specification against the
measured figure of each revision, with the run and commit that gave it
(records in `runs/`). Timing is sign-off's, at SS, 0.63 V, 100 C and at
FF, with 5% OCV and 33 ps (setup) and 8 ps (hold) of uncertainty.

| Target | Specification | Revision A | Revision B |
|---|---|---|---|
| Core clock, setup at SS | 1,111 ps | +61.5 bank, +14.5 commit, +56.0 top (run 13, 397e003) | +16.5 bank, +2.1 commit, +46.1 top (run 20, 548dfcd) |
| Hold at FF | met | +9.7, +3.7, +14.0 ps (run 13) | +10.3, +5.3, +14.9 ps (run 20) |
| Recovery at SS | met | met (run 13) | top +97.8 ps, core reset synchronizer (run 20) |
| Flat timing across the hierarchy | met | setup +17.1, hold +4.0 ps (run 13) | setup +20.9 ps at SS, hold +5.5 ps at FF (run 20) |
| Retire throughput | >= 7,900 per 1,000 cycles | 8,000 (run 13) | 8,000 (run 20) |
| Retire latency | <= 5 cycles | 4 (run 13) | 5 (run 20) |
| Outline | frozen | 105.432 x 45.384, 28.968 x 101.592, 301.104 x 150.552 um | same, frozen item passed (run 20) |
| Pins and pin order | frozen | `views/` | equal to revision A at every level (run 20) |
| Utilization at floorplan | A 51%, 49%; B about 55%, 52% | 51.2%, 49.5% (run 13) | 61.0%, 58.5% (run 20), missed |
| Placed cells, block | about 8% over A in B | 93,434 (run 13) | 111,226, +19.0% (run 20), missed |
| SLVT share | <= 35% of cells | 17.8% (run 13) | 14.6% (run 20) |
| Scan chains | <= 400 flops, within a level | 29 chains, longest 291 (run 13) | 29 chains, longest 346 (run 20) |
| Static IR drop, 3% per rail | 0.8% a partition, 2.2% top | 0.44%, 0.22%, 1.65% (run 13) | 0.44%, 0.27%, 1.69% (run 20) |
| Power at TT | -- | 19.6, 5.0, 92.6 mW (run 13) | 20.1, 5.9, 95.5 mW (run 20) |
| Coverage | 90% lines and branches | 100% and 100% (run 13) | bank and commit 100% and 100%, top 99.6% and 99.4% (run 20) |
| Mutants | 26 of 30, 14 of 20 control | 30/30 bank, 30/30 commit, 29/30 top (run 13) | 30/30 bank, 30/30 commit, 28/30 top (run 20) |
| Release bars | nothing open | PASS at every level (run 14) | bank PASS, commit PASS (26 of 30 mutants by its own bench), top PASS (run 21) |
| Sign-off | SIGNOFF PASS at every level | PASS, PASS, PASS (run 13) | PASS, PASS, PASS (run 20) |

## Use

The project needs the installed sign-off command `signoff`, the synthesis
tool, the router, the simulator and the equivalence checker named in
`tools/README.rst`, Verilator, KLayout's Python module and Python 3 with
docutils. The build folder `build/` may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks of both revisions, placement of `rob_bank` with its floorplan check, equivalence and scan shift, early sign-off, project tests |
| `make layout` | every level of revision A to GDS, partition views, picture |
| `make handoff` | revision A's hand-off views of every level in `build/handoff/LEVEL` (GDS, netlist, SPEF and Liberty per corner, stand-alone SDC per mode and corner, pin order, LEF) |
| `make layout-b`, `make REV=b handoff` | revision B's layouts from revision A's, and its views in `build/b/handoff/LEVEL` |
| `make signoff` | both revisions to GDS and views, the sign-off of every level and every own check, revision A first; it runs every step to the end, writes one line a step to `build/signoff-all/summary.txt` and fails if any step failed |
| `make own-checks` | every own check of one revision (`REV=b` for revision B) on its layouts as they stand |
| `make flat-timing clock-report check-layout scan-shift reset-check` | single own checks on the latest layouts (`REV=b` for revision B) |
| `make liberty-check`, `make compare-revisions` | the top's Liberty against flat timing; revision B's abstracts and pin orders against revision A's |
| `make handoff-sdc-check`, `make gds-repeat-LEVEL` | the stand-alone SDC against the project's constraints; a second stream of a level's DEF against its GDS |
| `make synth`, `make equiv`, `make pin-order`, `make area-table` | synthesis, equivalence with the RTL, pin order, revision B's area by function |

## Contents

| Folder | Contents |
|---|---|
| `rtl/`, `models/` | RTL of the three levels (revision A, frozen) and the SRAM model |
| `eco/revb/` | revision B's RTL and bench patches |
| `views/` | committed hand-off views of both revisions (generated) |
| `tb/`, `tests/` | top-level testbench, reference model, scan and reset benches, project tests |
| `constraints/` | SDC by level and mode |
| `flow/`, `tools/` | layout stages and the tool layer |
| `signoff/`, `designs/` | sign-off configurations, locked limits and pending items |
| `scripts/` | own checks: floorplan, layout, flat timing, clocks, scan, reset, documents, CI |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, pictures and report excerpts |
