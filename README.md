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

**Status.** Revisions A and B are signed off. Every level of both gave
SIGNOFF PASS, and every own check passed, in run 43 at commit fb5c78a and
in run 44, `make signoff` from a clean clone of that commit; `signoff run
--release` passed at every level of both revisions on run 44's build (run
45). Commits after fb5c78a change documents, run records and pictures
only. The partitions' layouts have the checksums of release 1.3 (commit
506229a, the last numbered release); the tops' layouts are those of
commit fb5c78a. What is not done is listed under Open below.

Revision A's RTL is in `rtl/`; it last changed at commit bc6865a, after
its freeze (specification section 10.3). Revision B, the machine check of
specification section 11, is built from revision A's checkout by the
patches in `eco/revb`, inside revision A's outlines, pins and partition
places (`runs/10_revision_b.rst`).

- Every level of revision B carries spare cells, placed at the floorplan
  before the logic, so that a fix can be made in metal alone
  (specification section 12). Spare flops are scan flops on the clock tree
  and in the chains. The ID register's revision field is driven by eight
  tie cells, each beside a spare tie of the other value. Revision A
  carries no spare cells: a fix to its silicon needs new base layers.
- Revision B's abstracts and pin orders equal revision A's at every level.
- Revision B has 35.1% more placed cells than revision A (run 43). The
  requirements' estimate of about 8% is corrected to this measured size,
  by level, in specification section 10.2; it was not met.

### Benches

- The memory model (`models/fakeregfile_64x64.sv`) has an upset port: a
  bench names a bank, row and bit through the model's package, and the
  instance that holds the bank inverts the bit. The own bench makes the
  word upsets of specification section 11.5 this way, in every netlist.
- A run may chain tests (`+test=fill,flush_late`). Revision B's own bench
  has twelve runs; the twelfth is the word upset run (`upset_word`,
  `upset_capture`, `upset_rate`, `upset_walk`, `upset_random`, and in
  revision B1 `mc_overflow`).
- `scripts/mutant_outputs.sh` compares every defined output of the top
  with and without a mutant over the own runs.

### Revision B1: a metal-only change

Revision B1 makes MC_STATUS[1] a sticky overflow bit and reads revision
8'h1B (interface section 7.4). It is a drill, not a delivered revision.
Its RTL and bench changes are the patches in `eco/revb1`, and
`eco/revb1/edits.tcl` holds the change as nine edits of the final netlist
of release 1.3's revision B top, which `make REV=b metal-eco` applies with
the metal change stage `flow/metal_eco.tcl`: it maps the edits onto the
nearest free spares of the right kind, routes the changed nets and writes
the database, DEF, netlist and GDS (`runs/15_release_1_2.rst`, run 35).
The edits name nets that the present top does not have, so the change
runs at commit 506229a only and `make signoff` leaves it out. Revision
B1's RTL, bench, synthesis and early sign-off are in CI. Its figures are
those of release 1.3.

- Seven spare cells are used (one scan flop, two NAND2, an AND2, two OR2
  and a NOR2) and one revision bit is flipped. Sign-off's frozen item
  counts 0 base-layer changes, 1 cell added, 1 removed, 0 moved and 18
  nets routed again: the added and removed cells are the revision bit's
  tie pair as its netlist sees them, since bit 12 takes the spare tie
  beside its own (run 35).
- The changed netlist is proved equal to revision B1's RTL
  (`make REV=b1 equiv-metal-eco`), and the bench's run `+test=mc_overflow`
  passes on it and fails on revision B's RTL.
- The top gives SIGNOFF PASS with the frozen item passed: base layers,
  ports, pins, pin order and outline are revision B's (run 35). Setup at
  SS is +76.1 ps and hold at FF +11.2 ps, as in revision B at release 1.3.

### Releases

| Release | Commit | Record |
|---|---|---|
| 1.0 | 35e6f37 | `runs/12_release_1_0.rst` |
| 1.1 | f813712 | `runs/14_release_1_1.rst` |
| 1.2 | a55a25a | `runs/15_release_1_2.rst` |
| 1.3 | 506229a | `runs/16_release_1_3.rst` |

### Open

- **Probe draw.** The mutant draw with `--seed 2` has not been run on the
  present tops; it last ran on release 1.3's layouts (run 39).
- **Metal changes.** Drill B1 runs on release 1.3's top only and has not
  been repeated on the present one. A change in a partition, which must
  also write its views again, is untried, and only one revision bit has
  been flipped, from 0 to 1.
- **Hold margins.** `rob_commit` keeps +5.1 ps of hold at FF, revision
  B's top +9.7 ps, and flat timing +4.0 ps in revision A and +5.2 ps in
  revision B (run 43); the bank pads the SRAM's write data beyond the
  flow's aim (run 31). Run 31's trial removal of bank hold buffers was
  made in a scratch copy, and no committed script rebuilds its figures.
- **Mutants out of any test's reach.** Three survivors are left, each
  shown by a run over the own bench's stimulus and a reason, not proved
  (run 39): the clock inversion at committed-map row 59's clock gate (every
  top, default draw, run 43), the lost reset of the spare stage's
  flush (`rob_commit` of revision B, a control mutant) and, in the probe
  draw, the inversion of a bank memory's write clock (both revisions'
  `rob_bank`).
- **Status upsets.** They are injected by a bind, in `rob_commit`'s extra
  bench alone, and do not count at a release; no survivor needs them.
- **The bench model's STATUS check** accepts fields from different cycles
  over a six-cycle window. The run `status_walk` checks exact values
  around a flush only; `full`, occupancy changes by retire, mispredict
  flushes and AXI back-pressure are not covered by it.
- **Memory.** Give `make signoff` the machine to itself: revision A's top
  sign-off ran out of memory beside release runs (run 36), and `make
  signoff` alone peaked at 30.9 GB in run 44 and 34.4 GB in run 40.
- **Small debts of the flow.** `read_extraction` stands in both
  `flow/eco.tcl` and `flow/metal_eco.tcl`, so that release 1.2's layouts
  rebuild from the scripts that made them. `make -j4 REV=b handoff` on a
  build with stale synthesis stamps has run two rules on one synthesis at
  the same time; clean builds have not met it, and its cause is not found.
- **Estimates.** Read paths through the SRAMs rest on the memory's
  typical-only view. The hand-off constraints pick their reference register
  on the flow's extraction, about 3 ps from sign-off's on `rob_commit`.

## Targets and results

The table below holds each target of the specification against the
measured figure of each revision, with the run and commit that gave it
(records in `runs/`). Revision B1's runs 35, 40 and 41 were made on
release 1.3's revision B top. Timing is sign-off's, at SS, 0.63 V, 100 C and at FF, with 5% OCV and 33 ps (setup)
and 8 ps (hold) of uncertainty.

| Target | Specification | Revision A | Revision B | Revision B1, release 1.3 |
|---|---|---|---|---|
| Core clock, setup at SS | 1,111 ps | +61.5 bank, +14.5 commit, +54.0 top (run 43, fb5c78a) | +34.7 bank, +17.5 commit, +82.6 top (run 43, fb5c78a) | +76.1 top (run 35, 1d2f197) |
| Hold at FF | met | +9.7, +3.7, +16.9 ps (run 43, fb5c78a) | +10.6, +5.1, +9.7 ps (run 43, fb5c78a) | +11.2 ps top (run 35, 1d2f197) |
| Recovery at SS | met | met (run 43, fb5c78a) | met (run 43, fb5c78a) | met (run 35, 1d2f197) |
| Flat timing across the hierarchy | met | setup +15.6 ps at SS, hold +4.0 ps at FF (run 43, fb5c78a) | setup +56.1 ps at SS, hold +5.2 ps at FF (run 43, fb5c78a) | setup +47.1 ps at SS, hold +5.2 ps at FF (run 35, 1d2f197) |
| Retire throughput | >= 7,900 per 1,000 cycles | 8,000 (run 43, fb5c78a) | 8,000 (run 43, fb5c78a) | 8,000 (run 35, 1d2f197) |
| Retire latency | <= 5 cycles | 4 (run 43, fb5c78a) | 5 (run 43, fb5c78a) | 5 (run 35, 1d2f197) |
| Outline | frozen | 105.432 x 45.384, 28.968 x 101.592, 301.104 x 150.552 um (run 43, fb5c78a) | same, frozen item passed (run 43, fb5c78a) | same; base layers, ports, pins and pin order of revision B (run 35, 1d2f197) |
| Pins and pin order | frozen | `views/` (run 43, fb5c78a) | equal to revision A at every level (run 43, fb5c78a) | equal to revision B (run 35, 1d2f197) |
| Utilization at floorplan | A 51%, 49%; B about 55%, 52% | 51.2%, 49.5% (run 43, fb5c78a) | 56.6%, 53.7% with spare cells, within 2 points (run 43, fb5c78a) | as B |
| Placed cells, block | B: measured size, section 10.2 | 93,726 (run 43, fb5c78a) | 126,584, +35.1%, of them 1,077 spare cells (run 43, fb5c78a); the estimate of about 8% was corrected, not met | as B at release 1.3 |
| Spare cells | every level of B | none | 162, 133 and 296 cells; 14.8, 14.1 and 26.7 um2 (run 43, fb5c78a); the top's 296 and 26.7 um2 hold the revision field's 8 spare ties beside the 288 spare cells and 26.4 um2 of specification section 12.1 | 7 used at the top (run 35, 1d2f197) |
| SLVT share | <= 35% of cells | 19.0% (run 43, fb5c78a) | 16.2% (run 43, fb5c78a) | as B at release 1.3 |
| Scan chains | <= 400 flops, within a level | 29 chains, longest 291 (run 43, fb5c78a) | 29 chains, longest 349 (run 43, fb5c78a) | as B (run 35, 1d2f197) |
| Static IR drop, 3% per rail | 0.8% a partition, 2.2% top | 0.44%, 0.22%, 1.66% (run 43, fb5c78a) | 0.44%, 0.27%, 1.67% (run 43, fb5c78a) | 1.67% top (run 35, 1d2f197) |
| Power at TT | -- | 19.6, 5.0, 93.0 mW (run 43, fb5c78a) | 19.8, 5.6, 94.4 mW (run 43, fb5c78a) | 93.9 mW top (run 35, 1d2f197) |
| Coverage | 90% lines and branches | 100% and 100% at every level (run 43, fb5c78a) | bank and commit 100% and 100%, top 99.6% and 99.4% (run 43, fb5c78a); own bench alone under the release bars: commit 98.9% and 98.2%, top 99.6% and 99.4% (run 45, fb5c78a) | top 99.6% and 99.4%, all by its own bench (run 41, 506229a) |
| Mutants | 26 of 30, 14 of 20 control | 30/30 bank, 30/30 commit, 29/30 top, 20/20 control each (run 43, fb5c78a); the same under the release bars (run 45, fb5c78a) | 30/30 bank, 30/30 commit with 19/20 control, 29/30 top (run 43, fb5c78a); the same under the release bars (run 45, fb5c78a) | 29/30 top under the release bars (run 41, 506229a) |
| Release bars | nothing open | PASS at every level (run 45, fb5c78a) | PASS at every level (run 45, fb5c78a) | PASS at the top (run 41, 506229a) |
| Sign-off | SIGNOFF PASS at every level | PASS, PASS, PASS (run 43, fb5c78a; run 44, fb5c78a) | PASS, PASS, PASS (run 43, fb5c78a; run 44, fb5c78a) | PASS at the top (run 40, 506229a) |

## Use

The project needs the installed sign-off command `signoff`, the synthesis
tool, the router, the simulator and the equivalence checker named in
`tools/README.rst`, Verilator, KLayout's Python module and Python 3 with
docutils. The build folder `build/` may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, mutants and coverage at every level of revisions A and B, and lock, design and bench of revision B1's top; placement of `rob_bank` with its floorplan check, equivalence and scan shift; synthesis and early sign-off of every level of revisions A and B and of revision B1's top; the reset check and the project tests. 29 steps took 6 minutes 40 seconds on a clean clone of commit fb5c78a with the machine otherwise idle |
| `make layout` | every level of revision A to GDS, partition views, picture |
| `make handoff` | revision A's hand-off views of every level in `build/handoff/LEVEL` (GDS, netlist, SPEF and Liberty per corner, stand-alone SDC per mode and corner, pin order, LEF) |
| `make layout-b`, `make REV=b handoff` | revision B's layouts from revision A's, and its views in `build/b/handoff/LEVEL` |
| `make revb1-source`, `make REV=b1 synth-fumarole_rob`, `make REV=b metal-eco`, `make REV=b1 equiv-metal-eco` | revision B1's sources, the synthesis of its RTL, and, at commit 506229a, the metal change of revision B's top and its proof against the RTL |
| `make signoff` | both revisions to GDS and views, the sign-off of every level and every own check, revision A first; it runs every step to the end, writes one line a step to `build/signoff-all/summary.txt` and fails if any step failed |
| `make own-checks` | every own check of one revision (`REV=b` for revision B) on its layouts as they stand |
| `make flat-timing clock-report check-layout scan-shift reset-check` | single own checks on the latest layouts (`REV=b` for revision B) |
| `make liberty-check`, `make compare-revisions` | the top's Liberty against flat timing; revision B's abstracts and pin orders against revision A's |
| `make handoff-sdc-check`, `make gds-repeat-LEVEL` | the stand-alone SDC against the project's constraints; a second stream of a level's DEF against its GDS |
| `make synth`, `make equiv`, `make pin-order`, `make area-table` | synthesis, equivalence with the RTL, pin order, revision B's area by function |
| `scripts/mutant_outputs.sh RUN_DIR MUTANT TB_DIR RUNS` | whether a mutant of a sign-off run changes any defined output of the top over the given bench runs, from three seeds |

## Contents

| Folder | Contents |
|---|---|
| `rtl/`, `models/` | revision A's RTL of the three levels, last changed at commit bc6865a (specification section 10.3), and the SRAM model |
| `eco/revb/`, `eco/revb1/` | revision B's RTL and bench patches; revision B1's patches and metal edits |
| `views/` | committed hand-off views of both revisions (generated) |
| `tb/`, `tests/` | top-level testbench, reference model, scan and reset benches, project tests |
| `constraints/` | SDC by level and mode |
| `flow/`, `tools/` | layout stages and the tool layer |
| `signoff/`, `designs/` | sign-off configurations, locked limits and pending items |
| `scripts/` | own checks: floorplan, layout, flat timing, clocks, scan, reset, documents, CI |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, pictures and report excerpts |
