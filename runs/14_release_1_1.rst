.. ============================================================================
.. 14_release_1_1.rst: the bank's hold buffers traced, and release 1.1
.. ============================================================================

==================================================================
Runs 31 to 33: the bank's hold buffers traced, and release 1.1
==================================================================

Run 31 traces the bank's hold-buffer count, which record 13 left
untraced. Run 32 is ``make signoff`` from a clean clone of release 1.1,
and run 33 is ``signoff run --release`` on all six levels of that build.

Run 31: the bank's hold buffers
===============================

Record 13 gave revision B's bank 146 more hold buffers once the flow read
port budgets as sign-off does (run 28: 1,395 against run 20's 1,249). That
comparison set a layout of the current flow beside one that an older flow
had built, before ``repair_free_cells`` and the other stage changes of
records 12 and 13, so it did not isolate the setting. Run 31 turned only
``budgets_as_signoff`` off and on, on three placements of revision B's
bank, with the same stage scripts each time (the stages run outside make,
four threads each). With the setting on and run 30's placement, the count
repeated run 30's exactly (1,068 buffers at the tree stage, 1,218 final).

=======================================  =======  ========  ===========  ==========
Placement                                Setting  Hold      BUFx2,       Hold-buffer
                                                  buffers   BUFx4        area (um2)
=======================================  =======  ========  ===========  ==========
run 30's placement, head's netlist       on       1,218     1,123, 95    91.6
run 30's placement, head's netlist       off      1,069     728, 341     87.9
run 20's placement                       on       1,314     1,122, 192   101.4
run 20's placement, 40 ps route gate     off      1,391     1,305, 86    103.9
run 20's netlist, placed again           on       1,421     1,336, 85    106.1
run 20's netlist, placed again, 40 ps    off      1,571     1,461, 107   117.7
=======================================  =======  ========  ===========  ==========

The setting alone moves the count by +149, -77 and -150 in the three
pairs. Without it, run 20's placement stops at global route at -20.9 ps
against the 20 ps gate, so those two runs used the old 40 ps gate. Run
28's own count of 1,395 was not rebuilt: its placement gave 1,314 and 1,421.

**Where the buffers sit.** On run 30's placement, 148 of the 149 extra
buffers lie behind ``alloc_word``, the SRAM's write data, whose library
hold time is 50 ps. A buffer is counted under the input ports that its
fan-in reaches.

============  ==========  =========  ========  =========  ===========  =======  =====
Setting       alloc_word  registers  read_row  alloc_row  alloc_valid  scan_in  wb_*
============  ==========  =========  ========  =========  ===========  =======  =====
on            908         144        78        62         10           10       0
off           760         137        79        68         10           9        2
============  ==========  =========  ========  =========  ===========  =======  =====

**The budgets are not the cause.** Both readings count each ``-min`` from
the reference register's early arrival with no pessimism credit, as
sign-off does. They differ only in which register ``at_mean_arrival``
picks: on the SDC's reading before parasitics, or after each update. At
the tree stage the two registers' early arrivals at FF differ by 1.1 ps
(98.32 and 97.22 ps), and on the final layouts by 0.3 to 0.7 ps, neither
always nearer sign-off's own pick. The worst ``alloc_word`` hold before
repair is -69.3 ps without the setting and -70.4 ps with it. Restating
only the inputs at the tree stage gave 1,084 buffers, only the outputs
1,051, both 1,068 and neither 880. A shift of about 1 ps on 128 ports is
worth about a tenth of a buffer each; the count follows hold repair's
choice of cells instead. The run without the setting found its rows
packed and took 341 of the slower BUFx4 (16 to 19 ps each, against 11 to
12 ps for BUFx2), so the same delay took fewer cells, and the hold-buffer
area differs by only 3.7 um2. Any change of setup repair's starting point
moves the count by about 150 cells either way.

**Sign-off does not need all of them.** The layout without the setting
passed sign-off's slack check (``--only slack``) with a worst hold of
+8.4 ps at FF (``alloc_word[4]`` to the SRAM's ``wdata_in[4]``). Both
flows pad ``alloc_word`` beyond the flow's 10 ps aim: at sign-off, 104 of
the 128 write-data ends of run 30's layout have 20 ps or more, with a mean
of 30.2 ps. A trial ECO in a scratch copy, not in the project, removed
the hold buffer nearest each input end with 18 ps or more wherever the
worst hold through it stayed at 10 ps or more at both corners: 1,218
buffers became 1,088 and ``--only slack,electrical`` passed, with +8.2 ps
of hold at FF and +24.3 ps of setup at SS. It is not part of release 1.1.
No committed script rebuilds that trial, so its figures cannot be rebuilt
from the repository.

``budgets_as_signoff`` stays: it lets the bank's routing start at the
common 20 ps gate, and reads within 1 ps of sign-off. Record 13's
statement that the setting added 146 hold buffers is corrected here. Not
run in run 31: a whole sign-off of any of these layouts, flat timing, the
top, ``rob_commit``, GDS and DRC. Figures through the SRAM rest on its
typical-only view and are estimates.

Run 32: ``make signoff`` of release 1.1
=======================================

``make signoff`` ran from a clean clone of commit f813712 with the lock
beside it and an empty HOME, from 02:58 to 05:03 UTC: 125 minutes, on a
machine shared with run 31 and, in its second hour, with the release runs
of run 33. It built revision A's layouts and views, then revision B's,
with revision A's sign-off and own checks beside revision B's build, and
ran every step to the end:

::

   SIGNOFF PASS rob_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rob_commit: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS fumarole_rob: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS rob_bank-b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rob_commit-b: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS fumarole_rob-b: 32 passed; not applicable: antenna, faults
   signoff_all: 48 passed, 0 failed, 126 minutes

The lock item passed at every level, and revision B's frozen item found no
change of ports, pins, pin order, outline or frozen placement at any level.
Every DEF equals those of runs 13 and 30 (revision A's ``rob_bank``
9c7157f4, ``rob_commit`` b8cd821d, ``fumarole_rob`` eb662f23; revision
B's 3fa8117f, bd1f0adf, 0b3c8df2), so run 32 has no rows of its own in the
run table, and its sign-off figures equal run 30's and run 13's. The
top's tree stage printed its bound again:

::

   cts_bound: clk 1018 registers, levels 7 to 8 (at most 8), mean arrival 354.3 ps (at most 375.0), skew 10.4 ps (at most 15.0)

Revision B's figures of record, per level, from this run:

=================================  ============  ============  ============
Figure                             rob_bank      rob_commit    fumarole_rob
=================================  ============  ============  ============
utilization at the floorplan       56.3%         53.2%         --
utilization placed                 59.4%         56.1%         --
placed cells                       24,068        14,118        14,943
setup slack at SS                  +23.4 ps      +15.9 ps      +69.8 ps
hold slack at FF                   +10.1 ps      +5.3 ps       +9.3 ps
frozen item                        passed        passed        passed
abstract and pin order against A   equal         equal         equal
sign-off                           PASS          PASS          PASS
=================================  ============  ============  ============

The block has 125,333 placed cells, 34.1% over revision A's 93,434. Own
checks of revision B: flat timing +44.8 ps of setup at SS and +3.2 ps of
hold at FF, the top's own clk skew at SS 21.3 ps, scan shift through all
29 chains (the longest 346 flops), the Liberty check, the reset check, the
layout check, a second GDS stream equal byte for byte at every level and
the hand-off constraints within 0.01 ps of the project's. Revision A's own
checks gave flat timing +17.1 ps and +4.0 ps and the same results as run
25.

Run 33: the release bars
========================

``signoff run --release`` ran on every level of run 32's build, each with
its own output folder, the partitions of each revision before its top
(the top's ``levels`` item reads the partitions' whole runs of run 32).
Two partition runs started during run 32 were stopped when the machine ran
short of memory, and started again once run 32's sign-off steps had
finished. The six runs took 16 to 29 minutes each:

::

   SIGNOFF PASS rob_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rob_commit: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS fumarole_rob: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS rob_bank-b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rob_commit-b: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS fumarole_rob-b: 32 passed; not applicable: antenna, faults

The release bars leave nothing open at any level. The items not applicable
are those of a plain run: no ``[frozen]`` table in revision A, no antenna
rules in the kit, no macro in ``rob_commit``, no committed partition views
and no project fault listed. At a release the extra benches with upsets do
not count, so the function figures come from each level's own bench:

========================  ==========  ==========  ============  ==========  ==========  ============
Figure                    rob_bank    rob_commit  fumarole_rob  rob_bank-b  rob_commit  fumarole_rob
                                                                            -b          -b
========================  ==========  ==========  ============  ==========  ==========  ============
lines covered             100%        100%        100%          100%        97.9%       97.4%
branches covered          100%        100%        100%          100%        93.0%       95.8%
mutants caught, of 30     30          30          29            30          26          27
control mutants, of 20    20          20          20            20          19          20
========================  ==========  ==========  ============  ==========  ==========  ============

The survivors in revision B's ``rob_commit`` are the machine-check
condition of the walk's first step (line 278 of revision B's
``rob_retire_loop.sv``), the low half's word parity
(``rob_commit_output.sv`` line 99), two terms of the failing slot's bank
select (line 116) and, among the control mutants, the reset of the spare
stage's flush (line 191). At revision B's top they are bit 0 of the machine
check's retire count, the clock inversion at committed-map row 59's clock
gate, which is revision A's one survivor too, and ``g_pc[3].older[7]``. The
lines and branches that ``rob_commit``'s own bench leaves uncovered are of
the same kind: the machine check's start of the walk, its word parity cause
and the status parity cause, which only the upset runs reach. The bench was
locked for this release, so no test was added; each survivor stays listed
in the README.

Release 1.1 is commit f813712.
