.. ============================================================================
.. 15_release_1_2.rst: spare cells, the metal change stage, drill B1, release 1.2
.. ============================================================================

============================================================================
Runs 34 to 37: revision B's spare cells, the metal change drill, release 1.2
============================================================================

Run 34 builds revision B with the spare cells and the metal-programmable
revision field of specification section 12, and signs off its three levels.
Run 35 makes revision B1 from run 34's routed top by the metal change stage
alone, proves it equal to B1's RTL and signs it off against run 34's
layout. Both were made on the working tree that became commits 91e6c7e
(run 34) and 1d2f197 (run 35); every stage ran with four threads. Run 36
is ``make signoff`` from a clean clone of release 1.2, and run 37 the
release bars on run 36's build.

Run 34: spare cells in revision B
=================================

**Plan.** The plan of section 12 was reviewed before it was built, as
findings R21 to R32 of the design review. Three of them changed it. The
first plan tied each spare flop's clock low, left it out of the chains and
gave it no reset, so that a change would connect the clock to the nearest
leaf; R22 and R23 showed that the nearest leaf in a bank is mostly behind
an entry's clock gate and that a used spare would break full scan. Spare
flops are now the design's scan flop, clocked from the level's clock port
at the floorplan and stitched into the chains with the others. R25 gave
``rob_commit`` two flops a group, eight of them over the spare stage.

**Groups.** Each group is one run of sites, placed before the logic by
``flow/spares.tcl`` on the nearest free run to its planned point. The table
below gives what the floorplan stage placed (``reports/spares.rpt``).

============  ======  =====  =========  ======================  ====================
Level         Groups  Cells  Area       Floorplan utilization   Placed utilization
============  ======  =====  =========  ======================  ====================
rob_bank      9       162    14.8 um2   56.3% to 56.6%          59.8%
rob_commit    7       133    14.1 um2   53.2% to 53.7%          56.8%
top           16      296    26.7 um2   --                      --
============  ======  =====  =========  ======================  ====================

The top's count includes the eight spare ties beside the revision field's
ties; without them the top has the 288 spare cells and 26.4 um2 of
specification section 12.1. The table below gives revision B's placed cells of each level, taps
and fill left out, with and without the spare cells.

============  ====================  =======================
Level         With spare cells      Without spare cells
============  ====================  =======================
rob_bank      24,094                23,932
rob_commit    14,307                14,174
top           14,716                14,420
block         125,399               124,322
============  ====================  =======================

Synthesis kept the eight ties of ``u_axi_slave.g_revision``, each
driving one input of the ID read select, and the floorplan stage checks
that this still holds.

**First top layout.** The first layout put the top's groups at even spots
in the strips and channels. Its tree stage stopped on the bound of the
top's clk tree:

::

   cts_bound: clk 1029 registers, levels 7 to 8 (at most 8), mean arrival 384.7 ps (at most 375.0), skew 15.7 ps (at most 15.0)
   Error: cts.tcl, 425 tree of clk over its bound: mean arrival 384.7 ps, skew 15.7 ps

Three spare flops stood 19, 30 and 60 um from the nearest register of the
top, at the west end of the north strip, at x = 220 um in the north strip
and in the east strip, which holds no register. Each drew a branch of its
own. Those groups and the west strip's three were moved among the
registers, and the tree then came to 368.2 ps of mean arrival and 11.1 ps
of skew, with 8 levels.

**Sign-off.** The table below sets run 34 beside release 1.1 (run 32).
Every level gave SIGNOFF PASS with the frozen item passed, and every own
check of revision B passed (``make REV=b own-checks``: flat timing, clock
report, layout, reset, Liberty, floorplan, scan shift, GDS repeat, hand-off
SDC and the abstract and pin order against revision A).

==========================  ====================  ====================
Figure                      Release 1.1 (run 32)  Run 34
==========================  ====================  ====================
rob_bank setup SS, hold FF  +23.4, +10.1 ps       +34.7, +10.6 ps
rob_commit setup, hold      +15.9, +5.3 ps        +17.5, +5.1 ps
top setup, hold             +69.8, +9.3 ps        +76.1, +11.2 ps
flat setup SS, hold FF      +44.8, +3.2 ps        +47.1, +5.2 ps
placed cells, block         125,333               125,399 (1,077 spares)
SLVT share, block           15.3%                 15.5%
longest chain               346                   349
top clk skew at SS          21.3 ps               21.1 ps
IR drop                     0.44, 0.21, 1.66%     0.44, 0.27, 1.67%
mutants, bank/commit/top    30, 30, 28 of 30      30, 30, 28 of 30
==========================  ====================  ====================

``rob_commit``'s hold fell by 0.2 ps to +5.1 ps. That is within the flow's
aim of 5 ps for the level's hold repair, which is the bar for this release.
Every other slack rose. The top's Liberty views were written again and
committed; its abstract and every pin order are unchanged.

**A fault of the build.** The first proof of revision B1 ran ``make
REV=b1``, which still defined the layout stages for revision B1's
partitions. Those stood as links to revision B's, so make rebuilt
revision B's partitions from B1's sources with revision A's settings while
two sign-off runs read them. Both runs were stopped and thrown away.
``REV=b1`` now defines no layout rule (``PNR_LEVELS`` in ``flow/flow.mk``).
Revision B's partitions were then rebuilt; their views came out equal to
the earlier ones, so the top was not rebuilt, and the three sign-off runs
above all started after that.

Run 35: revision B1 by a metal change
=====================================

**Change.** ``eco/revb1/rtl.patch`` makes MC_STATUS[1] a sticky overflow
and sets the revision field to 8'h1B; ``eco/revb1/bench.patch`` gives the
reference model the bit and adds ``+test=mc_overflow``. The testbench
change was written from the specification and interface, and its new test
was seen to fail on seven bad copies of the RTL, among them revision B's
own and one whose bit never sets. ``eco/revb1/edits.tcl`` holds the change
as nine netlist edits on run 34's top, written from its final netlist.

**Stage.** ``make REV=b metal-eco`` ran ``flow/metal_eco.tcl`` on run 34's
``5_final.odb``. It first checked all 288 group cells in place with their
planned cells. The table below gives the spares that it took
(``reports/metal_eco.rpt``) and the worst slack through each at SS (setup)
and FF (hold) after the change (``reports/metal_eco_paths.rpt``).

==============  ====================  ===================  ========  ========
Edit            Spare                 Place (um)           Setup     Hold
==============  ====================  ===================  ========  ========
overflow_set    spare_t6_nand2_1      159.354, 19.980      +602.0    +65.8
overflow        spare_t6_sdfh_0       156.330, 19.980      +689.3    +120.3
overflow_hold   spare_t6_nand2_0      159.138, 19.980      +602.0    +46.0
overflow_reset  spare_t6_and2_0       160.002, 19.980      +602.0    +46.0
status_select   spare_t10_or2_0       22.302, 23.760       +657.2    +138.7
overflow_read   spare_t4_nor2_0       143.586, 15.930      +657.2    +120.3
read_value      spare_t3_or2_0        124.308, 8.100       +299.0    +120.1
==============  ====================  ===================  ========  ========

Bit 12 of ID now comes from ``spare_revision_4``. The read select's two
address terms stand at x = 14 to 20 um, next to the address pins, so the
stage took the west strip's OR2 for them. The stage routed 18 nets again,
with no antenna violation, and the worst slack of the top did not move
(setup +76.1 ps at SS, hold +10.1 ps at FF on the stage's own extraction,
before and after). Left after the change: 15 spare flops, 30 NAND2, 31
NOR2, 15 AND2, 14 OR2 and all the other kinds.

**Proof.** ``make REV=b1 equiv-metal-eco`` proved the stage's netlist equal
to B1's RTL, with scan held off and the partitions compared at their pins:

::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...
   assuming inputs held at constants: scan_en=0, scan_mode=0; ... boxes, compared at their pins alone: 5

**Sign-off.** ``signoff/b1/fumarole_rob.toml`` takes revision B's
partitions and holds revision B's final top as the start of its frozen
table. It gave SIGNOFF PASS:

::

   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS fumarole_rob-b1: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen item found 0 changes in base layers, ports, pins, pin order and
outline. Its figures count one cell added and one removed, which are the
revision bit's two ties: its netlist leaves out a cell with no connected
pin, so the tie that lost its load drops out and the spare tie that took it
comes in. No cell was resized or moved, and 18 nets were rerouted, those
that the stage routed. The table below gives the top's figures before and
after the change.

==========================  ====================  ====================
Figure                      Revision B (run 34)   Revision B1 (run 35)
==========================  ====================  ====================
setup at SS, hold at FF     +76.1, +11.2 ps       +76.1, +11.2 ps
flat setup SS, hold FF      +47.1, +5.2 ps        +47.1, +5.2 ps
wire length                 285,241 um            285,513 um
power at TT                 93.87 mW              93.87 mW
IR drop                     1.67%                 1.67%
mutants, top                28 of 30              28 of 30
==========================  ====================  ====================

Revision B1's own checks passed: flat timing, the reset check and the scan
shift through every chain, each on the changed top's netlist with revision
B's partitions (``scripts/signoff_all.sh --checks-only b1``).

**Checks seen to fail.** The stage stopped on an edit file whose second
NAND2 left the first one's output without a load (``net overflow_set_n
has no load``). The floorplan stage's check of the revision ties stopped
when one tie was given a second load (``revision tie ... must drive
exactly one cell input``). The new bench run failed on revision B's RTL and
on six other bad copies of B1's RTL, among them one whose bit never sets,
one that sets it on the first event and one that the AXI reset clears.

Run 36: ``make signoff`` of release 1.2
=======================================

``make signoff`` ran from a clean clone of commit a55a25a with the lock
beside it, an empty HOME and an empty build folder, from 10:11 to 12:34
UTC: 143 minutes. It built revision A's layouts and views, then revision
B's with the spare cells, ran revision A's sign-off and own checks beside
revision B's build, then revision B's, and last made revision B1 by the
metal change stage and judged it. Its summary:

::

   signoff_all: 55 passed, 1 failed, 143 minutes

The one failed step is revision A's top sign-off. Its run was killed by
the kernel, out of memory, at about 11:20, in its ``drc`` item after 27
items had passed, with no verdict. At that time the machine ran four whole
sign-off runs: revision A's top and revision B's top of run 36 and the
release runs of revision A's two partitions (run 37), which had been
started beside run 36 at 11:12, and the machine has 47 GB. The step's
command, ``signoff run signoff/fumarole_rob.toml``, was run again on run
36's build, unchanged, from 11:52 to 12:24, beside run 36's revision B1
sign-off and one release run, and passed:

::

   SIGNOFF PASS fumarole_rob: 31 passed; not applicable: frozen, antenna, faults

Every other step passed at the first try:

::

   SIGNOFF PASS rob_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rob_commit: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rob_bank-b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rob_commit-b: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS fumarole_rob-b: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS fumarole_rob-b1: 31 passed; not applicable: antenna, rebuilt, faults

Revision B1 now passes the ``record`` item too, which was not applicable
in run 35 before its figures were recorded. The own checks of every
revision passed: flat timing, the clock report, the layout check, the
reset check, the Liberty check, the floorplan check, scan shift, the GDS
repeat, the hand-off SDC check, revision B's abstracts and pin orders
against revision A's (0 differences at every level), and revision B1's
flat timing, reset check and scan shift. The metal change stage and the
proof (``Verdict: EQUIVALENT (exit 0)``) ran as in run 35.

Every DEF and GDS equals the working build's of runs 34 and 35, and
revision A's DEFs equal those of runs 13 and 32 (first eight digits of
SHA-256):

============  =====================  =====================
Level         DEF                    GDS
============  =====================  =====================
A rob_bank    9c7157f4               551670a5
A rob_commit  b8cd821d               2e96e657
A top         eb662f23               73f4742d
B rob_bank    870b0c75               f4ae8e7e
B rob_commit  e243369a               b3811b28
B top         b176846c               383d7928
B1 top        53e60d58               052d74c9
============  =====================  =====================

So run 36 has no rows of its own in the run table, and its figures are
those of runs 34 and 35: flat timing +47.1 ps of setup at SS and +5.2 ps of
hold at FF in revision B (revision A +17.1 ps and +4.0 ps), the top's own
clk skew at SS 21.1 ps, the longest chain 349 flops, and the top's tree
bound printed again:

::

   cts_bound: clk 1029 registers, levels 8 to 8 (at most 8), mean arrival 368.2 ps (at most 375.0), skew 11.1 ps (at most 15.0)

Run 37: the release bars
========================

``signoff run --release`` ran on every level of run 36's build, each with
its own output folder, the partitions before the tops (a top's ``levels``
item reads its partitions' runs of run 36). The first two runs were started
beside run 36 and were the cause of its one failure above; the later ones
ran at most two whole sign-off runs beside run 36's, and a run would have
been stopped had free memory fallen below 4 GB, which did not happen. Run
times were 18 to 32 minutes:

::

   SIGNOFF PASS rob_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rob_commit: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS fumarole_rob: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS rob_bank-b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rob_commit-b: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS fumarole_rob-b: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS fumarole_rob-b1: 31 passed; not applicable: antenna, rebuilt, faults

The release bars leave nothing open at any level. The items not
applicable are those of a plain run: no ``[frozen]`` table in revision A,
no antenna rules in the kit, no macro in ``rob_commit``, no committed
partition views and no project fault listed. At a release the extra
benches with upsets do not count, so the function figures come from each
level's own bench. They equal run 33's at every level of revisions A and
B, since neither bench nor RTL changed; revision B1's top is new:

========================  ==========  ==========  ============  ==========  ==========  ============  ============
Figure                    rob_bank    rob_commit  fumarole_rob  rob_bank-b  rob_commit  fumarole_rob  fumarole_rob
                                                                            -b          -b            -b1
========================  ==========  ==========  ============  ==========  ==========  ============  ============
lines covered             100%        100%        100%          100%        97.9%       97.4%         97.1%
branches covered          100%        100%        100%          100%        93.0%       95.8%         95.2%
mutants caught, of 30     30          30          29            30          26          27            26
control mutants, of 20    20          20          20            20          19          20            20
========================  ==========  ==========  ============  ==========  ==========  ============  ============

The survivors are run 33's. In revision B's ``rob_commit`` they are the
machine-check condition of the walk's first step (line 278 of revision B's
``rob_retire_loop.sv``), the low half's word parity
(``rob_commit_output.sv`` line 99), two terms of the failing slot's bank
select (line 116) and, among the control mutants, the reset of the spare
stage's flush (line 191). At revision B's top they are bit 0 of the
machine check's retire count, the clock inversion at committed-map row
59's clock gate, which is revision A's one survivor too, and
``g_pc[3].older[7]``. Revision B1's top keeps those three and adds one:
bit 4 of the MC_STATUS address inverted in the read select (line 169 of
revision B1's ``rob_axi_slave.sv``). Its own bench makes no machine check,
so MC_STATUS holds 0 wherever it is decoded; the overflow and upset runs
of its extra bench catch it, and run 36's plain run caught 28 of 30.
Revision A's and B's benches stay locked for this release, and revision
B1's bench patch stays as run 35 signed it off, so no test was added; each
survivor stays listed in the README.

Release 1.2 is commit a55a25a.

What was not run
================

No change was made in a partition, so the stage's use on a partition's
database and the views that such a change writes are untried (finding
R21). Only one revision bit was flipped, from 0 to 1. The drill's new flop
is a used spare flop, so it stays in its chain; a scan shift through the
changed top was run (above), a fault simulation was not.
