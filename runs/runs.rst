.. ============================================================================
.. runs.rst: table of the layout runs
.. ============================================================================

====
Runs
====

Each run that decided something has a record of its own in this folder.
The table below gives the figures of every run, each from the commit named
with it. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derates
and 33 ps of setup uncertainty; before the clock tree, clocks are ideal and
hold is shown unrepaired. Overflow is that of global routing, and DRC the
router's violation count; a dash marks a stage the run did not reach.

.. list-table::
   :header-rows: 1
   :widths: 8 12 10 12 9 9 9 9 9 13

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - 1
     - 3dfc90c
     - rob_bank
     - synthesis
     - +43.6
     - 0
     - --
     - --
     - --
     - 2,291
   * - 1
     - 3dfc90c
     - rob_commit
     - synthesis
     - +6.0
     - 0
     - --
     - --
     - --
     - 1,258
   * - 1
     - 3dfc90c
     - fumarole_rob
     - synthesis
     - +88.6
     - 0
     - --
     - --
     - --
     - 623
   * - 2
     - 73f4710
     - rob_bank
     - placement
     - +41.8
     - 0
     - -31.5
     - --
     - --
     - 2,483
   * - 2
     - 73f4710
     - rob_commit
     - placement
     - +15.2
     - 0
     - -10.8
     - --
     - --
     - 1,447
   * - 2
     - 73f4710
     - fumarole_rob
     - placement
     - +57.9
     - 0
     - +29.7
     - --
     - --
     - 23,904
   * - 2
     - 73f4710
     - flat
     - placement
     - +57.9
     - 0
     - --
     - --
     - --
     - --
   * - 3
     - 103dadc
     - rob_bank
     - GDS
     - +13.8
     - 0
     - +11.2
     - 0
     - 0
     - 2,663
   * - 3
     - 103dadc
     - rob_commit
     - GDS
     - -8.0
     - -271.8
     - +4.7
     - 0
     - 0
     - 1,564
   * - 3
     - 103dadc
     - fumarole_rob
     - GDS
     - +43.5
     - 0
     - +5.8
     - 0
     - 0
     - 23,848
   * - 4
     - 103dadc
     - rob_bank
     - sign-off
     - +22.6
     - 0
     - +11.0
     - 0
     - 0
     - 2,663
   * - 4
     - 103dadc
     - rob_commit
     - sign-off
     - +14.0
     - 0
     - +4.7
     - 0
     - 0
     - 1,564
   * - 4
     - 103dadc
     - fumarole_rob
     - sign-off
     - +66.2
     - 0
     - +6.3
     - 0
     - 0
     - 23,848
   * - 7
     - ab815ab
     - rob_bank
     - sign-off
     - +61.5
     - 0
     - +9.7
     - 0
     - 0
     - 2,622
   * - 7
     - ab815ab
     - rob_commit
     - sign-off
     - +6.5
     - 0
     - -0.0005
     - 0
     - 0
     - 1,563
   * - 7
     - ab815ab
     - flat
     - sign-off
     - +8.5
     - 0
     - -5.3
     - --
     - --
     - --
   * - 8
     - 6cde64e
     - fumarole_rob
     - sign-off
     - +17.2
     - 0
     - +11.5
     - 0
     - 0
     - 23,679
   * - 8
     - 6cde64e
     - flat
     - sign-off
     - +2.9
     - 0
     - +0.1
     - --
     - --
     - --
   * - 9
     - b2d458c
     - flat
     - sign-off
     - +17.1
     - 0
     - +4.0
     - --
     - --
     - --
   * - 10
     - 0507ee0
     - rob_bank
     - sign-off
     - +61.5
     - 0
     - +9.7
     - 0
     - 0
     - 2,622
   * - 10
     - 0507ee0
     - rob_commit
     - sign-off
     - +14.5
     - 0
     - +3.7
     - 0
     - 0
     - 1,562
   * - 10
     - 9af03d6
     - fumarole_rob
     - sign-off
     - +56.0
     - 0
     - +14.0
     - 0
     - 0
     - 23,659
   * - 11
     - bfe066c
     - rob_bank
     - sign-off
     - +61.5
     - 0
     - +9.7
     - 0
     - 0
     - 2,622
   * - 11
     - bfe066c
     - rob_commit
     - sign-off
     - +14.5
     - 0
     - +3.7
     - 0
     - 0
     - 1,562
   * - 11
     - bfe066c
     - fumarole_rob
     - sign-off
     - +56.0
     - 0
     - +14.0
     - 0
     - 0
     - 23,659
   * - 13
     - 397e003
     - rob_bank
     - sign-off
     - +61.5
     - 0
     - +9.7
     - 0
     - 0
     - 2,622
   * - 13
     - 397e003
     - rob_commit
     - sign-off
     - +14.5
     - 0
     - +3.7
     - 0
     - 0
     - 1,562
   * - 13
     - 397e003
     - fumarole_rob
     - sign-off
     - +56.0
     - 0
     - +14.0
     - 0
     - 0
     - 23,659
   * - 17 (B)
     - 449396c
     - rob_bank
     - sign-off
     - +16.5
     - 0
     - +10.3
     - 0
     - 0
     - 3,121
   * - 17 (B)
     - 449396c
     - rob_commit
     - sign-off
     - +2.1
     - 0
     - +5.3
     - 0
     - 0
     - 1,841
   * - 17 (B)
     - 449396c
     - fumarole_rob
     - sign-off
     - -21.7
     - -42.2
     - +14.6
     - 0
     - 0
     - 23,941
   * - 20 (B)
     - 548dfcd
     - rob_bank
     - sign-off
     - +16.5
     - 0
     - +10.3
     - 0
     - 0
     - 3,121
   * - 20 (B)
     - 548dfcd
     - rob_commit
     - sign-off
     - +2.1
     - 0
     - +5.3
     - 0
     - 0
     - 1,841
   * - 20 (B)
     - 548dfcd
     - fumarole_rob
     - sign-off
     - +46.1
     - 0
     - +14.9
     - 0
     - 0
     - 23,757
   * - 30 (B)
     - 920bbc5
     - rob_bank
     - sign-off
     - +23.4
     - 0
     - +10.1
     - 0
     - 0
     - 2,891
   * - 30 (B)
     - 920bbc5
     - rob_commit
     - sign-off
     - +15.9
     - 0
     - +5.3
     - 0
     - 0
     - 1,697
   * - 30 (B)
     - 920bbc5
     - fumarole_rob
     - sign-off
     - +69.8
     - 0
     - +9.3
     - 0
     - 0
     - 23,815
   * - 34 (B)
     - 91e6c7e
     - rob_bank
     - sign-off
     - +34.7
     - 0
     - +10.6
     - 0
     - 0
     - 2,910
   * - 34 (B)
     - 91e6c7e
     - rob_commit
     - sign-off
     - +17.5
     - 0
     - +5.1
     - 0
     - 0
     - 1,720
   * - 34 (B)
     - 91e6c7e
     - fumarole_rob
     - sign-off
     - +76.1
     - 0
     - +11.2
     - 0
     - 0
     - 23,802
   * - 35 (B1)
     - 1d2f197
     - fumarole_rob
     - sign-off
     - +76.1
     - 0
     - +11.2
     - 0
     - 0
     - 23,802
   * - 42
     - bc6865a
     - fumarole_rob
     - global route
     - -112.4
     - -268.4
     - +6.3
     - 1
     - --
     - 23,756
   * - 43
     - fb5c78a
     - fumarole_rob
     - sign-off
     - +54.0
     - 0
     - +16.9
     - 0
     - 0
     - 23,715
   * - 43 (B)
     - fb5c78a
     - fumarole_rob
     - sign-off
     - +82.6
     - 0
     - +9.7
     - 0
     - 0
     - 23,900

Synthesis slack is the synthesis tool's own timing with ideal clocks. Area
at the top includes the partitions as blocks. Run 2's flat row times the
three placed netlists together with their estimated parasitics. From run 3
on, WNS and TNS are at SS and hold at FF, both in functional mode. Run 3's
come from the flow's own extraction of the final database, and run 4's
from sign-off's extraction of the same layouts. The flat rows of runs 7 and
8 are the project's own flat timing of the final netlists of all three
levels with their extracted parasitics; their hold is at FF. So is run 9's,
on the layouts that run 10 signed off. Run 11 is ``make signoff`` from a
clean clone, which rebuilt the same layouts.

Runs 13, 17 and 20 are whole sign-off runs of revisions A and B, and
revision B's rows are marked (B). Run 20's partitions are run 17's layouts.
Run 22 is ``make signoff`` from a clean clone of commit 548dfcd; it rebuilt
the layouts of runs 13 and 20 with the same DEF checksums, so it has no
rows of its own.

Run 25 is ``make signoff`` from a clean clone of release 1.0; it rebuilt
the layouts of runs 13 and 20 with the same DEF checksums, so it has no
rows of its own. Runs 26 to 29 are attempts on single levels of revision B
(record 13), and run 30 builds them together.

Run 31 traces revision B's bank hold buffers on scratch layouts that no
sign-off run judged in full, so it has no rows (record 14). Run 32 is
``make signoff`` from a clean clone of release 1.1 (commit f813712), and
run 33 is ``signoff run --release`` on every level of run 32's build; both
judged the layouts of runs 13 and 30, rebuilt with the same DEF checksums,
so they have no rows of their own.

Run 34 builds revision B with its spare cells and revision field, and run
35 is revision B1, made from run 34's top by the metal change stage alone
(record 15). Revision B1's partitions are run 34's.

Run 36 is ``make signoff`` from a clean clone of release 1.2 (commit
a55a25a), and run 37 is ``signoff run --release`` on every level of run
36's build and on revision B1's top; both judged the layouts of runs 13,
34 and 35, rebuilt with the same DEF checksums, so they have no rows of
their own (record 15).

Runs 38 and 39 draw the mutants of every level with the benches of
release 1.2 and of release 1.3, and run 40 is ``make signoff`` from a
clean clone of release 1.3 (commit 506229a), with run 41 the release bars
on its build. None of them changes a layout: run 40 rebuilt the layouts
of runs 13, 34 and 35 with the same DEF checksums, so they have no rows of
their own (record 16).

Run 42 is revision A's top with the STATUS fix on release 1.3's scripts;
it stopped at global route. Run 43 builds both revisions with the top's
clock root at the pin and judges every level; its partitions rebuilt with
release 1.3's checksums, so only the tops have rows. Run 44 is ``make
signoff`` from a clean clone of run 43's scripts, with run 45 the release
bars on its build; both judged run 43's layouts, rebuilt with the same
checksums (record 17).
