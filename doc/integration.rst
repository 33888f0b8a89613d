.. ============================================================================
.. integration.rst: notes for the core's integrators
.. ============================================================================

=================
Integration notes
=================

1 Block
=======

``fumarole_rob`` is the reorder buffer and eight-wide retire slice of one
core, a hard block of 301.104 x 150.552 um in ASAP7 that runs at 900 MHz.
It is placed once in each core. Inside it, four copies of the bank
partition ``rob_bank`` and one commit partition ``rob_commit`` are hard
blocks themselves, and the core connects only to the top level. The ports,
registers and behaviour are specified in the Fumarole-ROB interface
specification, and the organization, floorplan and budgets in the
Fumarole-ROB specification. Each figure below names the run that produced
it, as numbered in the run records in ``runs/``. Revisions A and B are
signed off: every level of each passed the sign-off command, revision B's
with its frozen item, in run 43 and again in run 44, a ``make signoff``
from a clean checkout that also passed every own check. Revision B
(section 12) carries the spare cells of section 13. Revision B1, a drill of
a metal-only change of release 1.3's revision B top (section 13), is not a
delivered revision.

2 Hand-off views
================

``make handoff`` builds the views of each level from its routed database
into ``build/handoff/LEVEL/``, where LEVEL is ``fumarole_rob``,
``rob_bank`` or ``rob_commit``, and builds the layouts first where they are
missing or out of date. The core needs only the top's views, and those of
the partitions serve analysis inside the block. The table below lists the
files of one level.

==============  ==========================  ==========================================
View            File                        Content
==============  ==========================  ==========================================
layout          ``LEVEL.gds``               routed layout, the partitions' layouts
                                            merged into the top's
netlist         ``LEVEL.v``                 routed, with clock trees, scan chains and
                                            port buffers
constraints     ``LEVEL.MODE.CORNER.sdc``   functional and scan shift modes, one file
                                            a corner, with resolved port budgets
parasitics      ``LEVEL_CORNER.spef``       one file for each corner of section 3
timing          ``LEVEL_CORNER.lib``        Liberty for each corner, functional mode
abstract        ``LEVEL.lef``               outline, signal and supply pins,
                                            obstructions, keep-out
abstract check  ``abstract.pass``           the abstract matches the routed DEF
pin order       ``pin_order.csv``           edge, position, name, direction, layer
                                            and place of each signal pin
==============  ==========================  ==========================================

The top's netlist instantiates ``rob_bank`` and ``rob_commit``, whose
netlists are in the partitions' folders. ``make handoff-commit`` copies the
top's abstract, its three Liberty files and the pin order of each level
into ``views/LEVEL/`` in the repository. ``make liberty-check`` fails if the
top's Liberty differs by more than 5 ps from flat timing of the three
routed netlists at the slow or fast corner. Revision B is built with ``make
layout-b`` and then ``make REV=b handoff`` into ``build/b/handoff/LEVEL/``,
and its committed copies go to ``views/b/LEVEL/``.

Each level's constraints are delivered for each mode and corner as
``LEVEL.MODE.CORNER.sdc``, where MODE is ``func`` or ``shift``. They hold
the project's constraints with every port budget resolved on the routed
level at that corner, so no helper script is needed to read them. Each
budget counts from the ideal clock edge and includes the clock's arrival at
the level's reference register, the register nearest the mean clock
arrival, whose name and arrivals are given in a comment. A ``-max`` value
includes the late arrival and a ``-min`` value the early one, for inputs
and outputs alike, as OpenSTA times a budget given against a reference
register, without clock pessimism removal. The files propagate the clocks,
must be timed that way, and hold only for the routed layout that they were
written from. ``make handoff-sdc-check`` times each routed netlist in
OpenSTA with its parasitics and the corner's Liberty, once with these files
and once with the project's constraints, and fails unless every port group
is timed in both runs with worst setup and hold slacks within 5 ps. At
every level, mode and corner of both revisions they agree within 0.01 ps.

3 Corners and libraries
=======================

The block was implemented and signed off at the three corners below.
Synthesis and placement use the slow corner alone, clock tree, routing and
repair the slow and fast corners, and the views each corner separately.

=========  =====  ======  =====  ============================================
Corner     Cells  Supply  Temp.  Use
=========  =====  ======  =====  ============================================
slow       SS     0.63 V  100 C  setup and hold, synthesis, abstract
typical    TT     0.70 V  25 C   power, static drop, clock-pin slew
fast       FF     0.77 V  0 C    setup and hold
=========  =====  ======  =====  ============================================

The table below gives the platform files that the views were built with.
``C`` stands for SS, TT or FF, and ``VT`` for RVT, LVT and SLVT, all three
of which are used.

================  ===========================================================
Data              Files of the ASAP7 platform
================  ===========================================================
cell timing       ``asap7sc7p5t_{AO,OA,SIMPLE}_VT_C_nldm_211120``,
                  ``asap7sc7p5t_INVBUF_VT_C_nldm_220122``,
                  ``asap7sc7p5t_SEQ_VT_C_nldm_220123``
SRAM timing       ``fakeregfile_64x64.lib``, typical only (0.7 V, 25 C), at
                  all corners with a 10% derate
partitions        ``rob_bank_C.lib`` and ``rob_commit_C.lib``, at the top
abstracts         ``asap7_tech_1x_201209.lef``, ``fakeregfile_64x64.lef``,
                  ``asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef``
cell layouts      ``asap7sc7p5t_28_{R,L,SL}_220121a.gds``
extraction        ``rcx_patterns.rules``
================  ===========================================================

Sign-off pairs the slow corner with maximum RC and the fast corner with
minimum RC, but the ASAP7 platform has a single set of extraction rules, so
the three parasitics files of a level hold the same extraction. The
Liberty files are written from the functional constraints and carry the
clock insertion delay in their arcs. Their setup and hold values include
the block's 5% on-chip variation, and their clock to output arcs do not, so
the block's instance must be derated as every other cell.

4 Clocks
========

The block has two clocks, both on pins at the south edge. The table below
lists them.

=====  =========  ========  ==========  ======================================
Clock  Frequency  Period    Shift mode  Domain
=====  =========  ========  ==========  ======================================
clk    900 MHz    1,111 ps  100 MHz     all logic except the AXI4-Lite slave
aclk   450 MHz    2,222 ps  100 MHz     AXI4-Lite slave, CTRL and SCRATCH
=====  =========  ========  ==========  ======================================

The core's clock unit must divide ``aclk`` from ``clk`` by two at a 50%
duty cycle, so that each rising edge of ``aclk`` falls on a rising edge of
``clk``. The constraints put both rising edges at time zero at the pins,
which must therefore see them in phase. Skew between the two pins adds to
the 33 ps of setup and 8 ps of hold uncertainty of the paths between the
domains, and the block keeps no other margin for it. Paths from ``aclk`` to
``clk`` registers get one ``clk`` period.

Both trees are built to one insertion delay inside the block. In run 8 the
top's ``clk`` tree was 395 ps deep at SS, and the mean arrival of ``aclk``
lay 22.3 ps (SS) and 25.9 ps (FF) from that of ``clk``. Run 10 recorded no
clock figures, and the clock report passed again on run 11's layouts.

5 Resets
========

Each reset asserts asynchronously at any time, alone or with the other, and
is released through a two-flop synchronizer in its own domain. The table
below summarizes them, and section 5 of the interface specification gives
their full effect.

========  =====  ==========================================================
Reset     Clock  Effect when asserted alone
========  =====  ==========================================================
rst_n     clk    buffer emptied, committed map set to ``a -> a``, fault
                 capture and retire count cleared, AXI slave still running
aresetn   aclk   AXI transfers ended, CTRL and SCRATCH reset, buffer still
                 running
========  =====  ==========================================================

No port of a domain accepts a transfer or presents a response from the
cycle in which its reset pin falls until the release. If ``e1`` is the
first rising edge at which the reset pin is high, the ready outputs are
high from edge ``e2`` and the first transfer can take place at ``e3``. The
clocks may stop while a reset is held, and must run through its release,
because the logic behind the synchronizer resets synchronously. The release
may be asynchronous. In shift mode ``scan_mode`` holds the synchronizers'
clears off, and the reset pins reach no register.

6 Port budgets
==============

The top's functional constraints set the budgets below, timed at SS with
5% OCV and 33 ps of setup and 8 ps of hold uncertainty. Each budget counts
from the mean clock arrival at the block's registers of its clock. For an
input it is the time that the core may take after that edge to bring the
signal to the pin, and for an output the time that the core needs after the
pin, its setup included. The block keeps the rest of the period less the
uncertainty. Minimum delays are zero, so the block holds inputs that change
right at the edge, and its outputs do not change before it. Sign-off drives
the inputs with BUFx2_ASAP7_75t_R and loads the outputs with 4 fF, and
each port meets a buffer inside the block.

Dispatch is on the north edge, on ``clk``, with the budgets below.

=================================  =========  ==========  ===========
Ports                              Direction  Core (ps)   Block (ps)
=================================  =========  ==========  ===========
disp_valid, disp_payload           in         420         658
disp_ready, disp_index             out        500         578
=================================  =========  ==========  ===========

Writeback is on the west edge, on ``clk``, with the longest input budget
because the execution cluster is far.

=================================  =========  ==========  ===========
Ports                              Direction  Core (ps)   Block (ps)
=================================  =========  ==========  ===========
wb_valid, wb_index, wb_status      in         600         478
=================================  =========  ==========  ===========

Retire and free-list outputs leave the north edge above the commit column,
on ``clk``, from registers, with the budgets below.

=================================  =========  ==========  ===========
Ports                              Direction  Core (ps)   Block (ps)
=================================  =========  ==========  ===========
``ret_*`` (eight ports)            out        500         578
fl_valid, fl_preg                  out        500         578
=================================  =========  ==========  ===========

Redirect outputs leave the east edge toward the front end, on ``clk``, from
registers, with the budget below.

=================================  =========  ==========  ===========
Ports                              Direction  Core (ps)   Block (ps)
=================================  =========  ==========  ===========
``redir_*`` (four ports)           out        580         498
=================================  =========  ==========  ===========

The AXI4-Lite slave is on the south edge, on ``aclk``. The table below
gives its budgets against the 2,222 ps period.

=================================  =========  ==========  ===========
Ports                              Direction  Core (ps)   Block (ps)
=================================  =========  ==========  ===========
``axi_*`` inputs (nine ports)      in         1,000       1,189
``axi_*`` outputs (eight ports)    out        1,000       1,189
=================================  =========  ==========  ===========

Resets and test ports are on the south edge. The table below gives their
constraints. The reset paths have no hold check.

=================================  =====  =====  =================================
Ports                              Dir    Clock  Constraint
=================================  =====  =====  =================================
rst_n, aresetn                     in     --     500 ps to the synchronizer
scan_en, scan_mode                 in     --     0 functional, 1 shift mode
scan_in[26:0], scan_out[26:0]      both   clk    500 ps in functional mode
scan_in[28:27], scan_out[28:27]    both   aclk   500 ps in functional mode
all ports, shift mode              both   both   4,000 ps of the 10 ns period
=================================  =====  =====  =================================

7 Floorplan and pins
====================

The pins sit on the edge of their interface. The table below gives the
edges and the pin layers. The place of each of the 1,353 signal pins is in
``pin_order.csv``.

=====  ==============================================================  ========
Edge   Ports                                                           Layers
=====  ==============================================================  ========
north  ``ret_*`` and ``fl_*`` over the commit column, ``disp_*`` on    M5, M7
       both sides of them
west   ``wb_*``                                                        M4, M6
east   ``redir_*``, beside the channel between the east banks          M4
south  ``axi_*`` west of the centre, then clocks, resets, ``scan_en``  M5, M7
       and ``scan_mode``, then ``scan_in`` and ``scan_out`` up to
       4 um short of the keep-out
=====  ==============================================================  ========

The block routes signals on M2 to M7, and M8 and M9 carry only its supply.
The abstract blocks M1 to M9 over the whole outline, so the core routes
nothing across the block and reaches it only at its pins.

8 Process-monitor keep-out
==========================

The process-monitor site of the core floorplan is a 25 x 25 um square
inside the block, at the foot of its south strip, from (213.312, 1.008) to
(238.312, 26.008) um in block coordinates. Inside the block it has no rows,
so no cells and no rails, and it has a placement blockage and routing
obstructions on M1 to M4. The block's supply on M5 to M9 and its signals on
M5 to M7 may pass over it. The abstract marks the site with obstructions
of its size on M1 to M4, beside the obstruction of the whole outline.

The core must likewise place no cells in the site and route nothing on M1
to M4 over it. The block has no pins or wiring for the monitor, and its
abstract blocks all layers over the site, so the monitor needs an abstract
with the site opened, which the hand-off does not yet provide.

9 Power
=======

The block has one supply domain, VDD and VSS, with its pins on M9. Each pin
is a vertical strap 1.6 um wide over the full height of the block, one of
each rail every 10 um. VDD straps are centred at x = 9.594 + 10k um and
VSS straps at x = 4.594 + 10k um, for k = 0 to 29. M8 straps of both
rails, 10 um apart on each rail, run east to west under them.

The static IR analysis assumed the core's bumps below, 50 um apart on each
rail, in columns that alternate between VDD and VSS every 25 um, with pads
of about 16 um. The table below gives the pad centres.

====  ============================  ========================
Rail  x (um)                        y (um)
====  ============================  ========================
VDD   9.594 + 50k, k = 0 to 5       24.81, 74.81, 124.81
VSS   34.594 + 50k, k = 0 to 5      29.81, 79.81, 129.81
====  ============================  ========================

Each pad lies over one M9 strap of its rail and is fed at the two points
where that strap crosses an M8 strap of the same rail, 5 um above and below
the pad's centre. These are the 36 power sources on M9 of each rail in the
top's sign-off configuration. The sources are ideal, so drop in the bumps
and the package is outside the 3% limit. A core whose bumps lie elsewhere,
or further apart, must repeat the analysis.

The limit of 3% per rail (21 mV at 0.7 V) is shared out between the levels,
because their drops add. Sign-off in run 43 gave the figures below at TT,
with the activity of the testbench's sustained workload
(``+test=workload``) on the final netlists at 900 MHz.

============  =====  =======  ========  ==============================
Level         Share  Limit    VDD drop  Power at TT
============  =====  =======  ========  ==============================
rob_bank      0.8%   5.6 mV   0.44%     19.6 mW for each copy
rob_commit    0.8%   5.6 mV   0.22%     5.0 mW
top           2.2%   15.4 mV  1.66%     93.0 mW for the whole block
============  =====  =======  ========  ==============================

The worst path from a bump to a cell rail, through the top into a bank
partition, comes to about 2.1% of the supply. The top's power counts each
partition copy at that partition's figure. Each of the eight SRAMs adds the
specified 3 mW to the small clock power of its stand-in view, so power and
drop are estimates.

10 Test
=======

All flops except the reset synchronizers are scan flops. The chains are
stitched after placement, each within one level and one clock domain. The
table below gives the 29 chains, the bits of ``scan_in`` and ``scan_out``
that serve them, and the scan flops of revision A. Flop counts and chain
lengths are those of run 43's layouts.

=============  ============  ===========  =====  ==========  ==============
Level          Chains        Bits         Clock  Flops       Longest chain
=============  ============  ===========  =====  ==========  ==============
u_bank0..3     4 in each     4p+3 to 4p   clk    1,164 each  291
u_commit       5             20 to 16     clk    1,337       268
top            6             26 to 21     clk    923         154
top            2             28 to 27     aclk   72          36
=============  ============  ===========  =====  ==========  ==============

In shift mode ``scan_en`` and ``scan_mode`` are 1, both clock pins carry
the 100 MHz scan clock, and the tester drives and strobes the ports at
4 ns. ``scan_en`` is also the test enable of the clock gates. The ASAP7
scan flop has only an inverted output, so a chain of odd length returns
its data inverted. The order of each chain is written at each build to
``build/pnr/LEVEL/scan_chains.txt``, which the hand-off does not copy. The
scan shift simulation passed through all 29 chains on run 43's layouts and
again in run 44. Only the functional and shift modes are constrained.

11 Known limits
===============

The table below lists the figures of revision A with the least margin or
resting on estimates.

================================================  ============  ======
Limit                                             Figure        Run
================================================  ============  ======
setup slack of rob_commit at SS                   +14.5 ps      10, 11
hold slack of rob_commit at FF                    +3.7 ps       10, 11
hold slack across the hierarchy (flat) at FF      +4.0 ps       9, 11
read paths through the SRAMs                      estimates     all
surviving mutant at the top                       1 of 30       10, 12
================================================  ============  ======

Read paths rest on the SRAM's typical-only view with a 10% derate, so each
figure through the memories is an estimate. The SRAM has no layout in the
platform, so it is an empty cell in the GDS, and DRC and LVS cover only the
cells around it. The surviving mutant inverts the clock at the clock gate
of committed-map row 59, which only moves that row's update by half a
cycle, so no test at the interface can detect it in a simulation without
delays.

The project's constraints in ``constraints/`` source the sign-off
command's procedure for the mean clock arrival; the hand-off files of
section 2 stand without it. The reference register of the hand-off files is
chosen on the flow's extraction, and sign-off extracts again, so a
``head_row`` slack of ``rob_commit`` reads about 3 ps apart between the
two. The parasitics files hold one extraction for all corners (section 3).

Revision B gives SIGNOFF PASS at every level in run 34, with its spare
cells (section 13), and its own checks pass. Its top's clock tree is
planned, with its root at the clk pin, and the tree stage stops when the
tree grows past 8 levels or 375 ps of mean arrival at SS. Its partitions
are built with half-drive logic cells to meet their utilization targets
(56.6% and 53.7% with the spare cells), so the block has 34.2% more cells
than revision A. Hold in ``rob_commit`` is the least margin of revision B:
+5.1 ps at FF, and +5.2 ps in flat timing. Since release 1.3 the own
bench makes the word upsets through the memory model's upset port, so its
machine-check tests count under the release bars: ``rob_commit``'s own
bench catches 30 of 30 mutants and the top's 29 of 30, where release 1.2's
caught 26 and 27 (runs 37 and 41). The mutants left change no defined
output (record 16).

12 Revision B
=============

Revision B is built from revision A's sources by a patch, in revision A's
outlines, pins and partition places, which its sign-off holds frozen. The
table below sets the two revisions side by side, each figure with the run
that measured it.

+--------------------------------+----------------------------+--------------------------------------------+
| Item                           | Revision A                 | Revision B                                 |
+================================+============================+============================================+
| outline                        | 301.104 x 150.552 um       | same                                       |
+--------------------------------+----------------------------+--------------------------------------------+
| pins and pin order             | ``pin_order.csv``          | same                                       |
+--------------------------------+----------------------------+--------------------------------------------+
| partition outlines and places  | section 7                  | same                                       |
+--------------------------------+----------------------------+--------------------------------------------+
| views and their files          | section 2                  | same, in ``build/b/handoff``, ``views/b``  |
+--------------------------------+----------------------------+--------------------------------------------+
| port budgets                   | section 6                  | same                                       |
+--------------------------------+----------------------------+--------------------------------------------+
| scan ports and chain count     | 29 chains                  | same                                       |
+--------------------------------+----------------------------+--------------------------------------------+
| ID register, revision field    | 8'h0A, constant            | 8'h0B, one tie cell a bit (section 13)     |
+--------------------------------+----------------------------+--------------------------------------------+
| entry word bits 63:62          | zero                       | word parity, written at allocation         |
+--------------------------------+----------------------------+--------------------------------------------+
| ``head_parity_err`` (inside)   | driven 0                   | driven by each bank's status parity        |
+--------------------------------+----------------------------+--------------------------------------------+
| ``redir_cause`` 6'h30, 6'h31   | not used                   | word parity, status parity                 |
+--------------------------------+----------------------------+--------------------------------------------+
| machine-check flush            | none                       | failing slot and younger ones kept back,   |
|                                |                            | next two groups squashed, flush with       |
|                                |                            | the failing entry's index                  |
+--------------------------------+----------------------------+--------------------------------------------+
| MC_* registers, 0x020 to 0x02C | read 0                     | first machine check, count since reset     |
+--------------------------------+----------------------------+--------------------------------------------+
| retire latency                 | 4 cycles                   | 5 cycles, from the spare stage             |
+--------------------------------+----------------------------+--------------------------------------------+
| scan flops, bank, commit,      | 1,164, 1,337, 923, 72      | 1,301, 1,743, 1,028, 77 with the spare     |
| top clk, top aclk              |                            | flops                                      |
+--------------------------------+----------------------------+--------------------------------------------+
| spare cells                    | none                       | 162, 133 and 296, the top's with the       |
|                                |                            | revision field's 8 spare ties (section 13) |
+--------------------------------+----------------------------+--------------------------------------------+
| longest chain                  | 291 (run 43)               | 349 (run 43)                               |
+--------------------------------+----------------------------+--------------------------------------------+
| utilization, bank and commit   | 51.2%, 49.5% (run 13)      | 56.6%, 53.7% at the floorplan, spare       |
|                                |                            | cells included (run 34)                    |
+--------------------------------+----------------------------+--------------------------------------------+
| setup slack at SS, worst level | +14.5 ps (run 43)          | +17.5 ps, ``rob_commit`` (run 43)          |
+--------------------------------+----------------------------+--------------------------------------------+
| hold slack at FF, worst level  | +3.7 ps (run 43)           | +5.1 ps, ``rob_commit`` (run 43)           |
+--------------------------------+----------------------------+--------------------------------------------+
| flat timing, setup at SS and   | +15.6 ps, +4.0 ps (run 43) | +56.1 ps, +5.2 ps (run 43)                 |
| hold at FF                     |                            |                                            |
+--------------------------------+----------------------------+--------------------------------------------+
| VDD drop, top and rob_bank     | 1.66%, 0.44% (run 43)      | 1.67%, 0.44% (run 43)                      |
+--------------------------------+----------------------------+--------------------------------------------+
| power at TT                    | 93.0 mW (run 43)           | 94.4 mW (run 43)                           |
+--------------------------------+----------------------------+--------------------------------------------+
| sign-off                       | PASS, all levels (runs 43  | PASS, all levels (runs 43 and 44)          |
|                                | and 44)                    |                                            |
+--------------------------------+----------------------------+--------------------------------------------+

The execution cluster must not use causes 6'h30 to 6'h3F in either
revision. In revision B the spare stage adds one register before the
retire, free-list and redirect outputs, so each appears one cycle later
than in revision A, and throughput is unchanged.

13 Spare cells and metal changes
================================

Revision B carries spare cells at every level, so that a fix of its
silicon can be made in metal alone; revision A carries none. Each group is
one run of 18 cells on one row (19 in ``rob_commit``): a ``TIELOx1`` that
holds every logic input of the group, a spare ``TIEHIx1``, one ``SDFHx1``
(two in ``rob_commit``), two ``XOR2xp5``, an ``XNOR2xp5``, two ``NAND2xp5``,
two ``NOR2xp33``, an ``AND2x2``, an ``OR2x2``, an ``AOI21xp5``, an
``OAI21xp5``, an ``AOI22xp5``, two ``INVx1`` and a ``BUFx2``. Cells are
named ``spare_GROUP_KIND_N``, and the group's tie net ``spare_GROUP_tie``.
The table below gives where the groups of each level stand, as the row
origin of each run in um (``reports/spares.rpt`` and the floorplan log of
each level).

============  ============================================================
Level         Groups
============  ============================================================
rob_bank      b1 (8.0, 5.9), b2 (8.0, 37.8), b3 (22.0, 21.6), b4 (34.0,
              10.0), b5 (42.0, 33.8), b6 (52.0, 17.8), b7 (60.0, 5.9), b8
              (68.0, 37.8), b9 (74.0, 21.6); the same in every copy, mirrored
              with it
rob_commit    c1 (7.0, 10.0), c2 (21.0, 34.0), c3 (7.0, 51.8), c4 (21.0,
              63.7), c5 (7.0, 75.9), c6 (21.0, 88.0), c7 (10.0, 95.9)
top           south strip along the AXI slave, on ``aclk``: t1 (70.0, 8.1),
              t2 (95.0, 7.8), t3 (120.0, 8.1), t4 (140.0, 15.9), t5 (82.0,
              17.8); beside the machine-check registers: t6 (156.0, 20.0),
              t7 (166.0, 25.9), t8 (176.0, 76.1), t9 (176.0, 132.3); west
              strip: t10 (17.9, 23.8), t11 (17.9, 69.9); north strip: t12
              (30.0, 135.8), t13 (84.0, 141.8), t14 (130.0, 141.8), t15
              (270.0, 139.9), t16 (190.0, 141.8)
============  ============================================================

Logic spares are fixed and marked dont-touch. Spare flops are fixed scan
flops on the level's clock and in its chains, with the data input tied, so
a used one keeps its clock and its place in a chain. The revision field's
eight ties stand in one run at about (78, 5) um in the top's south strip,
each beside its spare tie of the other value, ``spare_revision_i``.

A metal change is written as netlist edits of the level's final netlist
(``eco/revb1/edits.tcl`` is the example) and applied by ``make REV=b
metal-eco``, which runs ``flow/metal_eco.tcl`` on the routed database. The
example's edits name the nets of release 1.3's revision B top, so it runs
at commit 506229a, and ``make signoff`` leaves it out. The edit commands
are these:

- ``use_spare LABEL KIND {PIN NET ...}`` takes the nearest free spare of
  the kind, for a flop on the clock named by ``clock``; a net is an
  existing name, ``new:NAME`` or ``pin:INST/PIN``.
- ``move_loads NET NEW`` moves the loads of one net onto another.
- ``flip_revision BIT`` moves a revision bit to its spare tie.

The stage checks that every spare is in place with its planned cell,
stops if a cell would be added or removed, routes the changed nets again
and writes ``build/b1/pnr/fumarole_rob`` with a record of the spares used
and left and of the timing through them. The changed RTL and testbench
stand as patches in ``eco/revb1``. A change is signed off by the proof
against the changed RTL (``make REV=b1 equiv-metal-eco``) and by a sign-off
configuration of its own (``signoff/b1/fumarole_rob.toml``) whose frozen
item holds revision B's base layers, ports, pins, pin order and outline.
A change in a partition must also write the partition's views again and
keep its abstract equal to revision A's; that case has not been drilled.

