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

**Release 1.0 (commit 35e6f37): revision A is signed off. Revision B passes
the sign-off command at every level with its frozen item, but is not signed
off**,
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
- `make signoff` from a clean clone of commit 35e6f37 with the lock beside
  it (run 25, `runs/12_release_1_0.rst`) gave SIGNOFF PASS at all six
  levels with the lock item passed, and every own check passed but
  revision B's two floorplan checks (46 passed, 2 failed). It was started
  on commit 578d7e4, stopped after 25 minutes by a fault of the driver
  script, and run again on 35e6f37 in the same build folder, whose layouts
  and views it reused (123 minutes, 148 in all).
- `make signoff` from a clean clone of commit 1a8dedc (run 23) took 98
  minutes alone on its machine and ended on revision B's floorplan check,
  and run 22, from commit 548dfcd, 134 minutes on a machine shared with
  other sign-off runs.

Figures through the SRAMs rest on their typical-only view and are
estimates.

**Since release 1.0** (runs 24 to 30, `runs/11_revision_b_area.rst` and
`runs/13_revision_b_attempts.rst`), revision B's partitions meet their
utilization targets and every own check of revision B passes. Release 1.1
is not yet made: `make signoff` from a clean checkout and the release bars
have not been run on these layouts, so revision B is not signed off.

- Revision B's partitions synthesize with the half-drive logic cells, which
  the synthesis script had barred: 56.3% and 53.2% at the floorplan, from
  61.0% and 58.5%. The block has 34.1% more placed cells than revision A.
- The flow reads port budgets that count from a reference register as
  sign-off does in every level of revision B, which took `rob_commit`'s
  worst end from +2.1 to +15.9 ps.
- The top's clock tree has its root at the clk pin and a trunk of one cell,
  and the tree stage stops when the tree exceeds 8 levels, 375 ps of mean
  arrival or 15 ps of spread.
- Each entry's status check and writeback share one carried parity
  (specification section 11.2), reviewed as findings R17 to R20.
- Revision B's three levels gave SIGNOFF PASS in run 30 at commit 920bbc5;
  revision A's layouts rebuild with the same checksums.

## Targets and results

The table below holds each target of the specification against the
measured figure of each revision, with the run and commit that gave it
(records in `runs/`). Timing is sign-off's, at SS, 0.63 V, 100 C and at
FF, with 5% OCV and 33 ps (setup) and 8 ps (hold) of uncertainty.

| Target | Specification | Revision A | Revision B |
|---|---|---|---|
| Core clock, setup at SS | 1,111 ps | +61.5 bank, +14.5 commit, +56.0 top (run 13, 397e003) | +23.4 bank, +15.9 commit, +69.8 top (run 30, 920bbc5) |
| Hold at FF | met | +9.7, +3.7, +14.0 ps (run 13) | +10.1, +5.3, +9.3 ps (run 30) |
| Recovery at SS | met | met (run 13) | met (run 30) |
| Flat timing across the hierarchy | met | setup +17.1, hold +4.0 ps (run 13) | setup +44.8 ps at SS, hold +3.2 ps at FF (run 30) |
| Retire throughput | >= 7,900 per 1,000 cycles | 8,000 (run 13) | 8,000 (run 30) |
| Retire latency | <= 5 cycles | 4 (run 13) | 5 (run 30) |
| Outline | frozen | 105.432 x 45.384, 28.968 x 101.592, 301.104 x 150.552 um | same, frozen item passed (run 30) |
| Pins and pin order | frozen | `views/` | equal to revision A at every level (run 30) |
| Utilization at floorplan | A 51%, 49%; B about 55%, 52% | 51.2%, 49.5% (run 13) | 56.3%, 53.2% (run 30), within 2 points |
| Placed cells, block | about 8% over A in B | 93,434 (run 13) | 125,333, +34.1% (run 30), missed |
| SLVT share | <= 35% of cells | 17.8% (run 13) | 15.3% (run 30) |
| Scan chains | <= 400 flops, within a level | 29 chains, longest 291 (run 13) | 29 chains, longest 346 (run 30) |
| Static IR drop, 3% per rail | 0.8% a partition, 2.2% top | 0.44%, 0.22%, 1.65% (run 13) | 0.44%, 0.21%, 1.66% (run 30) |
| Power at TT | -- | 19.6, 5.0, 92.6 mW (run 13) | 19.7, 5.5, 93.6 mW (run 30) |
| Coverage | 90% lines and branches | 100% and 100% (run 13) | bank and commit 100% and 100%, top 99.6% and 99.4% (run 30) |
| Mutants | 26 of 30, 14 of 20 control | 30/30 bank, 30/30 commit, 29/30 top (run 13) | 30/30 bank, 30/30 commit, 28/30 top (run 30) |
| Release bars | nothing open | PASS at every level (run 14) | not run on run 30's layouts; run 21 on run 20's: PASS at every level |
| Sign-off | SIGNOFF PASS at every level | PASS, PASS, PASS (runs 13 and 25) | PASS, PASS, PASS (run 30) |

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
