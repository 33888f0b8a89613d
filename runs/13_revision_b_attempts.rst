.. ============================================================================
.. 13_revision_b_attempts.rst: revision B's area, margin and clock tree
.. ============================================================================

=======================================================
Runs 26 to 30: revision B's area, margin and clock tree
=======================================================

Revision B passed the sign-off command at every level in run 20, but its
floorplan check failed at both partitions: ``rob_bank`` at 61.0% at the
floorplan (64.3% placed) and ``rob_commit`` at 58.5% (61.4%), against about
55% and 52% with 2 points allowed. Run 24 (record 11) measured where the
area went. Three attempts followed, each aimed at a row of that table, with
its saving stated before its layout ran. Two further changes took
``rob_commit``'s worst end off the flow's aim and made the depth of the
top's clock tree a planned result. The testbench was locked before the
first attempt and no bench file changed.

Each attempt is compared with run 20's layouts of the same level. Sign-off
figures come from ``signoff run signoff/b/LEVEL.toml --only
slack,electrical`` on each layout, setup at SS and hold at FF, and
utilization from the floorplan check.

Run 26: a shared parity term
============================

Row 5 of the bank's table, the XOR of each entry's status bits that both
the parity update and the check use, was the largest at 165.9 um2. Variants
of revision B's ``rob_bank`` synthesized one at a time put the ninth bit's
select at 200.6 um2, the per-entry update at 117.7 um2, the check at
64.2 um2 and the ``head_parity_err`` select at 8.2 um2. The stated saving
was about 20 um2, for 60.5% to 60.6% at the floorplan, with the check still
failing. Each entry now forms one carried parity, the XOR of its parity
flop and its eight status bits, which serves both the writeback and the
check (specification section 11.2). Written the other way, as old parity
XOR old bits XOR the new bits' parity, synthesis rebuilt the old form, and
equivalent rewrites of the old form ranged over 21 um2.

==============================  ===========  ===========
Figure                          Run 20       Run 26
==============================  ===========  ===========
synthesized area (um2)          2,672.8      2,652.2
utilization at the floorplan    61.0%        60.6%
utilization placed              64.3%        63.7%
placed cells, final             20,956       20,466
setup slack, SS                 +16.5 ps     +15.9 ps
hold slack, FF                  +10.3 ps     +10.6 ps
==============================  ===========  ===========

The attempt saved what it was expected to save and did not reach the
target. The synthesized netlist is proved equal to the new RTL, and the old
netlist to the new RTL as well. The bench and mutants of ``rob_bank-b``
passed (30 of 30, both mutants on the changed lines caught), and the upset
runs of the extra benches printed BENCH PASS with 160 status machine checks
for 160 upsets. The review of the change gave findings R17 to R20 (design
review).

Run 27: half-drive cells in revision B's partitions
===================================================

The synthesis script and the router's repair barred every xp cell of the
platform, whose own settings bar them to ease routing. That also takes away
the half-drive XOR and every AOI and OAI gate with no x1 size, so revision
B's bank built its 1,040 parity XORs from XOR2x2 (0.160 um2 against 0.131)
and its twelve-port select from 3,003 AO332x1 and 1,083 AO222x2 cells.
Revision B's partitions now synthesize with the xp5 logic cells that are
smaller than every stronger cell of their function, and the router's repair
chooses among the same cells in their revision B settings. The weaker xp
cells stay barred: they have the area of a stronger cell, and a trial with
the xp33 gates drove fanouts of nine and ten at up to 280 ps slew on
``rob_commit``'s map update. ``rob_commit`` is synthesized at high effort,
1,329.3 um2 against 1,357.7 um2 (54.2%) at the normal one. The area goal
gave the same netlists as the balanced one. Revision A's synthesis settings
are unchanged, and its netlists rebuild byte for byte.

The stated savings were 223.1 um2 in the bank (56.2%) and 148.6 um2 in
``rob_commit`` (53.2%), and both landed exactly.

=============================  ===========  ===========  ===========  ===========
Figure                         rob_bank,    rob_bank,    rob_commit,  rob_commit,
                               run 20       run 27       run 20       run 27
=============================  ===========  ===========  ===========  ===========
synthesized area (um2)         2,672.8      2,449.7      1,477.9      1,329.3
utilization at the floorplan   61.0%        56.2%        58.5%        53.2%
utilization placed             64.3%        59.4%        61.4%        56.1%
placed cells, final            20,956       24,085       12,858       14,157
setup slack, SS                +16.5 ps     +30.4 ps     +2.1 ps      +11.0 ps
hold slack, FF                 +10.3 ps     +9.7 ps      +5.3 ps      +2.3 ps
=============================  ===========  ===========  ===========  ===========

Area fell and cells rose: the half-drive gates replace AO and OA cells by
two levels of inverting gates. Routing has no overflow and no violations at
either partition, and the bank's global routing uses 38.9% of its
resources against 40.6%.

Run 28: the flow's view of port budgets
=======================================

Every port budget counts from the clock arrival at one reference register.
For an output the router took that register's early arrival for setup and
its late arrival for hold, and credited the clock pessimism that the
launching register shares with it; sign-off takes the late arrival for
setup, the early one for hold and credits nothing (record 09). The flow
read the bank's feedthrough from ``head_row`` to ``head_triple`` about
37 ps below sign-off, and ``rob_commit``'s 96 row outputs about 25 ps
below. Setup repair could not clear those ends, so it stopped with
``rob_commit``'s ``spare_pc`` ends at +2.1 ps, under the flow's aim of
15 ps, and hold repair then padded the nets that ``spare_pc`` shares with
the PC bits, up to 60 ps a path:

::

   read_word[302] (in)          0.6731   input delay 488 ps from the mean clock arrival
   hold2169/Y                   0.7053   hold buffer on the input pin
   ... five XOR levels of word parity, the failing-bank select, remap1415/Y
   hold2059/Y                   1.1870   hold buffer before the last OR
   spare_pc[26]/D               1.2131   required 1.2152, slack +0.0021

Where a level's revision B settings set ``budgets_as_signoff``, the stages
behind the tree now move every reference-pin budget to the register that
``at_mean_arrival`` picks after each parasitics update, and lighten each
output's ``-max`` at the slow corner and its ``-min`` at the fast corner by
late less early arrival less the credited pessimism (``flow/setup.tcl``).
This attempt aimed at the flow's repair cells (area table: 51.3 um2 in the
bank, 8.1 um2 of hold buffers in ``rob_commit``) and at ``rob_commit``'s
margin; it leaves utilization at the floorplan unchanged, since no budget
has a reference before the tree. The expected gain was some tens of repair
cells in the bank and about 60 hold buffers, 190 cells and +20 ps at
``spare_pc`` in ``rob_commit``.

The table below gives the worst end of each port group on run 20's
layouts, as sign-off and the flow read it.

=======================================  ========  ===========  ==========
End                                      Sign-off  Flow before  Flow after
=======================================  ========  ===========  ==========
``rob_bank`` ``head_triple``, SS setup   +27.7     -9.9         +24.6
``rob_bank`` ``head_parity_err``, SS     +27.0     -11.3        +23.2
``rob_commit`` ``head_row``, SS setup    +19.3     -5.8         +18.6
``rob_commit`` ``read_row``, SS setup    +19.6     -5.6         +18.8
``rob_commit`` ``head_row``, FF hold     +24.8     +18.7        +24.7
=======================================  ========  ===========  ==========

Both partitions were built again from their placements:

=========================  ========  ========  ========  ========
Figure                     Bank,     Bank,     Commit,   Commit,
                           run 20    run 28    run 20    run 28
=========================  ========  ========  ========  ========
placed cells, final        20,956    20,954    12,858    12,587
hold buffers               1,249     1,395     193       77
repair cells               2,421     2,167     1,182     994
later repair (um2)         61.1      29.5      4.2       3.5
setup slack, SS (ps)       +16.5     +22.2     +2.1      +17.6
``spare_pc``, SS (ps)      --        --        +2.1      +31.0
hold slack, FF (ps)        +10.3     +10.3     +5.3      +5.4
=========================  ========  ========  ========  ========

``rob_commit`` met the expectation: 77 hold buffers against revision A's
80, and ``spare_pc`` at +31.0 ps. Its worst end is now a ``read_row``
output at +17.6 ps, a register's clock to output and port buffer against
the pin's 100 ps. The bank's later repair fell to revision A's level, and
its detailed routing starts at the common 20 ps gate (+7.4 ps at global
route), so its 40 ps gate is gone. Hold repair added 146 buffers behind the
bank's inputs, so the bank's cell area fell by 3 um2 only. Run 31 (record
14) traced that count: run 20 was built by an older flow, and with one flow
and one placement the setting alone moves the count by about 150 either
way, through hold repair's choice of cells. As an area attempt it failed; as the fix of ``rob_commit``'s
margin it holds.

Before this fix, a hold repair that keeps the setup aim and a setup repair
that goes on to the ends within reach had taken ``spare_pc`` to +18.3 ps
without touching the cause. With the corrected view they gave +18.1 ps
against +17.6 ps for 25 more cells, and they are not kept.

The freeze trial of record 09 grew the top by 3,500 cells and 1,500 hold
buffers. Its scripts and databases were not kept, so it cannot be traced
in full. Its 309 hold buffers are the routing stage's second hold repair in
revision A's top. Placed again on the partitions' new views alone, revision
B's top showed the same pattern (1,990 hold buffers at the routing stage
against 317, and a tree one level deeper), so the likely cause is the top's
new placement and tree rather than the trial's budgets. That is not proven.

Run 29: the top's clock tree, planned and bounded
=================================================

The tree builder balances the top's own registers against the partitions'
flops, which lie 150 to 200 ps inside the partitions' clock pins at SS. The
time at which the trunk reaches those pins therefore sets the depth of the
whole tree, and that time followed where the builder happened to put its
root. The wire from the pin to the root ran on the port's BUFx2. Figures
are late arrivals at SS on placement estimates at the tree stage:

=========  ===========  =========  ==============  ===========  ==============
Tree       Root from    Bank pins  Commit pin      Top's regs,  Levels
           clk pin                                 mean
=========  ===========  =========  ==============  ===========  ==============
A          2 um         184, 196   227 ps          395.3 ps     8
run 17     71 um        204, 209   258 ps          434.0 ps     7 and 8
run 20     45 um        163, 176   221 ps          380.3 ps     7
planned    2 um         154, 156   199 ps          356.8 ps     7 and 8
=========  ===========  =========  ==============  ===========  ==============

Run 17 also had a BUFx4 as its first trunk level (52 ps against 38 ps for a
BUFx12). Run 20's top skew of 40.3 ps came from one level-3 buffer that fed
three hops of 75 to 101 um, one of them through the 6 um gap between bank 0
and the commit column, estimated at 10.6 ps and extracted at 25.7 ps.

Revision B's top settings now place a BUFx12 root at the clk pin before
the builder runs and build the trunk of BUFx12 alone. The tree stage stops
with an error when the top's own clk registers have more than 8 levels, a
mean late arrival over 375 ps or a spread over 15 ps, and prints:

::

   cts_bound: clk 1018 registers, levels 7 to 8 (at most 8), mean arrival 356.8 ps (at most 375.0), skew 8.2 ps (at most 15.0)

On run 17's placement the same settings give 366.3 ps and 11.8 ps. With the
limits set to 7 levels and 336.8 ps the stage stopped (``tree of clk over
its bound: 8 levels, mean arrival 356.8 ps``) and wrote no database. On run
20's placement the top's own clk skew at SS fell from 40.3 to 11.3 ps,
setup rose from +46.1 to +60.9 ps, hold from +14.9 to +17.4 ps and
recovery from +97.8 to +129.4 ps. The only path that lost is the commit
tail's, by 18.0 ps, at +85.6 ps. The bound sees placement estimates only:
routing widened the spread by 7 ps on the planned tree and 26 ps on run
20's.

Run 30: the changes together
============================

Runs 26 to 29 were built together: the shared parity term, the half-drive
cells, the sign-off view of port budgets in both partitions and the planned
tree at the top. With the half-drive cells the shared term no longer saves
area (2,453.5 against 2,449.7 um2 synthesized); it stays, since it is
proved equal and was reviewed. The top's tree stage printed:

::

   cts_bound: clk 1018 registers, levels 7 to 8 (at most 8), mean arrival 354.3 ps (at most 375.0), skew 10.4 ps (at most 15.0)

The whole sign-off of both partitions passed. The top passed sign-off's
slack item at +4.4 ps of hold at FF, on ``disp_payload[19]`` into the
dispatch register ``u_alloc.group_payload[19]``, an input whose minimum
delay is zero from the mean clock arrival, and own flat timing missed hold
there by 1.2 ps at SS:

::

   flat: 5_final func slow setup WNS 40.7 ps TNS 0.0 ps, hold WNS -1.2 ps TNS -1.2 ps
   flat: FAIL hold misses by 1.2 ps

The flow read the same end at +15.4 ps at FF, since the top still kept the
reference register that it had picked before parasitics. With the
top's budgets restated as in the partitions, the flow repaired it and the
top was built again from the tree stage. A first whole run of the
partitions failed only its record item, on figures that these changes
moved, and ``runs/signoff.csv`` took the new figures before the runs below.

::

   SIGNOFF PASS rob_bank-b: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS rob_commit-b: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS fumarole_rob-b: 31 passed; not applicable: lock, antenna, faults

The lock item had no lock beside the clone that these ran in. A whole run
of the top before the last one failed its rebuilt item: after the top was
built again, ``make REV=b handoff-commit`` had not copied its typical and
fast views into ``views/b``, since make does not see the new date of a file
whose rule has no recipe. The copy now follows content. The table
below sets run 30 beside run 20. Setup is at SS and hold at FF, from
sign-off, and flat timing and the clock report are the project's own.

=================================  ======================  ======================
Figure                             Run 20                  Run 30
=================================  ======================  ======================
utilization at the floorplan       61.0%, 58.5%            56.3%, 53.2%
utilization placed                 64.3%, 61.4%            59.4%, 56.1%
placed cells, bank, commit, top    20,956, 12,858, 14,544  24,068, 14,118, 14,943
placed cells, block                111,226 (+19.0%)        125,333 (+34.1%)
SLVT share, block                  14.6%                   15.3%
setup slack, bank, commit, top     +16.5, +2.1, +46.1 ps   +23.4, +15.9, +69.8 ps
hold slack, bank, commit, top      +10.3, +5.3, +14.9 ps   +10.1, +5.3, +9.3 ps
flat timing, setup SS, hold FF     +20.9, +5.5 ps          +44.8, +3.2 ps
top's own clk skew at SS           40.3 ps                 21.3 ps
power at TT, bank, commit, top     20.1, 5.9, 95.5 mW      19.7, 5.5, 93.6 mW
mutants, bank, commit, top         30, 30, 28 of 30        30, 30, 28 of 30
=================================  ======================  ======================

Both partitions now meet their utilization targets, and ``rob_commit``'s
worst end is at the flow's aim. The block's placed cells are 34.1% over
revision A's, against the estimate of about 8%: the half-drive gates build
the same logic from more, smaller cells. Flat hold at FF (+3.2 ps) is
below revision A's +4.0 ps. The top's own clk skew at SS was 11.3 ps on
run 20's partition views (run 29) and is 21.3 ps on run 30's; the bound
holds at the tree stage, where it reads 10.4 ps.

``make own-checks REV=b`` on these layouts passed every check at every
level in 33 minutes: flat timing, the clock report, the layout, reset and
floorplan checks, the top's Liberty check (within 5 ps of flat timing),
scan shift through all 29 chains (the longest 346 flops), a second GDS
stream equal byte for byte, the hand-off constraints and the comparison of
abstracts and pin orders with revision A's (``signoff_all: 20 passed, 0
failed``). Revision A's netlists, DEFs, GDS and Liberty views rebuilt with
the same checksums after every flow change of these runs.

Not run
=======

``make signoff`` from a clean clone of these changes and ``signoff run
--release`` on any level of revision B were not run on this build.
