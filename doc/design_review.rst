.. ============================================================================
.. design_review.rst: review findings on the plan and their cover
.. ============================================================================

=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding below comes
with the concrete case that fails, and each was fixed in the plan before the
specification was written. Finding R12 was found later, while the flush
bound was derived for the interface specification, and it changed that
bound. A second review of the plan, against the design as built, gave
findings R13 to R16 and found R12 again. Revision B's shared carried
parity (specification section 11.2) was reviewed in the same way, by a
reviewer given only the requirements, the specification and revision B's
patch, and gave findings R17 to R20. Revision B's spare cells, revision
field and metal change stage (specification section 12) were reviewed
before they were built, by a reviewer given only the requirements, the
specification and the interface, and gave findings R21 to R32.

The table below lists the findings, their fixes and the test or run that
covers each. Runs named ``+test=NAME`` are runs of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - From empty, 64 groups of eight behind an incomplete entry 0 bring a 9-bit tail back to the head, so the buffer looks empty. Either allocation overwrites live entries or retire masks every slot and the core hangs.
     - Head and tail carry a lap bit. Occupancy, the free count and the pointers between levels use it.
     - ``+test=fill``: fills to exactly 512 behind an incomplete head, checks that ``disp_ready`` is low only when full, then drains.
   * - R2
     - high
     - At 40 entries per bank the window is 320. A consumer that adds the slot number to a base tags slot 4 of a group at 316 as 320, a row that does not exist, and entry 0 never completes.
     - Every slot's index has its own pins on ``disp_`` and ``ret_``, and indices wrap at the window depth.
     - ``+test=wrap`` at 512 entries, and the extra bench at 40 entries per bank (320) with groups across the wrap.
   * - R3
     - medium
     - The platform's memory model has one address and ORs a write into the old word: a row written with 5 and then 10 reads 15, and netlists with the LEF's pins do not elaborate.
     - The project's own model has the LEF's pins, a replacing write and a stated result for a read and a write of one row.
     - SRAM model unit test (rewrite of a row with another word), and the testbench on each netlist.
   * - R4
     - medium
     - With a purely synchronous reset, ``disp_ready`` stays high for three edges after ``rst_n`` falls and up to three groups are lost; BVALID or RVALID stays high after ``aresetn`` falls.
     - Each reset asserts asynchronously through its synchronizer, and every ready and response valid is gated by the synchronized reset.
     - ``+test=resets``: each reset alone in mid-traffic, no handshake while it is low, and an access in the first cycle after release.
   * - R5
     - medium
     - A wrong-path writeback arriving after its index was handed out again marks the new, unexecuted micro-op complete.
     - A flush moves the head to the tail, allocation continues from the tail, and the interface bounds how late a flushed writeback may arrive.
     - ``+test=flush_late``: writebacks for flushed entries up to the stated bound, nothing retires early.
   * - R6
     - medium
     - The in-bank select takes 293 to 388 ps against a 200 ps share, and status parity after the select would add a XOR tree to the loop in revision B.
     - The bank partition's share of the loop is 350 ps with the status flops beside the memories; status parity is folded into each entry's triple before the select.
     - Placed timing of the loop at SS in each partition and flat across the hierarchy, revision A and later B; run records.
   * - R7
     - low
     - The commit pin list had the loop triple as a bank input and no serializing copy for the loop.
     - The specification lists every partition pin with direction and cycle.
     - Partition pin tables in the Fumarole-ROB specification, section 5; RTL port lists match them.
   * - R8
     - low
     - The memory's 218 ps is a typical figure; at SS the read path is 540 to 630 ps and leaves little for revision B's word parity.
     - The read is budgeted at about 310 ps with 55 ps setup and hold and marked as an estimate; the spare stage is the fallback.
     - Read-path timing at SS in every placed run, marked as an estimate.
   * - R9
     - low
     - The writeback route to the far status flop of the north-east bank is 345 to 375 um, not 300 um.
     - The writeback budget is derived from 375 um with repeaters and sets the bank partition's input budget.
     - Placed timing of the writeback path at SS, flat across the hierarchy.
   * - R10
     - low
     - Two 28 um memories cannot stack in a 45 um partition, and side by side the inner one's pins face the other's obstruction.
     - Memories side by side, the commit-side one mirrored, halo at most 8 um above and below.
     - Floorplan check of macro orientation; placement and global route without overflow at the macros.
   * - R11
     - low
     - A 118 um commit column left 28 um gaps between the bank pairs, against the 12 um channel limit.
     - The commit partition is about 45 x 102 um, so the bank pairs sit at most 12 um apart; the keep-out moves to the south strip.
     - Floorplan check of every channel width and of the keep-out's place and layers.
   * - R12
     - medium
     - A fault at the head of a full window flushes all 512 entries. Allocation resumes at the old tail, which is the faulting entry's own index, right after the walk, so a bound of a full lap of the window (64 cycles) lets a stale writeback complete the new micro-op.
     - The interface bounds a flushed micro-op's writeback to cycle ``R+8`` after ``redir_valid``, derived from the eight walk cycles, instead of a full lap of the window.
     - ``+test=flush_late`` at that bound with a full window.
   * - R13
     - high
     - The commit partition sees the tail a cycle or more after allocation. A flush that loads the head from that lagging tail while groups are still being accepted leaves eight or more flushed micro-ops in the window, which hang retire or retire with stale writebacks.
     - Already so in the design: ``disp_ready`` falls three cycles after the flush decision, and the head is loaded from the received tail only at the end of the eight-cycle walk, five cycles after the last accepted group has reached that tail. No micro-op retires during the walk.
     - ``+test=flush_busy``: full groups offered every cycle around each flush, flushed writebacks dropped or late, every alignment of acceptance to the flush.
   * - R14
     - medium
     - Status parity generated at every status write uses the stored serializing copy. An upset of the copy before completion is covered by fresh parity at the writeback, and the entry retires in mid-group with no machine check.
     - Status parity covers the eight status bits and the serializing copy; allocation writes it from the flag, and a writeback updates it from the old parity and the old and new status bits, so an existing error is kept (specification section 11.2).
     - Revision B test plan (specification section 11.5): upsets of the copy and of status bits before and after completion.
   * - R15
     - medium
     - The plan left the committed map after reset undefined. Reset to zero, the first flush after reset sends 63 registers mapped to physical register 0, and rename frees the registers that hold their values.
     - Already so in the design: after a core reset the map holds architectural register ``a`` in physical register ``a`` (interface section 3.4), in the RTL and the reference model.
     - ``+test=map_reset``: a flush with one or a few registers written, checked against explicit values, and again after a reset in mid-traffic.
   * - R16
     - medium
     - Chain counts freeze with revision A's pins. With revision B's spare stage (336 flops) and parity check, ``rob_commit`` would hold 1,689 scan flops, 422 a chain in four chains.
     - ``rob_commit`` has five chains from revision A on. Revision B's flops are counted for every level in specification section 6.3, each within 400 a chain.
     - Floorplan check of chain count and length per level; scan shift through all 29 chains.
   * - R17
     - medium
     - Section 10.2 gave revision B's bank partition 55% at the floorplan, while the patch's structure needs about 420 um2 a partition (1,408 select cells for the ninth bit alone), which is 60.6%.
     - Section 10.2 now gives the measured area of each function and the utilization of each build, and the miss stands in ``signoff/pending`` until a build meets the target.
     - Area table (run 24) and the floorplan check of every build of revision B.
   * - R18
     - medium
     - Section 10.2 gave ``rob_commit`` about 100 um2 for revision B and left out the spare stage that section 11.3 adopts: 392 flops more, about 200 um2 and 57% in all.
     - Section 10.2 counts the spare stage with its measured area.
     - Area table (run 24) and the floorplan check of every build of revision B.
   * - R19
     - low
     - Section 6.3 counted 1,689 scan flops in revision B's ``rob_commit`` and 338 a chain; the patch gives 1,729 and 346, and each slot of the spare stage holds 43 bits, not 42.
     - Sections 6.3 and 11.3 now give 1,729 flops, 346 in the longest chain and 43 bits a slot.
     - Floorplan check of chain count and length, and scan shift through all 29 chains.
   * - R20
     - low
     - The shared carried parity has nine inputs, so each entry's check takes five XOR levels where the former ten-input XOR took four, on the path from the status flops through the head select to ``head_triple``.
     - None: the path meets its budget with the extra level, and the shared form is 20.6 um2 a partition smaller than the former four-level form. The four-level alternative that shares the eight-bit term, one XOR2 more an entry, was not built.
     - Sign-off slack of revision B's bank partition at SS on the ``head_triple`` outputs.
   * - R21
     - high
     - The plan made metal changes on the top alone, while most spares stand in the partitions, where the status parity and the word parity cut lie; a bank change must also serve all four copies.
     - Section 12.3: the stage runs on any level's routed database; a partition change is made in its master, its views are written again, its abstract must equal revision A's, and the top is signed off with the new views.
     - Drill B1 on the top (run 35). No partition drill was run.
   * - R22
     - high
     - A used spare flop whose clock pin joins the nearest clock leaf would mostly land behind an entry's clock gate in the bank, and rerouting that leaf moves the skew and hold of every flop on it.
     - Spare flops are clocked from the level's clock port at the floorplan, so each is a sink of the ungated tree, and no change edits a clock net (section 12.1).
     - Drill B1: the used flop keeps its clock net, sign-off timing of revision B1 (run 35).
   * - R23
     - high
     - Spare flops without clock, scan or reset leave unconstrained data pins, and a used one becomes a non-scan flop, against the requirements' full scan.
     - Spare flops are the design's scan flop, on the clock tree and stitched into the chains with only the data input tied; a needed reset comes from a spare AND2 (section 12.1).
     - Floorplan check of chain lengths, scan shift through every chain of revision B and B1, the flow's unconstrained-endpoint check at every stage (run 34).
   * - R24
     - high
     - Frozen pins leave no path from the AXI registers into the partitions, so a report-only mode or a check disable set from software cannot be added in metal.
     - Section 12.1 states what the spares cannot change: no signal crosses a partition edge, and a new machine-check kind can reach the top only in the flush cause, for which 6'h32 to 6'h3F are free. No option ties were added.
     - None: the limit is stated, not built around.
   * - R25
     - medium
     - Seven flops in rob_commit cannot add one bit to each of the eight slots of the spare stage, and per-half or whole-word parity changes need more XORs than the nearby groups hold.
     - rob_commit's groups hold two flops each, eight of them above y = 60 um over the stop and spare stage. Changes over a whole word or every entry are stated as needing new base layers (section 12.1).
     - Spare report of the floorplan (run 34).
   * - R26
     - medium
     - Synthesis could fold a dont-touch tie's constant into the read select, so moving its load would flip nothing; B1 flips only bit 12, 0 to 1.
     - Each tie is kept by synthesis as instantiated, and the floorplan stage fails unless each drives exactly one cell input (section 12.2).
     - Floorplan stage of revision B (run 34); drill B1 flips bit 12 and the testbench reads ID. No flip from 1 to 0 was run.
   * - R27
     - medium
     - A change on the one-cycle retire loop adds a spare gate and a detour, and the plan reserves no slack for it.
     - None: no margin is reserved. The loop's measured slack in revision B is given in record 15.
     - Sign-off setup slack of revision B's partitions at SS (run 34).
   * - R28
     - medium
     - One tie cell drives about 33 inputs of its group, and the plan forbids buffering the tie net.
     - None: the tie net spans one run of 6 to 7.5 um, and sign-off's slew, capacitance and fanout checks cover it.
     - Sign-off electrical item of every level of revision B (run 34).
   * - R29
     - medium
     - Groups fixed before placement at predicted spots may fall in channels, on the keep-out or far from the logic, and the utilization with spares was not given.
     - Groups are placed only on free sites outside macros, halos, blockages and fences; the top's groups were moved next to its registers after a first layout put three of them 19 to 60 um from any flop (run 34); section 10.2 gives utilization with spares.
     - Floorplan check of utilization with spares; sign-off placement item (run 34).
   * - R30
     - medium
     - Moving a load off a net reroutes it whole, an antenna diode would change the base layers, and the plan named no check of the base layers.
     - The stage adds no cell and repairs no antenna, and stops if the cell count changes; sign-off's frozen item keeps base_layers (section 12.3).
     - Revision B1's frozen item, antenna item and the stage's record (run 35).
   * - R31
     - medium
     - B1 changes only the top, in one direction, and the requirements allow no demos; its register change stood only in the specification.
     - B1 is the drill of the procedure, with its own sign-off configuration and [frozen] table, built by make signoff; its registers are in interface section 7.4.
     - Sign-off of revision B1 and its testbench run +test=mc_overflow (run 35).
   * - R32
     - low
     - Spares chosen one at a time for a chain of cells can scatter over groups, and no substitute kind is defined when one runs out.
     - The stage takes each spare nearest the pins already on its nets, or nearest the spares taken before it, records each place, and stops when a kind runs out (section 12.3).
     - The stage's record of revision B1 (run 35).
