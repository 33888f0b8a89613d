.. ============================================================================
.. 10_revision_b.rst: revision B in revision A's outlines
.. ============================================================================

==================================================
Runs 15 to 22: revision B in revision A's outlines
==================================================

Revision B is built from revision A's checkout by the patches in
``eco/revb``, which ``make revb-source`` applies to a copy in
``build/b/src``. ``make REV=b`` builds that copy with the same stages into
``build/b``. Its floorplan stage takes the die from revision A's final DEF,
places pins, macros, taps and grid with the level's own procedures, and
stops unless every pin shape and macro place equals revision A's:

::

   floorplan_frozen: 520 pins and 2 macros compared, 0 differ       (rob_bank)
   floorplan_frozen: 1147 pins and 0 macros compared, 0 differ      (rob_commit)
   floorplan_frozen: 1355 pins and 5 macros compared, 0 differ      (fumarole_rob)

The partitions' cells are placed again inside the frozen outlines; at the
top the five partition instances keep their places and only the top's own
cells are placed again. Revision B's netlists add 23% cells to the bank
partition, 15% to the commit partition and 15% to the top's own cells,
against the specification's estimate of 8% over the block. The status
parity of each entry is written through the twelve-port writeback select
as a ninth bit, which is about 200 um2 of the bank partition's 443 um2
growth. The table below gives the cell counts.

==================  ===========  ===========  =========
Level               Revision A   Revision B   Growth
==================  ===========  ===========  =========
rob_bank, placed    17,106       20,956       +22.5%
rob_commit, placed  11,158       12,858       +15.2%
top's own, placed   13,852       16,263       +17.4%
block, placed       93,434       112,945      +20.9%
bank flops          1,164        1,292
commit flops        1,337        1,729
==================  ===========  ===========  =========

Run 15
======

The first build stopped the bank partition at its route gate, at -25.1 ps
of setup at global route. The worst paths were the feedthrough from
``head_row`` to ``head_triple``, which now passes the status parity
error, and the flow reads it about 36 ps below sign-off (record 09).
Revision B's own settings (``flow/settings/b``) let that partition start
detailed routing within 40 ps; its final sign-off setup slack is +16.5 ps.

Three changes followed the first build. The upset test of a status flop in
an entry's first cycle in the window (A2) found the machine check one cycle
late: the retire loop counted its window from a second register of the
tail, so a group joined it in A3. Revision B's loop now counts from the
tail pin, as specification section 4.2 states, with 10 fewer flops. The
top's stages after the floorplan now follow the partitions' timing views,
so the top was placed again on revision B's views. And the own clock
report found aclk 33.8 ps after the hierarchy's mean clk arrival at SS,
over its 30 ps bound, because the top's own clk registers arrive 25 ps
after the partitions'. The tree stage now aims aclk 25 ps ahead of the
top's own registers in revision B.

Run 16
======

Whole sign-off of revision B's partitions at commit 2eed2d0, with
``--record``:

::

   PASS  frozen       4 of 4 items passed
   SIGNOFF PASS rob_bank-b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       4 of 4 items passed
   SIGNOFF PASS rob_commit-b: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

The top's first whole run (commit d098c46) failed three items. Its frozen
item found the reset port buffer moved, whose name the list of the top's
own cells had left out; the list now names it. Its levels item found that
no partition run had judged the partitions' GDS, because the partitions
had been streamed again after run 16 with new cell dates in the GDS
(their DEFs are unchanged). Its slack item is the subject of the next
section.

Run 17
======

Run 17 is the whole sign-off of every level of revision B at commit
449396c, with the bench's flush sweep (commit 054596e), on the final
layouts, and the own checks on the same layouts. The partitions pass.
The top is open on the two slack items in ``signoff/pending``:

::

   PASS  frozen       4 of 4 items passed                                   (rob_bank-b, rob_commit-b)
   SIGNOFF PASS rob_bank-b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rob_commit-b: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   PASS  frozen       6 of 6 items passed, 267 s
   PASS  rebuilt      7 of 7 items passed, 10 s
   OPEN  slack        37 of 39 items passed, 184 s
           fail recovery/func/SS: -0.011633 ns (at least 0), rst_n to u_core_reset.stage2$_DFF_PP0_/RESETN
           fail setup/func/SS: -0.021688 ns (at least 0), disp_payload[280] to u_alloc.group_parity[9]$_DFF_P_/D; 5 of 4187 endpoints miss
   PASS  levels       2 of 2 items passed, 0 s
   SIGNOFF OPEN fumarole_rob-b (not signed off): 30 passed; open: slack; not applicable: antenna, faults, record

The word parity of each dispatch slot is formed at the top from the
dispatch pins, which arrive 420 ps after the mean clock arrival, through
five XOR levels into ``u_alloc.group_parity``, whose clock comes through
the allocation's clock gate. The same port nets feed the payload
registers, whose hold at FF drew three hold buffers onto the shared net
ahead of the parity tree, and the tree's own fast bits drew three more.
The reset recovery miss follows from the top's larger clock tree: the
reset inputs' 500 ps bound counts from the mean clk arrival, which is
420 ps at SS in revision B, and the 109 ps from ``rst_n`` to the
synchronizer no longer fits. Both are open. The likely fixes are to form
the word parity from the registered payload, one stage later, and to
place the two reset synchronizers beside their pins; neither was tried.

The table below gives revision B's sign-off figures of every level (run
17). The top's power counts each partition with its own run's. Of the
top's mutants, the clock-gate inversion of map row 59 survives as in
revision A, and a stuck-at in the selection of a failing word's PC in
``rob_commit`` survives there, since the word upset runs of the top's
extra bench never put the failing word in that slot.

=========================  ==========  ==========  ============
Figure                     rob_bank    rob_commit  fumarole_rob
=========================  ==========  ==========  ============
setup slack, SS            +16.5 ps    +2.1 ps     -21.7 ps
recovery slack, SS         met         met         -11.6 ps
hold slack, FF             +10.3 ps    +5.3 ps     +14.6 ps
static drop, VDD           0.44%       0.27%       1.69%
power, TT                  20.1 mW     5.9 mW      96.3 mW
mutants caught, all        30 of 30    30 of 30    28 of 30
frozen item                pass        pass        pass
verdict                    PASS        PASS        OPEN
=========================  ==========  ==========  ============

The own checks on the final layouts of revision B:

=============================  ==================================================
Check                          Result
=============================  ==================================================
flat timing, func              setup -1.4 ps at SS (``disp_payload[280]`` to
                               ``group_parity[9]``), hold +5.5 ps at FF: FAIL
flat timing, shift             setup +1,789.9 ps, hold +5.5 ps: pass
clock report                   aclk +7.8 ps from the clk mean at SS, +10.5 ps at
                               FF: pass (before the aclk aim: +33.8 ps, FAIL)
layout check                   15.2% SLVT over 112,945 cells: pass
scan shift                     29 chains, longest 346: pass
reset check                    RTL and netlists: pass
floorplan check                ``rob_bank`` 61.0% at floorplan and 64.3% placed,
                               ``rob_commit`` 58.5% and 61.4%, against about 55%
                               and 52%: FAIL; the top passes
abstracts and pin orders       every level equal to revision A's: pass
Liberty against flat timing    worst difference +3.11 ps: pass
=============================  ==================================================

The floorplan check's miss is the bank partition's growth: the status
parity select and check add 443 um2 of cells to a partition whose outline
was sized for 205 um2 (specification section 10.2). The layouts still
route without violations at 64% placed utilization.

Run 18
======

Run 18 is ``signoff run --release`` on revision B. At release the extra
benches do not count, so the upset runs no longer kill the parity
mutants. Both partitions ran at commit d098c46, and the patched copy of
the bench was refreshed in the middle of both runs, after their bench
items. ``rob_bank`` passed (30 items). ``rob_commit`` caught 25 of 30
mutants against the release bar of 85%: four of the survivors
sit in the word parity check and the machine-check walk, which only the
upset runs reach, and the fifth is the flush-slot select that the sweep
of commit 054596e now catches. The top's release run was not made in
this stop.

Run 19
======

Run 19 is ``make signoff`` in clean clones, as a new user would run it.
The first, at commit 2eed2d0, signed off revision A's partitions and then
stopped at the top: its ``rebuilt`` item found no built views, because
``make signoff`` did not build them, and its run was killed for memory
while four other sign-off runs shared the machine. ``make signoff`` now
builds the hand-off views before the sign-off of each revision (commit
c277662). A second clone was stopped for the same memory reason. A third,
at commit 449396c, was started alone beside revision B's top run; its
time and verdicts are not in this record.

Run 20
======

Run 20 closes revision B's top, with two changes to the flow at commit
699dbe9.

- **Reset synchronizer at its pin.** The reset inputs' bound of 500 ps
  counts from the mean clock arrival at SS, which leaves about 80 ps for
  the wire and gates after ``rst_n``. Run 17's placement drew the core
  synchronizer 90 um north, toward its loads, behind two repair buffers and
  a wire buffer. An exclusive fence of three rows (4.32 x 0.81 um) beside
  the pin now holds its two flops and the gate on their clear pins
  (``flow/settings/b/fumarole_rob.tcl``). ``floorplan_frozen.tcl`` places a
  revision's fences after the frozen comparison.
- **Spare hold buffers out by ECO.** On run 17's extracted layout, the three
  hold buffers at the end of each word parity tree had 60 ps of hold slack
  at FF behind them; repair on global routes had added them against
  estimated wires. Where a level sets ``eco_setup_aim``, the ECO stage now
  takes out, for each end under that aim at SS, the hold buffer nearest to
  it on its worst path, if the hold slack through it stays at
  ``eco_unbuffer_hold_aim`` or more at both corners. On run 17's final
  database this gave the worst parity end +22 ps in one round and +60 ps in
  two (flow figures). Revision A's levels do not set the aim, and their
  rebuilt ECO databases have the same checksums as before.

With the fence, placement gave a different clock tree at the top: one
level fewer (mean clk arrival 380 ps against 435 ps at the tree stage) and
1,732 hold buffers against 3,046. The ECO stage then found no end under its
aim and removed nothing. The top's result is therefore a placement that
happened to give a shallower tree, not a controlled change to the tree. A
new placement of revision B's top should be checked for the tree's depth.

The top's whole run with the inputs of commit 548dfcd (layout of 699dbe9;
it ran from 25650b3 with that commit's ``runs/signoff.csv`` rows not yet
committed) gave SIGNOFF PASS, with the pending rows removed and the frozen
exceptions cut to the cells that move. The partitions ran at commits a52fa44 (``rob_commit``) and
25650b3 (``rob_bank``), whose inputs for them equal 548dfcd's:

::

   PASS  slack        39 of 39 items passed                (recovery +97.8 ps, setup +46.1 ps)
   PASS  frozen       6 of 6 items passed
   PASS  rebuilt      7 of 7 items passed
   PASS  levels       2 of 2 items passed
   PASS  mutants      2 of 2 items passed                  (28 of 30, 20 of 20)
   SIGNOFF PASS fumarole_rob-b: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS rob_bank-b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rob_commit-b: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

The partitions' layouts are those of run 17 (same DEF and netlist
checksums); their GDS files were streamed again with new dates, so both
were signed off again for the top's power, drop and levels items. The word
parity ends now have +60.9 ps (``disp_payload[447]`` to
``group_parity[14]``), and the worst end of the top is a writeback path
into a bank at +46.1 ps.

=========================  ==========  ==========  ============
Figure (run 20)            rob_bank    rob_commit  fumarole_rob
=========================  ==========  ==========  ============
setup slack, SS            +16.5 ps    +2.1 ps     +46.1 ps
recovery slack, SS         met         met         +97.8 ps
hold slack, FF             +10.3 ps    +5.3 ps     +14.9 ps
static drop, VDD           0.44%       0.27%       1.69%
power, TT                  20.1 mW     5.9 mW      95.5 mW
placed cells               20,956      12,858      14,544
mutants caught, all        30 of 30    30 of 30    28 of 30
frozen item                pass        pass        pass
verdict                    PASS        PASS        PASS
=========================  ==========  ==========  ============

The block has 111,226 placed cells, 19.0% over revision A's 93,434. The
own checks on these layouts: flat timing +20.9 ps setup at SS and +5.5 ps
hold at FF (pass); clock report aclk -3.5 ps from the clk mean at SS and
+0.9 ps at FF (pass); layout check 14.6% SLVT (pass); scan shift through 29
chains, longest 346 (pass); reset check (pass); the top's Liberty views
against flat timing, worst difference +2.65 ps (pass); abstracts and pin
orders equal to revision A's at every level (pass). The floorplan check
still fails at the partitions (61.0% and 58.5%), as in run 17.

A first attempt at commit cafecbb moved the upset runs into the main bench
of ``rob_commit`` and the top, so that the release bars would count them.
Sign-off's design item refused it (``rob_commit-b``: 19 runs against at
most 12, and two binds through which the bench reaches inside the design),
and commit a52fa44 returned them to the extra benches.

Run 21
======

Run 21 is ``signoff run --release`` on revision B, with the inputs of
commit 548dfcd (``rob_commit`` ran at 25650b3, ``rob_bank`` at 548dfcd
with the documents of this record still uncommitted):

::

   SIGNOFF PASS rob_commit-b: 29 passed   (release; mutants 26 of 30 by its own bench, bar 85%)
   SIGNOFF PASS fumarole_rob-b: 32 passed (release; mutants 27 of 30 by its own bench)
   SIGNOFF PASS rob_bank-b: 30 passed    (release; mutants 30 of 30, lines and branches 100%)

At ``rob_commit`` the flush-slot select that run 18 left alive is now
caught by the bench's sweep (commit 054596e). The four survivors sit in
the word parity check and the machine-check walk, which only the upset
runs reach. Coverage at release is 97.9% of lines and 93.0% of branches at
``rob_commit`` and 97.4% and 95.8% at the top, from the own bench alone.

Run 22
======

Run 22 is ``make signoff`` in a clean clone, with an empty ``HOME``, as a
new user would run it. Earlier clones this session did not finish: one of
commit 8f74431 was stopped when the upset runs went back to the extra
benches, one of a52fa44 passed revision A's partitions and was then killed
for memory at revision A's top, while five other sign-off runs shared the
machine, and one of 25650b3 was stopped at once, since its
``runs/signoff.csv`` still held run 17's figures of revision B's top. The
clone of commit 548dfcd started at 16:22 UTC and is the run recorded here.

It ran for 134 minutes, alone on the machine after its first hour, and
rebuilt every layout of both revisions with the same DEF checksums as the
layouts of runs 13 and 20. Its verdicts:

::

   SIGNOFF PASS rob_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rob_commit: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS fumarole_rob: 30 passed; not applicable: lock, frozen, antenna, faults
   SIGNOFF PASS rob_commit-b: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rob_bank-b: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS fumarole_rob-b: 31 passed; not applicable: lock, antenna, faults
   check_floorplan: FAIL rob_bank, 2 findings                  (revision B: 61.0% at floorplan, 64.3% placed)

The lock item has nothing to compare in a clone that has no lock beside
it. Every own check passed for revision A. For revision B, flat timing,
the clock report, the layout check, scan shift and the reset check passed,
and the floorplan check of ``rob_bank`` failed on its utilization, as in
runs 17 and 20. That failure ends ``make signoff`` with an error, so the
floorplan check of revision B's ``rob_commit`` (58.5% in run 20) did not
run in this clone.

Margins that revision B takes
=============================

.. margins.rst: setup margins that revision B takes at SS
.. ============================================================================

Margins that revision B takes
=============================

The paths below are revision A's twenty worst setup ends of ``rob_commit``
at SS, the twenty worst ends of its retire loop, and the three worst ends
that only revision B has in each partition and at the top, all timed on the
final layouts of both revisions. A partition's figures come from that
revision's own sign-off slack table (``timing/func/SS/sta.tsv``), and the
loop's from flat timing at SS of every level's routed netlist with its
extracted parasitics under the top's constraints. In the loop rows, B's
figure is the same start and end, "end" is B's worst path into the same
register, and the commit share is the end register's sign-off slack in that
revision's ``rob_commit``. A new end also shows its worst copy in the flat
design. Revision B's top has no sign-off table here, so its new ends carry
flat figures alone. The touched column follows B's RTL patch. Both
partitions of revision B pass sign-off. The patch leaves the ``head_row``
and ``read_row`` output paths alone, and the worst of them moves from 14.5
to 20.8 ps. The worst end of B's ``rob_commit`` is the new ``spare_pc``
register at 2.1 ps, below the 15 ps that the flows aim at (``setup_margin``)
but 215 ps clear in the flat design, because the ``read_word`` budget is
conservative. On the loop, the entry's parity check adds five XOR levels
ahead of the select. The worst bank share at ``head_triple`` falls from 62.8
to 27.7 ps, and the worst flat loop end from 189.6 to 126.1 ps
(``first_bank_q[4]``, from ``status_q[4]`` of bank 6 entry 33). Note that
the worst flat path into the loop registers now starts at allocation's
``commit_tail`` and enters through the ``tail`` pin, with 105.5 ps where
revision A had 504.7 ps into ``tail_q``. Every path must keep 0 ps or more
at sign-off and in flat timing, whose figures include the 33 ps uncertainty.

The table gives each path with its slacks in ps.

.. list-table::
   :header-rows: 1
   :widths: 30 16 26 16 12

   * - Path
     - A slack
     - Touched by B
     - B slack
     - Slack to keep
   * - ``head_row_n_q[2][5]`` to ``head_row[17]``
     - 14.5
     - no, but in the bank the row also selects ``head_parity_err``
     - 24.9
     - ≥ 0, flow aim 15
   * - ``head_row_n_q[3][4]`` to ``head_row[22]``
     - 14.9
     - no, but in the bank the row also selects ``head_parity_err``
     - 24.7
     - ≥ 0, flow aim 15
   * - ``read_row_n_q[3][1]`` to ``read_row[19]``
     - 15.6
     - no
     - 24.2
     - ≥ 0, flow aim 15
   * - ``head_row_n_q[2][4]`` to ``head_row[16]``
     - 16.0
     - no, but in the bank the row also selects ``head_parity_err``
     - 24.8
     - ≥ 0, flow aim 15
   * - ``read_row_n_q[3][5]`` to ``read_row[23]``
     - 16.2
     - no
     - 24.5
     - ≥ 0, flow aim 15
   * - ``head_row_n_q[3][5]`` to ``head_row[23]``
     - 16.3
     - no, but in the bank the row also selects ``head_parity_err``
     - 25.0
     - ≥ 0, flow aim 15
   * - ``head_row_n_q[2][3]`` to ``head_row[15]``
     - 17.4
     - no, but in the bank the row also selects ``head_parity_err``
     - 25.1
     - ≥ 0, flow aim 15
   * - ``head_row_n_q[3][1]`` to ``head_row[19]``
     - 19.1
     - no, but in the bank the row also selects ``head_parity_err``
     - 24.6
     - ≥ 0, flow aim 15
   * - ``read_row_n_q[3][4]`` to ``read_row[22]``
     - 19.6
     - no
     - 24.4
     - ≥ 0, flow aim 15
   * - ``head_row_n_q[3][3]`` to ``head_row[21]``
     - 19.8
     - no, but in the bank the row also selects ``head_parity_err``
     - 24.6
     - ≥ 0, flow aim 15
   * - ``head_row_n_q[3][0]`` to ``head_row[18]``
     - 20.0
     - no, but in the bank the row also selects ``head_parity_err``
     - 24.5
     - ≥ 0, flow aim 15
   * - ``read_row_n_q[3][0]`` to ``read_row[18]``
     - 20.0
     - no
     - 24.4
     - ≥ 0, flow aim 15
   * - ``head_row_n_q[7][4]`` to ``head_row[46]``
     - 20.5
     - no, but in the bank the row also selects ``head_parity_err``
     - 20.8
     - ≥ 0, flow aim 15
   * - ``head_row_n_q[3][2]`` to ``head_row[20]``
     - 20.6
     - no, but in the bank the row also selects ``head_parity_err``
     - 24.7
     - ≥ 0, flow aim 15
   * - ``read_row_n_q[6][5]`` to ``read_row[41]``
     - 21.1
     - no
     - 21.0
     - ≥ 0, flow aim 15
   * - ``read_row_n_q[3][2]`` to ``read_row[20]``
     - 21.2
     - no
     - 24.4
     - ≥ 0, flow aim 15
   * - ``read_row_n_q[3][3]`` to ``read_row[21]``
     - 21.2
     - no
     - 24.3
     - ≥ 0, flow aim 15
   * - ``head_row_n_q[6][5]`` to ``head_row[41]``
     - 21.3
     - no, but in the bank the row also selects ``head_parity_err``
     - 21.0
     - ≥ 0, flow aim 15
   * - ``read_row_n_q[1][0]`` to ``read_row[6]``
     - 21.4
     - no
     - 21.6
     - ≥ 0, flow aim 15
   * - ``read_row_n_q[1][3]`` to ``read_row[9]``
     - 21.5
     - no
     - 21.5
     - ≥ 0, flow aim 15
   * - bank 6 entry 20 ``status_q[5]`` to ``head_q[3]``
     - 189.6 (commit share 23.2)
     - yes, the entry's parity error joins ``T_RETIRABLE`` and ``T_REDIRECT`` ahead of the select, and the loop's occupancy takes the ``tail`` pin without a register
     - 182.7 (end 153.1, commit share 37.5)
     - ≥ 0 flat and in each share, flow aim 15
   * - bank 6 entry 20 ``status_q[5]`` to ``head_q[1]``
     - 194.3 (commit share 35.3)
     - yes, the entry's parity error joins ``T_RETIRABLE`` and ``T_REDIRECT`` ahead of the select, and the loop's occupancy takes the ``tail`` pin without a register
     - 169.5 (end 151.1, commit share 28.3)
     - ≥ 0 flat and in each share, flow aim 15
   * - bank 6 entry 20 ``status_q[5]`` to ``first_bank_q[6]``
     - 200.8 (commit share 34.3)
     - yes, the entry's parity error joins ``T_RETIRABLE`` and ``T_REDIRECT`` ahead of the select, and the loop's occupancy takes the ``tail`` pin without a register
     - 180.9 (end 145.3, commit share 28.6)
     - ≥ 0 flat and in each share, flow aim 15
   * - bank 6 entry 20 ``status_q[5]`` to ``first_bank_q[7]``
     - 201.0 (commit share 47.0)
     - yes, the entry's parity error joins ``T_RETIRABLE`` and ``T_REDIRECT`` ahead of the select, and the loop's occupancy takes the ``tail`` pin without a register
     - 184.3 (end 149.7, commit share 38.9)
     - ≥ 0 flat and in each share, flow aim 15
   * - bank 6 entry 20 ``status_q[5]`` to ``first_bank_q[5]``
     - 202.8 (commit share 34.4)
     - yes, the entry's parity error joins ``T_RETIRABLE`` and ``T_REDIRECT`` ahead of the select, and the loop's occupancy takes the ``tail`` pin without a register
     - 169.8 (end 148.3, commit share 29.7)
     - ≥ 0 flat and in each share, flow aim 15
   * - bank 6 entry 20 ``status_q[5]`` to ``first_bank_q[2]``
     - 202.8 (commit share 40.4)
     - yes, the entry's parity error joins ``T_RETIRABLE`` and ``T_REDIRECT`` ahead of the select, and the loop's occupancy takes the ``tail`` pin without a register
     - 174.3 (end 134.6, commit share 24.1)
     - ≥ 0 flat and in each share, flow aim 15
   * - bank 6 entry 20 ``status_q[5]`` to ``first_bank_q[4]``
     - 203.8 (commit share 32.3)
     - yes, the entry's parity error joins ``T_RETIRABLE`` and ``T_REDIRECT`` ahead of the select, and the loop's occupancy takes the ``tail`` pin without a register
     - 173.1 (end 126.1, commit share 16.2)
     - ≥ 0 flat and in each share, flow aim 15
   * - bank 6 entry 20 ``status_q[5]`` to ``first_bank_q[3]``
     - 204.8 (commit share 41.9)
     - yes, the entry's parity error joins ``T_RETIRABLE`` and ``T_REDIRECT`` ahead of the select, and the loop's occupancy takes the ``tail`` pin without a register
     - 179.4 (end 132.3, commit share 22.2)
     - ≥ 0 flat and in each share, flow aim 15
   * - bank 6 entry 20 ``status_q[5]`` to ``first_bank_q[1]``
     - 205.8 (commit share 35.7)
     - yes, the entry's parity error joins ``T_RETIRABLE`` and ``T_REDIRECT`` ahead of the select, and the loop's occupancy takes the ``tail`` pin without a register
     - 181.3 (end 148.3, commit share 30.0)
     - ≥ 0 flat and in each share, flow aim 15
   * - bank 6 entry 20 ``status_q[5]`` to ``head_q[6]``
     - 206.1 (commit share 46.2)
     - yes, the entry's parity error joins ``T_RETIRABLE`` and ``T_REDIRECT`` ahead of the select, and the loop's occupancy takes the ``tail`` pin without a register
     - 172.1 (end 147.4, commit share 33.7)
     - ≥ 0 flat and in each share, flow aim 15
   * - bank 6 entry 20 ``status_q[5]`` to ``head_q[9]``
     - 206.3 (commit share 45.2)
     - yes, the entry's parity error joins ``T_RETIRABLE`` and ``T_REDIRECT`` ahead of the select, and the loop's occupancy takes the ``tail`` pin without a register
     - 170.0 (end 148.0, commit share 24.5)
     - ≥ 0 flat and in each share, flow aim 15
   * - bank 6 entry 20 ``status_q[5]`` to ``head_q[2]``
     - 207.4 (commit share 35.8)
     - yes, the entry's parity error joins ``T_RETIRABLE`` and ``T_REDIRECT`` ahead of the select, and the loop's occupancy takes the ``tail`` pin without a register
     - 173.3 (end 151.3, commit share 27.5)
     - ≥ 0 flat and in each share, flow aim 15
   * - bank 6 entry 20 ``status_q[5]`` to ``head_q[0]``
     - 208.0 (commit share 40.4)
     - yes, the entry's parity error joins ``T_RETIRABLE`` and ``T_REDIRECT`` ahead of the select, and the loop's occupancy takes the ``tail`` pin without a register
     - 179.8 (end 146.4, commit share 31.3)
     - ≥ 0 flat and in each share, flow aim 15
   * - bank 6 entry 20 ``status_q[5]`` to ``head_q[4]``
     - 208.0 (commit share 41.2)
     - yes, the entry's parity error joins ``T_RETIRABLE`` and ``T_REDIRECT`` ahead of the select, and the loop's occupancy takes the ``tail`` pin without a register
     - 180.3 (end 146.8, commit share 32.7)
     - ≥ 0 flat and in each share, flow aim 15
   * - bank 6 entry 20 ``status_q[5]`` to ``head_q[8]``
     - 208.4 (commit share 48.0)
     - yes, the entry's parity error joins ``T_RETIRABLE`` and ``T_REDIRECT`` ahead of the select, and the loop's occupancy takes the ``tail`` pin without a register
     - 178.5 (end 137.4, commit share 26.5)
     - ≥ 0 flat and in each share, flow aim 15
   * - bank 6 entry 20 ``status_q[5]`` to ``head_q[5]``
     - 208.5 (commit share 40.1)
     - yes, the entry's parity error joins ``T_RETIRABLE`` and ``T_REDIRECT`` ahead of the select, and the loop's occupancy takes the ``tail`` pin without a register
     - 178.3 (end 143.6, commit share 30.0)
     - ≥ 0 flat and in each share, flow aim 15
   * - bank 4 entry 20 ``status_q[5]`` to ``read_row_n_q[7][1]``
     - 208.7 (commit share 62.1)
     - yes, the entry's parity error joins ``T_RETIRABLE`` and ``T_REDIRECT`` ahead of the select, and the loop's occupancy takes the ``tail`` pin without a register
     - 271.4 (end 134.6, commit share 96.8)
     - ≥ 0 flat and in each share, flow aim 15
   * - bank 4 entry 20 ``status_q[5]`` to ``head_row_n_q[7][1]``
     - 208.8 (commit share 62.2)
     - yes, the entry's parity error joins ``T_RETIRABLE`` and ``T_REDIRECT`` ahead of the select, and the loop's occupancy takes the ``tail`` pin without a register
     - 271.4 (end 134.5, commit share 96.7)
     - ≥ 0 flat and in each share, flow aim 15
   * - bank 6 entry 20 ``status_q[5]`` to ``head_q[7]``
     - 209.3 (commit share 38.9)
     - yes, the entry's parity error joins ``T_RETIRABLE`` and ``T_REDIRECT`` ahead of the select, and the loop's occupancy takes the ``tail`` pin without a register
     - 170.2 (end 145.0, commit share 30.9)
     - ≥ 0 flat and in each share, flow aim 15
   * - bank 4 entry 20 ``status_q[5]`` to ``row_q[6][3]``
     - 219.0 (commit share 71.5)
     - yes, the entry's parity error joins ``T_RETIRABLE`` and ``T_REDIRECT`` ahead of the select, and the loop's occupancy takes the ``tail`` pin without a register
     - 233.0 (end 131.4, commit share 82.7)
     - ≥ 0 flat and in each share, flow aim 15
   * - ``rob_bank`` ``wb_status[85]`` to ``g_bank[0]`` entry 33 ``status_parity``
     - none, new
     - new, the entry's parity flop, written with its old parity and the old and new status bits
     - 25.8 (flat 76.2)
     - ≥ 0, flow aim 15
   * - ``rob_bank`` ``head_row[2]`` to ``head_parity_err[0]``
     - none, new
     - new, the head row's parity error select
     - 27.0 (flat 332.9 through the pin)
     - ≥ 0, flow aim 15
   * - ``rob_bank`` ``wb_status[85]`` to ``g_bank[0]`` entry 35 ``status_parity``
     - none, new
     - new, the entry's parity flop, written with its old parity and the old and new status bits
     - 27.2 (flat 79.4)
     - ≥ 0, flow aim 15
   * - ``rob_commit`` ``read_word[302]`` to ``spare_pc[26]``
     - none, new
     - new, the failing word's PC offset held in the spare stage
     - 2.1 (flat 215.0)
     - ≥ 0, flow aim 15
   * - ``rob_commit`` ``read_word[302]`` to ``spare_pc[6]``
     - none, new
     - new, the failing word's PC offset held in the spare stage
     - 4.3 (flat 216.6)
     - ≥ 0, flow aim 15
   * - ``rob_commit`` ``read_word[314]`` to ``spare_pc[12]``
     - none, new
     - new, the failing word's PC offset held in the spare stage
     - 4.9 (flat 220.0)
     - ≥ 0, flow aim 15
   * - top ``disp_payload[288]`` to ``u_alloc.group_parity[9]``
     - none, new
     - new, the dispatched word's half parities for its spare bits
     - flat 20.9
     - ≥ 0, flow aim 15
   * - top ``disp_payload[226]`` to ``u_alloc.group_parity[7]``
     - none, new
     - new, the dispatched word's half parities for its spare bits
     - flat 31.0
     - ≥ 0, flow aim 15
   * - top ``disp_payload[127]`` to ``u_alloc.group_parity[4]``
     - none, new
     - new, the dispatched word's half parities for its spare bits
     - flat 34.6
     - ≥ 0, flow aim 15
