.. ============================================================================
.. integration.rst: notes for the core's integrators
.. ============================================================================

=================
Integration notes
=================

1 Block
=======

``fumarole_rob`` is a hard block of 301.104 x 150.552 um in ASAP7, placed
once in each core. Its ports and behaviour are given in ``interface.rst``
and its organization in ``spec.rst``. Inside it, four copies of the bank
partition ``rob_bank`` and one commit partition ``rob_commit`` are hard
blocks of their own, and the core never connects to them directly.

2 Hand-off views
================

The Makefile builds the hand-off views of each level from the committed
sources (``make layout``). The table below lists them.

============================  =============================================
View                          File
============================  =============================================
GDS                           ``build/pnr/LEVEL/5_final.gds``
routed netlist                ``build/pnr/LEVEL/5_final.v``
routed DEF and database       ``build/pnr/LEVEL/5_final.def``, ``.odb``
parasitics (SPEF)             ``build/pnr/LEVEL/5_final.spef``
constraints by mode           ``constraints/LEVEL.MODE.sdc``
partition abstracts           ``build/pnr/PARTITION/PARTITION.lef``
partition timing views        ``build/pnr/PARTITION/PARTITION_CORNER.lib``
                              (slow, typical, fast)
pin order                     ``build/pnr/LEVEL/pin_order.csv``
                              (``make pin-order``)
============================  =============================================

3 Clocks and resets
===================

``aclk`` must be divided from ``clk`` by two in the core's clock unit, with
every rising edge of ``aclk`` on a rising edge of ``clk``, and both must
reach the block's pins with the same insertion delay. The block times the
two as related clocks. In shift mode both pins carry the 100 MHz scan
clock.

``rst_n`` and ``aresetn`` may be asserted at any time and are synchronized
inside the block. Each may be asserted alone; section 5 of
``interface.rst`` states what each does.

4 Test
======

Scan has 29 chains of at most 400 flops, each inside one level and one
clock domain. ``spec.rst`` section 6.3 gives the bit of ``scan_in`` and
``scan_out`` that serves each chain. The chains are stitched from the
placement, so their order is written to ``build/pnr/LEVEL/scan_chains.txt``
at every build. ``scan_en`` and ``scan_mode`` must be 0 in functional mode.
The scan flops of ASAP7 have only an inverted output, so each chain may
invert the data that it shifts.

5 Floorplan constraints
=======================

Pins sit on the edges of their interfaces: dispatch, retire and free list
north, writeback west, redirect east, AXI4-Lite, clocks, resets and scan
south. The top routes signals up to M7 and carries power on M7 to M9; M8
and M9 carry no signal. The 25 x 25 um process-monitor site is inside the
block's outline, in the south strip toward the east side, and must stay
free of cells and of routing on M1 to M4 at the core level as well.
