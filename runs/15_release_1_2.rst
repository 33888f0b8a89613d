.. ============================================================================
.. 15_release_1_2.rst: spare cells, the metal change stage and drill B1
.. ============================================================================

=====================================================================
Runs 34 and 35: revision B's spare cells, and the metal change drill
=====================================================================

Run 34 builds revision B with the spare cells and the metal-programmable
revision field of specification section 12, and signs off its three levels.
Run 35 makes revision B1 from run 34's routed top by the metal change stage
alone, proves it equal to B1's RTL and signs it off against run 34's
layout. Both were made on the working tree that became commits 91e6c7e
(run 34) and 1d2f197 (run 35); every stage ran with four threads.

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
ties. The table below gives revision B's placed cells of each level, taps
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

What was not run
================

No change was made in a partition, so the stage's use on a partition's
database and the views that such a change writes are untried (finding
R21). Only one revision bit was flipped, from 0 to 1. The drill's new flop
is a used spare flop, so it stays in its chain; a scan shift through the
changed top was run (above), a fault simulation was not.
