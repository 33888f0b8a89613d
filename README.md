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

**Release 1.1 (commit f813712): revisions A and B are signed off.** Every
level of both revisions gives SIGNOFF PASS, with the lock item passed and,
in revision B, the frozen item passed, and every own check of both
revisions passes. Revision A's RTL was frozen at commit bfe066c. Revision
B, the machine check of specification section 11, is built from revision
A's checkout by the patches in `eco/revb`, inside revision A's outlines,
pins and partition places (`runs/10_revision_b.rst`).

- `make signoff` from a clean clone of commit f813712, with the lock beside
  it and an empty HOME (run 32, `runs/14_release_1_1.rst`), rebuilt both
  revisions with the DEF checksums of runs 13 and 30, gave SIGNOFF PASS at
  all six levels and passed every own check: 48 steps passed and none
  failed, in 125 minutes.
- `signoff run --release` on all six levels of that build (run 33):
  SIGNOFF PASS at every level, with nothing open. Under those bars the
  extra benches with upsets do not count: `rob_commit`'s own bench catches
  26 of 30 mutants (bar 85%) and the top's 27 of 30 in revision B.
- Revision B's abstracts and pin orders equal revision A's at every level.
- The block has 34.1% more placed cells than revision A, against about 8%
  (requirements, section 4): missed, see below.

Figures through the SRAMs rest on their typical-only view and are
estimates.

### Since release 1.0

Release 1.0 (commit 35e6f37, run 25, `runs/12_release_1_0.rst`) signed
off revision A only: revision B's floorplan check failed at both
partitions (61.0% and 58.5% at the floorplan). Release 1.1 changes revision
B alone; revision A's netlists, DEFs, GDS and views rebuild unchanged
(`runs/11_revision_b_area.rst`, `runs/13_revision_b_attempts.rst`,
`runs/14_release_1_1.rst`).

- **Area.** Revision B's area was measured by function (run 24). Three
  attempts followed: a shared carried parity in each entry (run 26, 20.6
  um2 saved, specification section 11.2, reviewed as findings R17 to R20),
  half-drive logic cells in revision B's partitions (run 27: 56.3% and
  53.2% at the floorplan, within the targets of about 55% and 52%), and the
  flow's reading of port budgets (run 28, no area gained).
- **Port budgets.** The flow reads budgets that count from a reference
  register as sign-off does at every level of revision B, which took
  `rob_commit`'s worst end from +2.1 to +15.9 ps and removed the bank's
  40 ps route gate.
- **The top's clock tree.** Its root is at the clk pin with a trunk of one
  cell, and the tree stage stops when the tree exceeds 8 levels, 375 ps of
  mean arrival or 15 ps of spread at SS (run 29). The top's own clk skew at
  SS went from 40.3 to 21.3 ps.
- **Bank hold buffers.** Run 31 traced the bank's hold-buffer count: it
  follows hold repair's choice of cells, not the budget setting. A trial
  outside the project removed about 130 buffers on the SRAM's write data,
  and sign-off's slack and electrical checks still passed.

### Open in release 1.1

- **Block cell count.** 125,333 placed cells, 34.1% over revision A,
  against about 8%: the half-drive gates build the same logic from more,
  smaller cells. No attempt at the count alone was made.
- **Hold margins.** Flat timing across the hierarchy gives +3.2 ps of hold
  at FF at the top's dispatch inputs, the least margin of revision B. The
  bank pads the SRAM's write data beyond the flow's aim (run 31).
- **Mutants that survive the bench alone.** Under the release bars the
  extra benches with upsets do not count (run 33). In revision B's
  `rob_commit`, four of 30 survive: the machine-check condition of the
  walk's first step, the word parity of the low half, and two terms of the
  failing slot's bank select; one control mutant, the reset of the spare
  stage's flush, survives too. At revision B's top three survive: bit 0 of
  the machine check's retire count, the clock inversion at committed-map
  row 59's clock gate (also revision A's one survivor) and
  `g_pc[3].older[7]`. The bench was locked for release 1.1, so their
  better tests are still to come.
- **Estimates.** Read paths through the SRAMs rest on the memory's
  typical-only view. The hand-off constraints pick their reference register
  on the flow's extraction, about 3 ps from sign-off's on `rob_commit`.

## Targets and results

The table below holds each target of the specification against the
measured figure of each revision, with the run and commit that gave it
(records in `runs/`). Run 32 is `make signoff` of release 1.1 at commit
f813712; it rebuilt the layouts of run 13 (revision A, commit 397e003) and
run 30 (revision B, commit 920bbc5) with the same DEF checksums, and gave
the same figures. Timing is sign-off's, at SS, 0.63 V, 100 C and at FF,
with 5% OCV and 33 ps (setup) and 8 ps (hold) of uncertainty.

| Target | Specification | Revision A | Revision B |
|---|---|---|---|
| Core clock, setup at SS | 1,111 ps | +61.5 bank, +14.5 commit, +56.0 top (run 32, f813712) | +23.4 bank, +15.9 commit, +69.8 top (run 32, f813712) |
| Hold at FF | met | +9.7, +3.7, +14.0 ps (run 32, f813712) | +10.1, +5.3, +9.3 ps (run 32, f813712) |
| Recovery at SS | met | met (run 32, f813712) | met (run 32, f813712) |
| Flat timing across the hierarchy | met | setup +17.1 ps at SS, hold +4.0 ps at FF (run 32, f813712) | setup +44.8 ps at SS, hold +3.2 ps at FF (run 32, f813712) |
| Retire throughput | >= 7,900 per 1,000 cycles | 8,000 (run 32, f813712) | 8,000 (run 32, f813712) |
| Retire latency | <= 5 cycles | 4 (run 32, f813712) | 5 (run 32, f813712) |
| Outline | frozen | 105.432 x 45.384, 28.968 x 101.592, 301.104 x 150.552 um (run 32, f813712) | same, frozen item passed (run 32, f813712) |
| Pins and pin order | frozen | `views/` (run 32, f813712) | equal to revision A at every level (run 32, f813712) |
| Utilization at floorplan | A 51%, 49%; B about 55%, 52% | 51.2%, 49.5% (run 32, f813712) | 56.3%, 53.2%, within 2 points (run 32, f813712) |
| Placed cells, block | about 8% over A in B | 93,434 (run 32, f813712) | 125,333, +34.1%, missed (run 32, f813712) |
| SLVT share | <= 35% of cells | 17.8% (run 32, f813712) | 15.3% (run 32, f813712) |
| Scan chains | <= 400 flops, within a level | 29 chains, longest 291 (run 32, f813712) | 29 chains, longest 346 (run 32, f813712) |
| Static IR drop, 3% per rail | 0.8% a partition, 2.2% top | 0.44%, 0.22%, 1.65% (run 32, f813712) | 0.44%, 0.21%, 1.66% (run 32, f813712) |
| Power at TT | -- | 19.6, 5.0, 92.6 mW (run 32, f813712) | 19.7, 5.5, 93.6 mW (run 32, f813712) |
| Coverage | 90% lines and branches | 100% and 100% at every level (run 32, f813712) | bank and commit 100% and 100%, top 99.6% and 99.4% (run 32, f813712); own bench alone: commit 97.9% and 93.0%, top 97.4% and 95.8% (run 33, f813712) |
| Mutants | 26 of 30, 14 of 20 control | 30/30 bank, 30/30 commit, 29/30 top (run 32, f813712) | 30/30 bank, 30/30 commit, 28/30 top (run 32, f813712); own bench alone: 30/30 bank, 26/30 commit, 27/30 top (run 33, f813712) |
| Release bars | nothing open | PASS at every level (run 33, f813712) | PASS at every level (run 33, f813712) |
| Sign-off | SIGNOFF PASS at every level | PASS, PASS, PASS (run 32, f813712) | PASS, PASS, PASS (run 32, f813712) |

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
