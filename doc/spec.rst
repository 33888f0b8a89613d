.. ============================================================================
.. spec.rst: Fumarole-ROB datasheet and implementation specification
.. ============================================================================

==========================
Fumarole-ROB specification
==========================

1 Overview
==========

Fumarole-ROB is the reorder buffer and eight-wide retire slice of one core of
a 64-core server processor. It holds up to 512 micro-ops in eight banks.
Entry ``i`` lives in bank ``i mod 8`` at row ``i div 8``. In steady state the
block allocates eight micro-ops, records twelve completions and retires eight
micro-ops in every cycle of the 900 MHz core clock. Retire is strictly in
program order, and its stop rules follow the commit conditions summarized in
"Maximizing limited resources: a limit-based study and taxonomy of
out-of-order commit" (Alipour et al.), section 2.1.

The ports, registers and visible behaviour are specified in the
Fumarole-ROB interface specification. This document gives the organization, the pipeline, the
partition pins, clocking, test, floorplan and budgets.

The block is implemented in ASAP7 as a hierarchy of three levels. The table
below lists them.

============  ============  =========  ======================================
Level         Module        Instances  Contents
============  ============  =========  ======================================
top           fumarole_rob  1          allocation, writeback stage, redirect,
                                       AXI4-Lite slave and fault capture,
                                       clock and reset
bank          rob_bank      4          banks ``2p`` and ``2p+1``, status of
                                       their entries, writeback decode,
                                       head-entry select
commit        rob_commit    1          head pointer, retire loop, slot
                                       rotation, committed map, free-list
                                       return, map walk, retire count
============  ============  =========  ======================================

The four bank partitions are ``u_bank0`` to ``u_bank3``; ``u_bankp`` holds
banks ``2p`` (local bank 0) and ``2p+1`` (local bank 1). The commit partition
is ``u_commit``.

2 Sizing
========

The sizing parameter is ``ENTRIES_PER_BANK`` in ``rob_pkg``. The window
depth ``D`` is ``8 * ENTRIES_PER_BANK``. The memory stays 64 words deep
whatever the parameter, and rows at and above ``ENTRIES_PER_BANK`` are
unused. Entry indices are 9 bits wide and wrap at ``D``. The head and tail
pointers carry a lap bit above the index, so that a full buffer and an empty
one differ: the occupancy is ``tail - head`` when the lap bits are equal and
``D - head + tail`` when they differ.

Partitions are instantiated with no parameter override. A partition learns
its position only from its pins.

3 Storage
=========

3.1 Bank memories
-----------------

Each bank is one ``fakeregfile_64x64`` (64 words of 64 bits, one synchronous
read port and one write port) behind the wrapper ``rob_sram_64x64``. The
entry word format is given in the interface specification, section 4.1.
The read address is sampled at a rising edge and the word is valid in the
next cycle. A write replaces the whole word at the rising edge (the write
mask is all ones). The project's own model of the memory
(``models/fakeregfile_64x64.sv``) has the pin names of the memory's LEF.
When one row is read and written at one edge, the model returns the old
word. The model also has an upset port for the tests of section 11.5: on
a bench's request it inverts one bit of one word of the bank named, and
counts its answer.

3.2 Status flops
----------------

Each entry has, in its bank partition, the eight writeback status bits and
one copy of the serializing flag. Allocation clears the status bits and loads
the serializing copy from word bit 31. A writeback replaces the status bits.
The status flops have no reset, because allocation clears every entry before
it can become part of the window.

Each entry's status is reduced to its loop triple from its own flops:

=====  ============  =======================================================
Bit    Name          Value
=====  ============  =======================================================
0      retirable     complete and not fault
1      redirect      complete and (fault, or cause = mispredict)
2      serializing   the serializing copy
=====  ============  =======================================================

4 Pipeline
==========

The table below follows one micro-op from its completion to its retire.
``C0`` is the cycle in which its writeback is valid at the pins.

=====  ==================  =================================================
Cycle  Where               Work
=====  ==================  =================================================
C0     top, west           writeback port registered in the writeback stage
C1     top to banks        partition pre-decode at the top, row and bank
                           decode in every bank partition; status flops
                           written at the end of C1
C2     commit and banks    retire loop: triples of the head entries, slot
                           rotation, stop prefix, head advance; each bank's
                           read row sampled by its memory at the end of C2
C3     banks to commit     words and status of the window read, sent to the
                           commit partition and rotated into slot order;
                           committed map and retire count updated at the
                           end of C3
C4     commit, north       retire and free-list outputs driven from
                           registers
=====  ==================  =================================================

The retire latency is four cycles, against a requirement of five.

4.1 Retire loop
---------------

The retire loop is one cycle. It starts at the per-bank head-row registers
in ``rob_commit`` and the status flops in ``rob_bank``. Each bank selects the
triple of its oldest entry, which lies at row ``head_row`` (the head's row,
or the next row for banks below the head's bank), and returns it. The commit
partition rotates the eight triples into slot order by ``head mod 8``, masks
slots at and beyond the occupancy, forms the stop prefix of section 3.2 of
the interface specification, and adds the retire count to the head with wrap at
``D``. The loop crosses the channel between the partitions twice. The
triple reduction runs in parallel with the row decode of the select, so only
the select lies on the loop.

4.2 Allocation
--------------

A group transferred at the end of cycle ``A0`` is held in the dispatch
registers. In ``A1`` the allocation unit rotates it into bank order by
``tail mod 8`` and sends each bank its row, word and valid. Each memory
writes the word and each bank partition clears the entry's status at the
end of ``A1``. The tail that the commit partition sees includes the group
from ``A2`` on, so the window never includes an entry whose status has not
been cleared.

4.3 Flush
---------

When the loop decides a flush in cycle ``F`` (interface specification, section
3.3), the commit partition stops retiring and presents the flush group
(cause, index, PC offset) from registers in cycle ``F+2``. The top's
redirect unit registers it at the east edge, so ``redir_valid`` is high in
cycle ``R = F+3``. The same register drives the fault capture and holds
``disp_ready`` low for the eight walk cycles. The commit partition drives
the walk in cycles ``R`` to ``R+7`` and moves the head to its tail input at
the end of ``R+7``. By then the tail includes every group transferred up to
``R-1``, so all of them are flushed.

5 Partitions
============

5.1 rob_bank pins
-----------------

All buses are flat; local bank ``j`` (0 or 1) occupies slice ``j`` of each
per-bank bus. The table below lists the pins.

===============  ====  =====  ======  ====================================
Pin              Dir   Width  Cycle   Description
===============  ====  =====  ======  ====================================
clk              in    1              core clock
rst_n            in    1              synchronized core reset, active low,
                                      synchronous; not used by the status
                                      flops
scan_en          in    1              scan shift enable, clock gate test
                                      enable
scan_mode        in    1              scan test mode
scan_in          in    4              scan chain inputs
scan_out         out   4              scan chain outputs
alloc_valid      in    2      A1      per bank: write this row
alloc_row        in    2x6    A1      per bank: row
alloc_word       in    2x64   A1      per bank: entry word
wb_valid         in    12     C1      per port: the entry is in this
                                      partition
wb_bank          in    12     C1      per port: local bank (index bit 0)
wb_row           in    12x6   C1      per port: row (index bits 8 to 3)
wb_status        in    12x8   C1      per port: status byte
head_row         in    2x6    C2      per bank: row of its oldest entry
head_triple      out   2x3    C2      per bank: loop triple of that row
head_parity_err  out   2      C2      per bank: status parity error
                                      (revision B; 0 in revision A)
read_row         in    2x6    C2      per bank: read row, sampled at the
                                      end of C2
read_word        out   2x64   C3      per bank: word of the read row
read_cause       out   2x6    C3      per bank: cause field of the read
                                      row's status, as it was in C2
===============  ====  =====  ======  ====================================

5.2 rob_commit pins
-------------------

Bank ``b`` (0 to 7) occupies slice ``b`` of each per-bank bus. The table
below lists the pins other than the retire and free-list outputs, which
are the top's ``ret_*`` and ``fl_*`` ports of the interface specification,
section 2.4, with the same names and widths.

================  ====  ===== ======  =====================================
Pin               Dir   Width Cycle   Description
================  ====  ===== ======  =====================================
clk               in    1             core clock
rst_n             in    1             synchronized core reset, synchronous
scan_en           in    1             scan shift enable
scan_mode         in    1             scan test mode
scan_in           in    5             scan chain inputs
scan_out          out   5             scan chain outputs
head_row          out   8x6   C2      per bank: row of its oldest entry
head_triple       in    8x3   C2      per bank: loop triple
head_parity_err   in    8     C2      per bank: status parity error
                                      (revision B)
read_row          out   8x6   C2      per bank: read row
read_word         in    8x64  C3      per bank: word
read_cause        in    8x6   C3      per bank: cause of the read row
tail              in    10            ``{lap, index}`` of the first entry
                                      not yet in the window
head              out   10            ``{lap, index}`` of the head
flush_valid       out   1     F+2     a flush was decided in cycle F
flush_fault       out   1     F+2     the flush entry has a fault (not a
                                      mispredict)
flush_cause       out   6     F+2     cause code of the flush entry
flush_index       out   9     F+2     index of the flush entry
flush_pc_offset   out   29    F+2     PC offset of the flush entry
retired_count     out   32            micro-ops retired since reset
================  ====  ===== ======  =====================================

The top connects bank ``b`` of ``rob_commit`` to local bank ``b mod 2`` of
``u_bank(b div 2)``.

6 Clocks, resets and test
=========================

6.1 Clocks
----------

The table below lists the clocks.

=====  =====  ==========  ==========  ==============================
Clock  Port   Mode func   Mode shift  Domain
=====  =====  ==========  ==========  ==============================
clk    clk    1.111 ns    10 ns       everything except the AXI slave
aclk   aclk   2.222 ns    10 ns       AXI4-Lite slave and its registers
=====  =====  ==========  ==========  ==============================

The core's clock unit divides ``aclk`` from the core clock, so every rising
edge of ``aclk`` coincides with a rising edge of ``clk``. The two are timed
as related clocks, and both trees are built to one insertion delay.

Paths from ``aclk`` registers to ``clk`` registers get one ``clk`` period.
A control value that the AXI slave raises for one ``aclk`` cycle lasts two
``clk`` cycles, so every request from the slave to the core domain is a
toggle that the core domain turns into a single-cycle pulse. The AXI reset
never produces such a pulse.

6.2 Resets
----------

``rst_n`` and ``aresetn`` each clear a two-flop synchronizer
(``rob_reset_sync``) asynchronously. The synchronizer flops are non-scan
flops, and ``scan_mode`` holds their clear inactive in shift mode. All other
logic resets synchronously from the synchronizer's output, because the
ASAP7 scan flops have no asynchronous reset. Each ready and each response
valid of a domain is gated by that domain's synchronized reset, so that no
port accepts a transfer or presents a response from the cycle in which its
reset pin falls until the release. The partitions receive the synchronized
core reset on their ``rst_n`` pins.

6.3 Clock gating and scan
-------------------------

Clock gates are ICG cells behind the wrapper ``rob_clock_gate``, with the
test enable on ``scan_en``. The status flops of each entry, each row of the
committed map and the dispatch registers are gated.

All flops except the synchronizers are scan flops, stitched after
placement into chains of at most 400 flops. Each chain stays within one
level and one clock domain. The table below gives the chains of each level
and the bits of the top's ``scan_in`` and ``scan_out`` that serve them.

============  ======  ===============  =====================================
Level         Chains  Top scan bits    Clock
============  ======  ===============  =====================================
u_bank0..3    4 each  4p+3 to 4p       clk
u_commit      5       20 to 16         clk
top           6       26 to 21         clk
top           2       28 to 27         aclk
============  ======  ===============  =====================================

In shift mode both clock ports carry a 100 MHz scan clock, and
``scan_en`` and ``scan_mode`` are 1.

The chain count of every level is frozen with revision A's pins, so it is
set for revision B's flops as well. The table below counts the scan flops of
both revisions as the layouts of run 43 hold them. Revision B's count for
``rob_commit`` includes the spare stage (section 11.3), 43 flops a slot,
and the flush entry with its PC, less revision A's tail register. Four
chains would hold 433 flops each, so ``rob_commit`` has five. Each level of
revision B also holds its spare flops (section 12.1) in its chains.

============  ========  ======================================  ========  ======  =============
Level         A flops   Added in revision B                     B flops   Chains  Longest, B
============  ========  ======================================  ========  ======  =============
rob_bank      1,164     128 status parity, 9 spare              1,301     4       326
rob_commit    1,337     344 spare stage, 48 flush entry, PC,    1,743     5       349
                        check and stop, 14 spare
top, clk      923       78 capture registers, 16 word parity,   1,028     6       172
                        11 spare
top, aclk     72        5 spare                                 77        2       39
============  ========  ======================================  ========  ======  =============

7 Timing budgets
================

Every level is timed at the slow corner (SS, 0.63 V, 100 C) with 5% OCV
derates on cells and nets, 10% on the SRAM, whose view is typical only, and
33 ps of setup uncertainty. A cycle of 1,111 ps therefore leaves 1,078 ps
for logic and wire. Every port budget counts from the mean clock arrival at
the registers of its clock. An input delay is the time spent outside the
level before the pin, and an output delay the time needed outside after it.
The partition budgets below are shares of top-level paths, so that each
level can be closed alone. Read-path figures rest on the typical-only SRAM
view and are estimates.

7.1 Retire loop
---------------

The loop runs from the head-row registers in ``rob_commit`` through the
select in ``rob_bank`` and back to the head register. The table below gives
its shares.

=======================================================  =======
Segment                                                  Budget
=======================================================  =======
head-row register to the commit pins                     100 ps
channel wire to the bank pins                            60 ps
row select to triple, inside ``rob_bank``                350 ps
channel wire back to the commit pins                     60 ps
rotation, occupancy mask, stop prefix and head advance   508 ps
total                                                    1,078 ps
=======================================================  =======

The plan's estimate gave the commit front 60 ps. At SS a register needs
about 75 ps from its clock to its output at this load, and the port buffer
adds about 15 ps, so trial synthesis missed 60 ps by 25 ps. The front
therefore has 100 ps, taken from the commit back, which trial synthesis
finished 55 ps early. The bank's share is unchanged.

7.2 Top-level ports
-------------------

The table below gives the port budgets of ``fumarole_rob`` in functional
mode, as the specification's targets set them.

==================================  ==========  =====  ======  =====
Ports                               Direction   Clock  Budget  Edge
==================================  ==========  =====  ======  =====
``wb_*``                            in          clk    600 ps  west
``disp_valid``, ``disp_payload``    in          clk    420 ps  north
``disp_ready``, ``disp_index``      out         clk    500 ps  north
``ret_*``, ``fl_*``                 out         clk    500 ps  north
``redir_*``                         out         clk    580 ps  east
``axi_*``                           in and out  aclk   1 ns    south
``scan_in``, ``scan_out``           in and out  both   500 ps  south
==================================  ==========  =====  ======  =====

Chains 27 and 28 are timed on ``aclk`` and the others on ``clk``. The scan
ports are idle in functional mode. ``rst_n`` and ``aresetn`` reach only the
clear pins of their synchronizers, which is bounded to 500 ps from the pin,
and have no hold check. Every port is driven by BUFx2_ASAP7_75t_R and loaded
with 4 fF.

7.3 rob_bank pins
-----------------

The table below gives the budgets of the bank partition and their
derivation.

=====================================  =====  ======  ============================================
Pins                                   Dir    Budget  Derivation
=====================================  =====  ======  ============================================
``rst_n``                              in     400 ps  synchronizer in the south strip, 60 ps to
                                                      its output, up to 150 um of buffered wire
                                                      (250 ps) and 90 ps of margin
``alloc_*``                            in     550 ps  dispatch register 60 ps, rotation by ``tail
                                                      mod 8`` 100 ps, up to 250 um from the north
                                                      strip (over ``rob_commit`` for the south
                                                      banks) 390 ps
``wb_*``                               in     450 ps  writeback stage register 60 ps, partition
                                                      pre-decode 40 ps, 250 of the 375 um to the
                                                      farthest status flop at 1.4 ps/um 350 ps,
                                                      with the other 125 um, row decode and port
                                                      priority inside
``head_row``, ``read_row``             in     160 ps  section 7.1
``head_triple``, ``head_parity_err``   out    568 ps  section 7.1
``read_word``, ``read_cause``          out    650 ps  60 ps of channel wire and 590 ps of rotation
                                                      in ``rob_commit``, leaving 428 ps for the
                                                      SRAM read (about 250 ps with its derate) and
                                                      the wire to the pin
``scan_in``, ``scan_out``              both   700 ps  the top's 500 ps and 200 ps of top-level
                                                      wire
=====================================  =====  ======  ============================================

7.4 rob_commit pins
-------------------

The table below gives the budgets of the commit partition and their
derivation.

=====================================  =====  ======  ============================================
Pins                                   Dir    Budget  Derivation
=====================================  =====  ======  ============================================
``rst_n``                              in     400 ps  as for ``rob_bank``
``head_triple``, ``head_parity_err``   in     570 ps  section 7.1
``read_word``, ``read_cause``          in     488 ps  the bank's 428 ps and 60 ps of channel wire
``tail``                               in     200 ps  allocation's tail register 60 ps and up to
                                                      100 um to the north edge 140 ps
``head_row``, ``read_row``             out    978 ps  section 7.1, both from registers
``head``                               out    800 ps  up to 120 um of north-strip wire 170 ps,
                                                      then the free count and ready compare of
                                                      allocation in the same cycle
``ret_*``, ``fl_*``                    out    560 ps  the top's 500 ps and 60 ps of north-strip
                                                      wire and port buffer
``flush_*``                            out    700 ps  about 160 um through the channel between the
                                                      east banks 230 ps, then the redirect
                                                      register's input logic and the fault capture
``retired_count``                      out    600 ps  up to 60 um to the AXI read multiplexer 90
                                                      ps, then the multiplexer and its register
``scan_in``, ``scan_out``              both   700 ps  as for ``rob_bank``
=====================================  =====  ======  ============================================

7.5 Scan shift
--------------

In shift mode both clocks run at 10 ns and ``scan_en`` and ``scan_mode`` are
held at 1. The tester drives and strobes every top-level port at 4 ns. The
partitions' ports get 4.5 ns, which adds 500 ps of top-level wire.

8 Floorplan
===========

8.1 Sizes
---------

Each partition's outline follows from its synthesized area at the planned
starting utilization, so that revision B's extra logic fits in the same
outline. Trial synthesis at 64 entries per bank gave 14,107 cells
(2,253 um2 with the two SRAMs) in ``rob_bank`` and 8,946 cells
(1,253 um2) in ``rob_commit``, well under the planned 20,000 each. The
window depth is set by the specification's upper bound of 64 entries per
bank, which comes nearest the planned sizes; fewer entries would only move
the cell count further below them. With the read cause narrowed at freeze
(section 10.1), ``rob_bank`` synthesizes to 13,931 cells (2,230 um2) and
``rob_commit`` to 8,970 cells (1,253 um2).

The table below gives the outlines. Both partition heights are fixed by the
top: a bank holds one 28 um SRAM with rows above and below it, and the
commit column is as tall as the two banks and the channel between them.
Every side is an odd number of half pitches of M4 and M5 (0.024 um), so
that partition pins stay on the top's tracks in the mirrored copies.

==============  ===================  ===========  ================================
Level           Die (um)             Utilization  Derivation
==============  ===================  ===========  ================================
``rob_bank``    105.432 x 45.384     51%          2,230 um2 at 51%, height of one
                                                  SRAM and its rows
``rob_commit``  28.968 x 101.592     49%          1,253 um2 at 49%, height of two
                                                  banks and their channel
top             301.104 x 150.552    --           2:1, strips below
==============  ===================  ===========  ================================

The commit column is narrower than the plan's 45 um because its logic is
under half the planned size. Its north edge still carries every retire,
free-list and pointer pin (365 pins on M3 and M5).

8.2 Top
-------

The commit column sits at the centre of the die, with one bank pair on
each side. The table below gives the strips and channels of the top.

==================================  ========  ====================================
Item                                Size      Contents
==================================  ========  ====================================
north strip                         18.9 um   allocation under the dispatch pins,
                                              writeback bus to the north banks,
                                              retire pins
south strip                         30.0 um   AXI4-Lite slave, fault capture, clock
                                              and reset, writeback bus to the south
                                              banks, process-monitor keep-out
west strip                          24.6 um   writeback stage beside its pins
east strip                          24.6 um   redirect registers beside their pins
bank to commit channel              6.0 um    plain channel, loop and read wires
channel between a bank pair         10.8 um   plain channel, flush group on the east
==================================  ========  ====================================

The four bank copies are placed R0 (north-west, ``u_bank0``), MX
(south-west, ``u_bank1``), MY (north-east, ``u_bank2``) and R180
(south-east, ``u_bank3``), so that one master serves all four and every
bank's commit edge faces the column. The north strip was widened from
16.2 um after a global route showed 118% of the routable demand where the
retire pins leave the column. The south strip was widened from 27 um,
which left 1 um of routing between the keep-out and the south banks.

The process-monitor keep-out is a 25 x 25 um square at the foot of the
south strip, centred at three quarters of the die width, with 4 um of
routing room between it and the banks above. It has no rows, a placement
blockage and routing obstructions on M1 to M4.

8.3 Partitions
--------------

In ``rob_bank`` the two SRAMs sit side by side 5.4 um from the commit edge.
Local bank 0 is to the west in R0 with its pins toward the logic, and local
bank 1 to the east in MY with its pins toward the commit edge. The halo is
2.16 um beside and 1.08 um above and below them. The commit group is on the
east edge of the master, the writeback and allocation groups on its north
edge, and clock, reset and scan on its south edge.

In ``rob_commit`` each bank group faces its bank's commit edge: banks 0 and
1 to the north-west, 2 and 3 to the south-west, 4 and 5 to the north-east
and 6 and 7 to the south-east. Retire, free-list and pointer pins leave
north, the flush group east through the channel between the east banks,
and clock, reset, scan and the retire count south. Each bank pin lies
straight across its channel from its commit pin.

9 Power and layers
==================

9.1 Layers
----------

The table below gives the layers of each level.

============  ==============  ===========================  ================
Level         Signals         Supply                       Supply pins
============  ==============  ===========================  ================
partitions    M2 to M6        M1, M2 rails, M5, M6 straps  M6
top           M2 to M7        M1, M2 rails, M5 to M9       M9
============  ==============  ===========================  ================

M8 and M9 hold no signal. The process-monitor keep-out has no rows, so it
holds no rails, and no supply wire of the top crosses it below M5.

9.2 Grid
--------

The table below gives the straps. Widths and pitches are in um, and each
pitch holds one VDD and one VSS strap.

=====  =====  =====  ========  ================================================
Layer  Width  Pitch  Level     Use
=====  =====  =====  ========  ================================================
M1     0.018  0.54   all       cell rails
M2     0.018  0.54   all       over the M1 rails
M5     0.12   2.7    rob_bank  vertical straps, stopped at the SRAMs
M5     0.12   5.4    others    vertical straps, stopped at the partitions
M5     0.12   1.08   rob_bank  over each SRAM, joined to its M4 supply pins
M6     0.288  5.4    all       horizontal straps, the partitions' supply pins
M7     0.544  10.8   top       vertical, over the strips and the partitions
M8     1.6    10.0   top       horizontal
M9     1.6    10.0   top       vertical, the top's supply pins
=====  =====  =====  ========  ================================================

The top's M7 straps cross every partition's M6 pins and join them with
via arrays of 4 x 7 cuts. The cuts stand 0.078 um apart between M6 and M7
and 0.114 um apart between M8 and M9, because the default arrays break the
via spacing rules there.

Each SRAM draws its 3 mW through M4 pins that run across it. With the
5.4 um straps alone, one M5 strap of each rail crossed an SRAM, and the two
cuts of each M5 to M6 via under it carried about 2 mA. That gave 1.6% of
drop inside rob_bank, twice its share, so each SRAM has M5 straps of its
own every 1.08 um, each joined to M6. The rows beside an SRAM end at its
halo, often short of the nearest 5.4 um strap, and such a row piece was
then fed from one end only. The SRAM's clock buffer sits there and dropped
0.75% on the routed layout, so rob_bank's M5 straps repeat every 2.7 um.

9.3 Supply sources
------------------

The static IR drop limit of 3% per rail (21 mV at the typical 0.7 V) is
shared out between the levels, because their drops add. The table below
gives the shares.

=========  =====  ======
Level      Share  Drop
=========  =====  ======
partition  0.8%   5.6 mV
top        2.2%   15.4 mV
=========  =====  ======

A partition is fed over its M6 pins, which are whole straps, so its share
covers the path from M6 down to the cell rails and the SRAM pins. The
top's share runs from the bumps to the partitions' pins and its own cells.

The core's bumps are assumed 50 um apart on each rail, in columns that
alternate between VDD and VSS every 25 um, with pads of about 16 um. The
M8 and M9 pitch of 10 um puts every pad over one M9 strap of its rail and
two M8 crossings of that rail. The table below gives the pad centres. The
IR analysis feeds each pad at its two crossings, as power sources on M9 in
the top's sign-off configuration.

====  ============================  ========================
Rail  x (um)                        y (um)
====  ============================  ========================
VDD   9.594 + 50k, k = 0 to 5       24.81, 74.81, 124.81
VSS   34.594 + 50k, k = 0 to 5      29.81, 79.81, 129.81
====  ============================  ========================

9.4 Drop estimate
-----------------

The drop was estimated with the grid above at the typical corner (0.7 V,
25 C), with an input activity of 0.1 propagated through the logic and
3 mW for each SRAM. Each partition copy draws its own estimate at the top.
Layer resistances are those that sign-off uses: the platform's values for
M1 to M7 and 0.4 ohm a square for M8 and M9, which have none in the
platform. The partitions were analysed routed with their clock trees, and
the top after its clock tree, before routing. The table below gives the
results.

============  =========  ========  ========  =====
Level         Power      VDD drop  VSS drop  Share
============  =========  ========  ========  =====
rob_bank      18.1 mW    0.44%     0.42%     0.8%
rob_commit    9.4 mW     0.28%     0.28%     0.8%
top           86.8 mW    1.52%     1.29%     2.2%
============  =========  ========  ========  =====

The worst drops are at the SRAMs inside rob_bank and at the east banks'
pins at the top, so the worst path from a bump to a cell rail is about 2%.
The top's 87 mW on 0.045 mm2 is 1.9 W/mm2. The sign-off run takes the
power of its own workload, so these figures are estimates. With the
extraction rules' resistance for M8 and M9 (about 0.35 ohm a square) the
top's drop is 0.05 points lower.

10 RTL freeze
=============

10.1 Last RTL changes
---------------------

The whole sign-off runs of every level (run 4) and the review findings
called for the changes below, which are in the RTL proposed for freeze.

+-------------------------------+-----------------------------------------------+
| Change                        | Reason                                        |
+===============================+===============================================+
| ``read_status`` (8 bits a     | the structure check of ``rob_commit`` found   |
| bank) becomes ``read_cause``  | the complete and fault bits of every bank     |
| (6 bits a bank)               | unread: they already reach the loop in the    |
|                               | triple, and only the cause is needed for the  |
|                               | redirect                                      |
+-------------------------------+-----------------------------------------------+
| balanced writeback and map    | trial synthesis put the twelve-port and the   |
| selects, one register per     | eight-slot selects and the row pins near zero |
| row pin                       | slack (run 1)                                 |
+-------------------------------+-----------------------------------------------+

No review finding is left without its fix in the RTL; R12 changed only the
interface's bound on late writebacks.

10.2 Proposed outlines
----------------------

The outlines below are proposed for freeze with the pins of revision A.
Each partition's core is the area of its rows. Revision B was estimated to
add, in each bank partition, one status parity flop an entry with its
generator and checker (about 1.6 um2 an entry, 205 um2 a partition), and in
``rob_commit`` the word parity check of eight 64-bit words and the cut of a
group (about 100 um2). The table below gives those estimates with the
areas measured on revision B's netlists (run 24, record 11).

=================================  =============  =============
Revision B's addition              Estimate       Measured
=================================  =============  =============
status parity, a bank partition    205 um2        432 um2
word parity check and group cut    100 um2        91 um2
spare stage (section 11.3)         --             142 um2
=================================  =============  =============

The estimate of the status parity left out the ninth bit of the
twelve-port writeback select, 147 um2 a partition, and the synthesis
script barred the half-drive XOR cells (0.131 um2 against 0.160 um2 for the
smallest allowed). The spare stage was adopted after the estimate. Revision B's partitions are
therefore synthesized with the half-drive logic cells (run 27), which
brings them within the targets. The table below gives the outlines with
revision A's utilization at freeze and revision B's as built in run 30.

==============  ===================  ===================  =========  =========
Level           Die (um)             Core (um)            A          B
==============  ===================  ===================  =========  =========
``rob_bank``    105.432 x 45.384     104.274 x 44.010     51%        56.6%
``rob_commit``  28.968 x 101.592     27.810 x 100.170     49%        53.7%
top             301.104 x 150.552    299.916 x 149.040    --         --
==============  ===================  ===================  =========  =========

Revision B's utilization includes its spare cells (section 12.1), 0.3
points in ``rob_bank`` and 0.5 in ``rob_commit``; without them it was 56.3%
and 53.2% (run 30).

The requirements estimated revision B at about 8% more placed cells than
revision A. That estimate is corrected here to revision B's measured size,
which is its planned size from now on. The status parity's ninth select
bit adds 147 um2 of select cells to each bank partition, and the half-drive
gates that bring both partitions within their utilization targets (run 27)
build the same logic from more, smaller cells. The table below gives the
placed cells of each level, taps and fill left out, as laid out in run 43.
Revision B's spare cells are included.

==============  ==========  ====================  =============
Level           A           B                     spare cells
==============  ==========  ====================  =============
``rob_bank``    17,106      24,094                162
``rob_commit``  11,158      14,307                133
top             14,144      15,901                296 [#ties]_
block           93,726      126,584 (+35.1%)      1,077
==============  ==========  ====================  =============

.. [#ties] The 288 spare cells of section 12.1 and the eight spare ties
   beside the revision field's ties of section 12.2.

The scan chains keep their count in revision B, with room for its flops at
every level (section 6.3).

10.3 Freeze
-----------

Revision A's RTL was frozen at commit bfe066c, the commit that passed
sign-off at every level (runs 10 and 11). It has changed once since, at
commit bc6865a, which registers STATUS's walk bit with the register's
other fields (run 43). The outlines of section 10.2 are
frozen with it, and the locked limits of every level hold each one as a
bound on the die area. The table below gives the frozen outlines and how
each was found.

==============  ===================  =================================================
Level           Die (um)             Derivation
==============  ===================  =================================================
``rob_bank``    105.432 x 45.384     one SRAM's height with its rows; width from the
                                     synthesized area at 51% utilization, in steps of
                                     0.432 um that keep mirrored pins on track
``rob_commit``  28.968 x 101.592     height of a bank pair and the 10.824 um channel
                                     between them; width from the synthesized area at
                                     49% utilization
top             301.104 x 150.552    2:1, the partitions with channels of 6.0 and
                                     10.8 um, and the north and south strips
==============  ===================  =================================================

From the freeze on, a change to ``rtl/`` needs a reason from a sign-off
report, a review finding or a failing test. The reason is written in the
commit and in the run record, and the layouts of every level are then built
and signed off again. Revision B's changes never enter ``rtl/``; they are
the patches in ``eco/revb`` (section 11).

11 Revision B
=============

Revision B adds a machine check at retire. It is built from revision A's
RTL by a patch, in revision A's outlines, partition placement and pins. The
rules below bind that patch and its tests.

11.1 Word parity
----------------

Allocation writes the two spare bits of every word. Bit 62 makes bits 30:0
and 62 even, and bit 63 makes bits 61:31 and 63 even. ``rob_commit`` checks
both on each rotated read word in C3. A failing slot and every younger slot
of its group do not retire, and the older slots do. No retire output and no
map update leaves for the failing slot, the next group is squashed, and the
buffer flushes with cause 6'h30 and the failing entry's index.

11.2 Status parity
------------------

Each entry has one status parity flop. It covers the entry's nine status
flops, the eight writeback bits and the serializing copy, at even parity.
Each entry forms one carried parity, the XOR of its parity flop and its
eight status bits, which serves both the writeback and the check. The table
below gives what the parity flop is written with.

=============  =============================================================
Event          Parity flop written with
=============  =============================================================
allocation     the serializing flag, as the eight status bits are cleared
writeback      carried parity XOR parity of the new status bits
=============  =============================================================

The parity of the new status bits is formed once for each writeback port,
from its status byte, and is selected with the byte through the twelve-port
select as a ninth bit. Because the carried parity includes the old bits, a
writeback keeps an error that was already present. Parity is never
generated from the stored flag or the stored bits alone: an upset of the
serializing copy before completion would otherwise be covered by fresh
parity at the writeback, and the entry would retire in the middle of a
group with no machine check.

Each entry's check is its carried parity XOR its serializing copy, which
covers all ten flops and is formed from the entry's own flops in parallel
with the row decode. An error forces the entry's loop triple to redirect
and not retirable, so that the loop gains no gate after the select. The
entry stops its group and, in slot 0, flushes with cause 6'h31.
``head_parity_err`` tells ``rob_commit`` which cause to use.

11.3 Machine-check stop and spare stage
---------------------------------------

A word parity error is found one stage after its group was decided. The
check of eight 64-bit words, the cut of the group and the squash of the
next group are estimated at about 800 ps of C3. If they do not fit, the
check moves to the spare stage, a register of 43 bits for each slot (valid,
index, destination and its valid bit, new and previous register, store,
class and the slot's parity error) between the rotation and the outputs. Two groups are then squashed
and a completion at the head retires five cycles after it arrives, which is
the requirement's limit.

Revision B uses the spare stage. C3 already holds the rotation of the read
words and the map update, so the check, the cut and the squash would not
fit beside them in the 1,078 ps of a cycle. The PC offset of the failing
word is selected in C3 and held for one stage with the group.

11.4 Capture registers
----------------------

The registers at 0x020 to 0x02C (interface specification, section 6) record the
first machine check: its kind, slot, bank, index and PC offset, and a count
of all machine checks since reset. They are held in the core domain and
take at most 128 flops, which the top's chains have room for (section 6.3).

11.5 Test plan
--------------

The table below lists the tests that revision B adds. Errors are injected
by the testbench, which inverts one status flop or one word bit of the
memory model at a chosen cycle.

+-------------------------------------------------+---------------------------------------------+
| Injection                                       | Expected                                    |
+=================================================+=============================================+
| serializing copy inverted before completion,    | machine check 6'h31 when the entry reaches  |
| then the entry's writeback                      | slot 0; it never retires                    |
+-------------------------------------------------+---------------------------------------------+
| one status bit inverted before completion,      | as above                                    |
| then the writeback                              |                                             |
+-------------------------------------------------+---------------------------------------------+
| one status bit inverted after completion        | as above                                    |
+-------------------------------------------------+---------------------------------------------+
| word bit inverted, each slot 0 to 7 of a full   | older slots retire, the slot and younger do |
| group, each of the two parity halves            | not, next group squashed, flush 6'h30       |
+-------------------------------------------------+---------------------------------------------+
| status and word errors in one group             | the older slot's error is reported          |
+-------------------------------------------------+---------------------------------------------+
| errors while capture registers hold an event    | first event kept, count still increments    |
+-------------------------------------------------+---------------------------------------------+
| sustained workload with no error                | throughput and latency figures as in        |
|                                                 | revision A, no machine check                |
+-------------------------------------------------+---------------------------------------------+

12 Metal changes of revision B
==============================

Revision B is the production revision, and its machine check is the part
most likely to change after its base layers are made. Every level of
revision B therefore carries spare cells, and the ID register's revision
field can be changed in metal. Revision A carries neither, so a change to
its silicon needs new base layers.

12.1 Spare cells
----------------

Spare cells stand in groups. Each group is one run of sites on one row and
holds the cells below, chosen for what a change of the machine check needs:
parity terms, stop and select terms, a register bit, inversion and
buffering.

======================  =====  ==========================================
Cell                    Count  Use
======================  =====  ==========================================
``TIELOx1`` (R)         1      holds every logic input of the group at 0
``TIEHIx1`` (R)         1      a 1 for a changed term
``SDFHx1``              1      a register bit (2 in ``rob_commit``)
``XOR2xp5``             2      parity
``XNOR2xp5``            1      parity, compare
``NAND2xp5``            2      stop and select terms
``NOR2xp33``            2      stop and select terms
``AND2x2``              1      enables, synchronous reset
``OR2x2``               1      sticky bits, read select
``AOI21xp5``            1      set and hold terms
``OAI21xp5``            1      set and hold terms
``AOI22xp5``            1      two-way select
``INVx1``               2      inversion
``BUFx2``               1      buffering of a longer net
======================  =====  ==========================================

A group has 18 cells, 6.102 um long and 1.648 um2, and a group of
``rob_commit`` 19 cells and 2.012 um2. Logic cells are LVT, as most of the
design's cells are. The table below gives the groups of each level. Their
places are in the level's settings of revision B, and they lie denser
beside the logic of the machine check.

============  ======  =====  =========  ==========================================
Level         Groups  Cells  Area       Placement
============  ======  =====  =========  ==========================================
rob_bank      9       162    14.8 um2   four between x = 20 and 60 um, where the
                                        status parity's checks lie, five spread
rob_commit    7       133    14.1 um2   four above y = 60 um over the stop and
                                        spare stage (eight flops), three below
top           16      288    26.4 um2   five along the AXI slave's read path in
                                        the south strip, four beside the
                                        machine-check registers, seven among
                                        the registers of the north and west
                                        strips
============  ======  =====  =========  ==========================================

The groups are placed at the floorplan, before the logic, on free sites
outside macros, their halos, blockages and fences, and fixed. Their logic
cells and tie nets are marked dont-touch, so no later stage moves, resizes,
removes or buffers them, and all spares count in the floorplan utilization
of section 10.2. Every logic input of a group is on the net of its
``TIELOx1`` (``spare_GROUP_tie``), so each output is constant, and outputs
are left open.

Spare flops are the design's own scan flop. Each is clocked from its
level's clock port (``aclk`` for the five groups along the AXI slave, else
``clk``), so it is a sink of the ungated tree from the first layout on,
and its scan enable is on ``scan_en``. Only its data input is tied. The
stitching after placement puts it in the chains with the other flops, which
keep their count and stay under 400 flops (section 6.3). A spare flop that a
change uses therefore keeps its clock, its place in a chain and full scan,
and the change never edits a clock net. Spare flops carry no dont-touch,
which would stop the tree builder and the stitching; the change stage
checks that each is still in place with its planned cell. None has a reset
pin, as no scan flop of the kit has one, and a change that needs a reset
builds it from a spare ``AND2x2``, as the design's own synchronous resets
are built.

The spares serve changes of logic within a level. Pins are frozen, so no
change can carry a new signal across a partition edge: a new control from
the AXI registers cannot reach ``rob_commit`` or the banks, and a new kind
of machine check can reach the top only through the flush group's cause,
for which 6'h32 to 6'h3F are free. A change that needs more cells of one
kind near one place than the nearby groups hold, such as a new parity tree
over a whole word or a term in each of the 128 entries of a bank, needs new
base layers.

12.2 Revision field
-------------------

ID[15:8] is the revision field. Bits 3:0 give the base-layer revision
(4'hA or 4'hB) and bits 7:4 the metal revision, 0 in the first silicon of a
revision. Revision B reads 8'h0B.

In revision B each bit of the field is driven by a tie cell of its own,
instantiated in the RTL (``u_axi_slave.g_revision[i].*.u_revision_tie``)
and marked dont-touch in synthesis and in layout. The floorplan stage fails
unless each tie drives exactly one cell input. The eight ties stand in one
fixed run in the top's south strip, beside the AXI slave's read select, and
each has beside it a spare tie of the other value (``spare_revision_i``).
One metal change that moves the bit's load from its tie to that spare tie
flips the bit.

12.3 Metal-only change
----------------------

A metal-only change is made on a level's routed database by the metal
change stage (``flow/metal_eco.tcl``). It takes a list of netlist edits:
spare cells to use, with the nets of their pins, loads to move from one net
to another, and revision bits to flip. Each spare is the free one of its
kind nearest to the pins already on the nets that it joins, or, where it
joins only new nets, nearest to the spares that the change took before it.
A spare flop must also be on the clock that the edit names. The stage stops
if a kind runs out, if a net is left without a driver or a load, or if any
cell is added or removed. No cell is placed, moved, resized or removed, and
no antenna is repaired with a diode, so the base layers stay as they are.
The nets whose pins changed lose their wires and are routed again, and the
router keeps the other wires where its rules allow. The stage writes the
database, the DEF, the netlist, the parasitics and the GDS, and a record of
the spares used and left and of the timing through the changed logic.

A change in a partition is made in its master, so it serves every copy, and
the partition's timing views are then written again. Its abstract must
still equal revision A's, and the top is signed off again with the new
views. The changed RTL is a patch over revision B's, with the testbench's
change in a patch of its own. The netlist of the stage is proved equal to
the changed RTL, the testbench tests the change, and sign-off compares the
layout with revision B's. It must find the base layers, ports, pins, pin
order and outline unchanged.

12.4 Revision B1
----------------

Revision B1 is a drill of that procedure on the top. It is not a delivered
revision. Its change is one that a finished reliability specification
might ask for: MC_STATUS[1] becomes a sticky overflow bit, set by a machine
check that arrives while MC_STATUS[0] is set, as FAULT_STATUS[1] is for
faults, and cleared only by reset. The revision field reads 8'h1B, metal
revision 1 of revision B. The registers are given in the interface
specification, section 7.4.

Overflow is set in the cycle after the event, in the core domain, as
MC_COUNT is incremented. The change takes one spare flop of ``clk`` and its
set, hold and reset terms beside the machine-check registers, and a select
term in the read path of the AXI slave: seven spares in all, and one
revision bit.
