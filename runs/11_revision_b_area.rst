.. ============================================================================
.. 11_revision_b_area.rst: revision B's area growth by function
.. ============================================================================

========================================
Run 24: where revision B's area went
========================================

Revision B misses its utilization targets at both partitions. The
floorplan check of runs 17 and 20 finds ``rob_bank`` at 61.0% at the
floorplan and 64.3% placed, and ``rob_commit`` at 58.5% and 61.4%, against
the targets of about 55% and about 52%. The block has 111,226 placed cells,
19.0% over revision A, against the estimate of about 8%. Run 24 splits
that growth by function.

Method
======

``scripts/area_table.py`` reads both revisions' synthesized netlists
(``build/synth`` and ``build/b/synth``) and their floorplan, placed and
final DEFs (``build/pnr`` and ``build/b/pnr``). These are the netlists and
layouts of commit 1a8dedc: revision A's layouts of run 13, revision B's
partitions of run 17 and its top of run 20. The content stamp of every
netlist and of every layout stage, recomputed from a clean archive of
1a8dedc with revision B's patches applied, equals the stamp in the build
folder. The run is ``python3 scripts/area_table.py`` (16 s), and the
tables below are its output.

Each cell of a flat netlist is given to one row by the registers and pins
that its output reaches, and for a few rows by what reaches its inputs.
The flat netlists keep every register's name with its hierarchy, so the
rows follow the RTL (``status_parity``, ``spare_*``, ``u_machine_check``).
A row that both revisions have (the loop triple, the flush PC select, the
retire loop) gives its difference. Area is the cell outline from the LEF,
as the floorplan check counts it, and each flop is counted as the scan flop
that the floorplan swaps in. The cells that the flow adds are sorted by
instance name and by the stage that first holds them, and resized or
removed netlist cells go to the repair row of their stage. The rows of each
revision add up to its floorplan and final DEFs to 0.01 um2, or the script
stops.

Growth by level
===============

The table below gives the growth of ``rob_bank`` (one copy). Share is of
the level's placed and routed growth.

=========================================================  ==========  =====  ======  ==============
Row                                                        Area (um2)  Cells  Share   Estimate (um2)
=========================================================  ==========  =====  ======  ==============
1. Status parity bit through the twelve-port select            +147.1  +1127   29.5%              --
2. Status parity flops, one an entry                            +46.7   +128    9.4%              --
3. Parity update (old parity, old bits, new parity)             +39.6   +272    7.9%              --
4. ``head_parity_err`` select                                   +11.7   +109    2.4%              --
5. Status XOR shared by the parity update and the check        +165.9  +1420   33.3%              --
6. Rest of each entry's check, into the loop triple             +20.7    -69    4.2%              --
Remainder: revision A's logic                                   +20.5   +255    4.1%              --
Rows 1 to 6, the status parity                                 +431.8  +2987   86.6%             205
Netlist at the floorplan, with scan flops                      +452.3  +3242   90.7%              --
Repair at placement (buffers, remapped gates, sizes)            +25.8   +263    5.2%              --
Clock tree                                                       +0.2     -2    0.0%              --
Hold buffers                                                    +10.9   +152    2.2%              --
Repair after the clock tree and on routes                       +14.6   +243    2.9%              --
Port buffers                                                     -4.9    -48   -1.0%              --
Placed and routed, measured                                    +498.8  +3850  100.0%              --
=========================================================  ==========  =====  ======  ==============

The status parity costs 3.37 um2 an entry, where section 10.2 allowed 1.6.
Its check is nine XOR gates an entry, and the synthesis script and the
router's repair bar the half-drive XOR cells, so each is an XOR2x2 of
0.160 um2. The update shares eight of the check's inputs (row 5). The
ninth lane of the twelve-port select, which carries each port's parity to
its entry (row 1), costs about 1.15 um2 an entry on its own. Of the 152
added hold buffers, 136 drive scan inputs, on the chains that the 128 new
flops join.

The table below gives the growth of ``rob_commit``.

=============================================================  ==========  =====  ======  ==============
Row                                                            Area (um2)  Cells  Share   Estimate (um2)
=============================================================  ==========  =====  ======  ==============
1. Word parity trees and slot error select (C3)                     +85.8   +552   30.8%              --
2. Spare stage registers                                           +142.2   +390   51.0%              --
3. Retire mask, group cut and count                                  +5.0    +52    1.8%              --
4. Flush entry, PC and cause, with the failing word's               +22.4   +190    8.0%              --
5. Retire loop, machine-check walk and head pointer                  +8.6    +69    3.1%              --
Remainder: rotation, map update and retire outputs                  -12.9    +80   -4.6%              --
Rows 1 and 3, the word parity check and group cut                   +90.8   +604   32.6%             100
Netlist at the floorplan, with scan flops                          +251.0  +1333   90.0%              --
Repair at placement (buffers, remapped gates, sizes)                +12.9   +180    4.6%              --
Clock tree                                                           +2.4    +21    0.9%              --
Hold buffers                                                         +8.1   +113    2.9%              --
Repair after the clock tree and on routes                            -4.6    -35   -1.6%              --
Port buffers                                                         +9.0    +88    3.2%              --
Placed and routed, measured                                        +278.8  +1700  100.0%              --
=============================================================  ==========  =====  ======  ==============

The check and the cut come in under their estimate. The spare stage
(section 11.3) was adopted after the estimate and is the largest row: 390
flops for the slots' valid, error, index and fields, and for the flush
entry with its PC. Row 3 counts only the logic fed by the retire mask and the slot errors alone;
the gating of the outputs by the cut stays in the remainder, as revision A
gates them by the retire mask. Of the 113 added hold buffers, 107 reach
the flush PC and cause registers.

The table below gives the growth of the top's own cells.

====================================================  ==========  =====  ======
Row                                                   Area (um2)  Cells  Share
====================================================  ==========  =====  ======
1. Word parity trees at allocation                         +56.7   +307   58.0%
2. Word parity registers                                    +5.8    +16    6.0%
3. Parity lanes of the rotation to the banks                +6.1    +48    6.2%
4. Machine-check capture registers and count               +45.8   +236   46.8%
5. AXI read of the capture registers                        +6.6    +65    6.7%
Remainder: revision A's logic                               -1.3    -24   -1.4%
Netlist at the floorplan, with scan flops                 +119.6   +648  122.4%
Repair at placement (buffers, remapped gates, sizes)       +11.2   +361   11.5%
Clock tree                                                  +1.8     +0    1.8%
Hold buffers                                                +9.4    +97    9.6%
Repair after the clock tree and on routes                  -43.3   -395  -44.3%
Port buffers and tie cells                                  -1.0    -19   -1.0%
Placed and routed, measured                                +97.8   +692  100.0%
====================================================  ==========  =====  ======

The top's repair after the clock tree shrank because run 20's placement
gave a tree one level shallower (record 10), so that row compares two
placements rather than two designs. By the pins they drive, 825 of the
cells that the flow added at the top serve the word parity trees, which
share the dispatch pins with the payload registers.

The table below gives the block's placed cells.

================  ======  ========  ========  ======  ==================
Level             Copies  Cells, A  Cells, B  Growth  Growth, all copies
================  ======  ========  ========  ======  ==================
``rob_bank``           4    17,106    20,956  +3,850             +15,400
``rob_commit``         1    11,158    12,858  +1,700              +1,700
``fumarole_rob``       1    13,852    14,544    +692                +692
Block                 --    93,434   111,226      --             +17,792
================  ======  ========  ========  ======  ==================

The four bank copies give 87% of the block's growth, and their status
parity alone 11,948 cells, 12.8% of revision A's block.

Utilization
===========

The floorplan check divides the area of every instance (cells, scan
flops, taps and SRAMs) by the area of the rows: 4,589.1 um2 in
``rob_bank`` and 2,785.7 um2 in ``rob_commit``. The table below gives
each partition's utilization at the floorplan with one row's growth taken
out or halved, and placed utilization with the row's placed cells taken
out.

=====================================================  ============  ===========  ===========  ===========
Row                                                    Growth (um2)  Floorplan,   Floorplan,   Placed,
                                                                     out          halved       out
=====================================================  ============  ===========  ===========  ===========
``rob_bank``, as built                                 --            61.0%        61.0%        64.3%
1. Status parity bit through the select                +147.1        57.8%        59.4%        61.2%
2. Status parity flops                                 +46.7         60.0%        60.5%        63.3%
3. Parity update                                       +39.6         60.2%        60.6%        63.4%
4. ``head_parity_err`` select                          +11.7         60.8%        60.9%        64.1%
5. Status XOR shared by update and check               +165.9        57.4%        59.2%        60.9%
6. Rest of the check                                   +20.7         60.6%        60.8%        63.9%
Remainder                                              +20.5         60.6%        60.8%        63.9%
Rows 1 to 6                                            +431.8        51.6%        56.3%        55.3%
``rob_commit``, as built                               --            58.5%        58.5%        61.4%
1. Word parity trees and slot error select             +85.8         55.5%        57.0%        58.3%
2. Spare stage registers                               +142.2        53.4%        56.0%        56.3%
3. Retire mask, group cut and count                    +5.0          58.4%        58.5%        61.2%
4. Flush entry, PC and cause                           +22.4         57.7%        58.1%        60.6%
5. Retire loop, walk and head pointer                  +8.6          58.2%        58.4%        61.1%
Remainder                                              -12.9         59.0%        58.8%        61.8%
=====================================================  ============  ===========  ===========  ===========

The check allows 2 points over the target at the floorplan, so
``rob_bank`` must come to 57.0% or less and ``rob_commit`` to 54.0% or
less. No single row of ``rob_bank`` does it. Only the spare stage does it
at ``rob_commit``.

Resynthesis with one function changed
=====================================

The rows are not savings: a level without a function synthesizes again
with other sizes. Revision B's source (``build/b/src``) was synthesized
again by hand with one edit at a time, with the synthesis target's command
line and 4 threads, into a folder outside ``build/``. Synthesized the same
way without an edit, revision B's three netlists came out equal to those
in ``build/b/synth``, so the differences below are the edits'. Area is at
the floorplan, as above, and slack is synthesis's estimate at SS. The
edits were made by a scratch script that is not part of the project.

============================================  ==========  ===========  ===========
Edit                                          Saving      Floorplan    Slack (ps)
                                              (um2)
============================================  ==========  ===========  ===========
``rob_bank`` as built                         --          61.0%        +38.1
status parity formed after the select         -118.9      63.6%        +18.4
no ``head_parity_err`` select                 +8.2        60.9%        +22.8
no entry check (the parity then falls away)   +452.3      51.2%        +56.2
half-drive XOR cells allowed                  +34.5       60.3%        +50.5
56 entries a bank                             +271.9      55.1%        +54.7
``rob_commit`` as built                       --          58.5%        -10.7
no spare stage                                +89.5       55.3%        -127.8
no word parity check                          +92.7       55.2%        +7.7
PC of the flush entry only                    +15.8       58.0%        +13.7
spare stage holds the first slot's index      +15.4       58.0%        +8.5
half-drive XOR cells allowed                  +13.3       58.1%        +21.2
top as built                                  --          --           +6.7
no word parity at allocation                  +55.0       --           +64.7
no capture registers                          +50.8       --           +93.2
============================================  ==========  ===========  ===========

These agree with the rows where a row is a whole function: the word check
and cut 92.7 against 90.8 um2, the capture registers 50.8 against 52.4 um2.
The spare stage is the exception. Without it the check and the cut miss
the clock by 127.8 ps, as section 11.3 expected, and synthesis spends 52.7
um2 of the 142.2 um2 of flops on larger cells. The slot indices of a group
are its first index plus the slot, so the spare stage can hold one index of
9 bits instead of eight. Without the check nothing reads the status parity
flops, and synthesis drops them with their update, so no edit measures the
check alone.

Rows that reach furthest
========================

The three rows that move the partitions most are these.

- **Spare stage registers** (``rob_commit`` row 2, 142.2 um2). Taking them
  out would give 53.4%, but the check then misses the clock; resynthesis
  saves 89.5 um2 (55.3%) at -127.8 ps. Holding one index in place of
  eight saves 15.4 um2 (58.0%) and keeps the function.
- **Status XOR of each entry** (``rob_bank`` row 5, 165.9 um2, 57.4% if
  out). It is the check that the specification asks for in every entry.
  Half-drive XOR cells would save 34.5 um2 in the bank (60.3%) and 13.3
  um2 in ``rob_commit``, if repair and synthesis allowed them for these
  trees.
- **Status parity lane of the twelve-port select** (``rob_bank`` row 1,
  147.1 um2, 57.8% if out). Forming the parity after the select instead
  costs 118.9 um2 more, so no cheaper form of it was found.

None of these brings ``rob_bank`` within its target. The status parity as
specified needs 431.8 um2 against the 205 um2 from which the target of
about 55% was derived. With 56 entries a bank, which the requirements
allow but the specification would have to adopt for both revisions,
revision B's bank would synthesize to 55.1%.

Limits
======

- A cell that feeds several functions goes to the first row whose rule it
  meets. The row order and rules are in the script.
- Both revisions were synthesized and placed separately, so the rows that
  both have, and the remainders, include the synthesis's own changes of
  size and structure. The remainders are within 21 um2 at every level.
- The cells that the flow adds are split over the rows by the pins they
  drive. A buffer that drives several rows is shared evenly by pin count,
  which says nothing of why it was inserted.
- Utilization with a row out or halved subtracts the row's growth from
  the measured area. No floorplan or placement was run for it.
- Resynthesis was run for the edits above only, and no edit was placed
  or timed beyond synthesis's estimate.
