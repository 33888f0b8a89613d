.. ============================================================================
.. interface.rst: ports, timing and registers of fumarole_rob
.. ============================================================================

=====================================
Fumarole-ROB interface specification
=====================================

Fumarole-ROB (module ``fumarole_rob``) is the reorder buffer and eight-wide
retire slice of one server core. It accepts up to eight micro-ops a cycle from
rename, records up to twelve completions a cycle from the execution cluster,
and retires up to eight micro-ops a cycle in program order. This document
states what is seen at its ports and registers. The internal organization is
described in the Fumarole-ROB specification.

All sizes below are those of the build with ``ENTRIES_PER_BANK`` = 64 (a
window of ``D`` = 512 entries). ``D`` is always ``8 * ENTRIES_PER_BANK``, and
every statement below holds for any ``ENTRIES_PER_BANK`` from 40 to 64.

1 Conventions
=============

Every port is sampled or driven at the rising edge of its clock. A transfer
on a valid/ready pair takes place at a rising edge at which both are high.
Multi-slot buses are flat vectors, and slot ``k`` occupies bits
``[W*k + W-1 : W*k]`` of a bus whose field is ``W`` bits wide. Slot 0 is the
oldest slot of a group. Index arithmetic is modulo ``D``: entry ``D-1`` is
followed by entry 0.

A cycle is named by the rising edge that ends it. "Cycle ``n+1``" is the
cycle after cycle ``n``.

2 Ports
=======

2.1 Clocks, resets and test
---------------------------

The table below lists the clock, reset and test ports.

=============  =====  =====  ===============================================
Port           Dir    Width  Description
=============  =====  =====  ===============================================
clk            in     1      core clock, 900 MHz
aclk           in     1      AXI4-Lite clock, ``clk`` divided by 2; every
                             rising edge of ``aclk`` is a rising edge of
                             ``clk``
rst_n          in     1      core reset, active low, asynchronous assertion
aresetn        in     1      AXI4-Lite reset, active low, asynchronous
                             assertion
scan_en        in     1      scan shift enable; 0 in functional mode
scan_mode      in     1      scan test mode; 0 in functional mode
scan_in        in     29     scan chain inputs
scan_out       out    29     scan chain outputs
=============  =====  =====  ===============================================

In functional mode ``scan_en`` and ``scan_mode`` must be held at 0. Scan
chain bit assignment is given in the Fumarole-ROB specification, section 6.3.

2.2 Dispatch (north edge, clk)
------------------------------

Rename presents a group of up to eight micro-ops. The table below lists the
dispatch ports.

==============  =====  =====  ==============================================
Port            Dir    Width  Description
==============  =====  =====  ==============================================
disp_valid      in     8      slot ``k`` holds a micro-op
disp_payload    in     8x62   per slot: entry word bits 61 to 0 (section 4)
disp_ready      out    1      the block accepts a group in this cycle
disp_index      out    8x9    per slot: the entry index that slot ``k``
                              receives if the group transfers in this cycle
==============  =====  =====  ==============================================

A group transfers at an edge where ``disp_ready`` is high and at least one
``disp_valid`` bit is high. The valid bits of a group must form a prefix
(slots 0 to ``n-1``); a group with a gap is a protocol error and its result
is not defined. Slot ``k`` of a transferred group is allocated entry
``(T + k) mod D``, where ``T`` is the allocation tail, and the tail then
advances by ``n``. ``disp_index`` slot ``k`` always shows ``(T + k) mod D``,
so rename tags each micro-op in the cycle of its transfer. Each slot has its
own index pins because the index wraps at ``D``, which need not be a power
of two. A group that did not transfer binds nothing: rename may change or
withdraw it in the next cycle.

``disp_ready`` does not depend on ``disp_valid``. It is high exactly when
all of the following hold:

* the core reset is released (section 5);
* no flush walk is in progress (section 3.4);
* at least eight entries are free, counting every entry that has been
  transferred and not yet retired or flushed.

The buffer is called full when fewer than eight entries are free. From
empty, 64 groups of eight fill it to exactly ``D`` = 512 entries, and
``disp_ready`` then stays low until a retire frees eight entries. The free
count that ``disp_ready`` uses sees a retire no earlier than the cycle in
which the retire outputs show it and at most two cycles later.

2.3 Writeback (west edge, clk)
------------------------------

The execution cluster reports completions on twelve independent ports. The
table below lists them.

===========  =====  =====  =================================================
Port         Dir    Width  Description
===========  =====  =====  =================================================
wb_valid     in     12     port ``p`` carries a completion
wb_index     in     12x9   per port: entry index
wb_status    in     12x8   per port: status byte (section 4.2)
===========  =====  =====  =================================================

Writeback has no ready: every valid port is taken. A writeback replaces all
eight status bits of its entry. A writeback arriving at the pins in cycle
``C0`` is visible to the retire logic in cycle ``C0+2``, and the entry, if it
is then at the head and retirable, appears on the retire ports in cycle
``C0+4``. The retire latency from a head entry's completion to its retire is
therefore four cycles.

2.4 Retire and free list (north edge, clk)
------------------------------------------

Retired micro-ops leave on the retire ports, in program order, slot 0 oldest.
The table below lists the retire and free-list ports. All are driven from
registers.

===============  =====  =====  =============================================
Port             Dir    Width  Description
===============  =====  =====  =============================================
ret_valid        out    8      slot ``k`` retires (or, with ``ret_restore``,
                               carries a map entry)
ret_restore      out    1      this cycle is a map walk cycle (section 3.4)
ret_index        out    8x9    entry index of the retired micro-op
ret_arch_dest    out    8x6    architectural destination
ret_dest_valid   out    8      the micro-op writes ``ret_arch_dest``
ret_new_preg     out    8x10   new physical register of the destination
ret_store        out    8      the micro-op is a store
ret_class        out    8x4    micro-op class
fl_valid         out    8      slot ``k`` returns a register to the free list
fl_preg          out    8x10   register returned
===============  =====  =====  =============================================

``ret_valid`` is always a prefix. For each retired slot ``k`` with
``ret_dest_valid[k]`` high, ``fl_valid[k]`` is high and ``fl_preg[k]`` is the
entry's previous physical register. ``fl_valid[k]`` is low for every other
slot. Outside a map walk, ``ret_restore`` is low. Fields of slots whose
``ret_valid`` is low, and ``fl_preg`` of slots whose ``fl_valid`` is low, are
not defined.

2.5 Flush and redirect (east edge, clk)
---------------------------------------

The block tells the front end of every flush. The table below lists the
redirect ports. All are driven from registers.

================  =====  =====  ============================================
Port              Dir    Width  Description
================  =====  =====  ============================================
redir_valid       out    1      one-cycle pulse: a flush took place
redir_cause       out    6      cause code of the entry (section 4.2)
redir_index       out    9      entry index of the mispredicted branch or
                                of the faulting entry
redir_pc_offset   out    29     PC offset field of that entry
================  =====  =====  ============================================

``redir_cause``, ``redir_index`` and ``redir_pc_offset`` are not defined
while ``redir_valid`` is low.

2.6 AXI4-Lite (south edge, aclk)
--------------------------------

The control slave is an AXI4-Lite slave with a 12-bit address and 32-bit
data. ``AxPROT`` is not used and has no port. The table below lists its
ports.

=============  =====  =====  ===============================================
Port           Dir    Width  Description
=============  =====  =====  ===============================================
axi_awvalid    in     1      write address valid
axi_awready    out    1      write address ready
axi_awaddr     in     12     write address
axi_wvalid     in     1      write data valid
axi_wready     out    1      write data ready
axi_wdata      in     32     write data
axi_wstrb      in     4      write byte strobes
axi_bvalid     out    1      write response valid
axi_bready     in     1      write response ready
axi_bresp      out    2      write response (OKAY 0, SLVERR 2)
axi_arvalid    in     1      read address valid
axi_arready    out    1      read address ready
axi_araddr     in     12     read address
axi_rvalid     out    1      read data valid
axi_rready     in     1      read data ready
axi_rdata      out    32     read data
axi_rresp      out    2      read response (OKAY 0, SLVERR 2)
=============  =====  =====  ===============================================

The slave takes one write at a time. It accepts a write at an edge where
``axi_awvalid`` and ``axi_wvalid`` are both high and no write response is
pending. A response that transfers at an edge is still pending at that
edge. ``axi_awready`` and ``axi_wready`` are then high together in that
cycle, and low in every other cycle. The register is written at that edge,
and ``axi_bvalid`` is high from the next cycle until the edge at which
``axi_bready`` is high.

The slave takes one read at a time. ``axi_arready`` is high whenever the AXI
reset is released and no read response is pending. At the edge of the read
transfer the register is sampled, and ``axi_rvalid`` is high from the next
cycle, with that data, until the edge at which ``axi_rready`` is high.

The read and write channels are independent. A read and a write of one
register accepted at the same edge return the value from before the write.

An address whose bits 1 to 0 are not zero, or that lies outside the map of
section 6, gets the response SLVERR. Such a write changes nothing, and such
a read returns 0. Every other access gets OKAY.

3 Operation
===========

3.1 Allocation
--------------

A transferred group is written into the buffer in the next cycle. Its entries
become eligible to retire from the cycle after that. Each allocation clears
the entry's status byte, so that a status written by an earlier micro-op of
the same index never survives into the new one.

3.2 Retire
----------

The oldest entry in the buffer is the head. In every cycle the block looks
at the eight entries from the head (window slots 0 to 7) and retires the
longest prefix of slots for which every rule below holds:

1. the slot holds an allocated entry;
2. the entry is complete and has no fault (retirable);
3. the entry is not serializing, unless it is in slot 0;
4. no older slot of the group is serializing, and no older slot of the group
   is a mispredicted branch.

So a serializing entry retires alone from slot 0, and a mispredicted branch
ends its group. An incomplete entry ends the group before it. An entry with a
fault ends the group before it and does not retire.

The retire decision for the window seen in cycle ``n`` appears on the retire
ports in cycle ``n+2``. In steady state, with complete entries waiting, the
block retires eight micro-ops in every cycle.

3.3 Flush
---------

A flush is started by one of two events, decided in some cycle ``F``:

* a mispredicted branch retires (it is the last slot of its group). Every
  younger entry is flushed.
* an entry with a fault is in slot 0. It does not retire, and every entry,
  itself included, is flushed.

In both cases the retire ports show the group retired in cycle ``F`` (empty
for a fault) in cycle ``F+2``, and ``redir_valid`` is high in cycle
``R = F+3`` with the cause, index and PC offset of that entry. For a
mispredict the cause is ``6'h01``. No entry retires from cycle ``F+1`` on,
until the walk ends.

Every group transferred in any cycle up to ``R-1`` is flushed, including
groups transferred after ``F``. ``disp_ready`` is low from cycle ``R``
through cycle ``R+7``. The buffer is empty in cycle ``R+8``, and allocation
continues from the tail that the last transferred group left: flushed indices
are not handed out again before cycle ``R+8``.

A writeback for a flushed micro-op has no effect on any later micro-op if it
arrives at the pins no later than cycle ``R+8``. A later one is an error of
the execution cluster, because the entry may already belong to a new
micro-op.

3.4 Committed map walk
----------------------

The block keeps the committed register map: for each of the 64
architectural registers, the physical register of its youngest retired
writer. When two slots of one retired group write one architectural
register, the younger slot wins. After a core reset the map holds
architectural register ``a`` in physical register ``a``.

After every flush the block drives the committed map out on the retire ports
in cycles ``R`` to ``R+7``. In cycle ``R+c``, ``ret_restore`` is high,
``ret_valid`` is 8'hFF, and slot ``k`` carries ``ret_arch_dest`` = ``8c+k``,
``ret_dest_valid`` = 1 and ``ret_new_preg`` = the map entry of that register,
with ``ret_index``, ``ret_store`` and ``ret_class`` at zero and ``fl_valid``
at zero. The map includes every retire up to and including the flush
group. Rename rebuilds its map and free list from this walk.

3.5 Collisions
--------------

The table below gives the outcome wherever two requests meet on one entry,
register or memory row.

+--------------------------------------------+------------------------------------+
| Case                                       | Outcome                            |
+============================================+====================================+
| two writeback ports name one entry in one  | the higher-numbered port's status  |
| cycle                                      | is written                         |
+--------------------------------------------+------------------------------------+
| a writeback sets an entry's status in the  | the allocation wins: the status    |
| cycle its allocation clears it (the        | is cleared                         |
| writeback arrived in the cycle of the      |                                    |
| group's transfer)                          |                                    |
+--------------------------------------------+------------------------------------+
| a writeback for a flushed micro-op         | no effect up to cycle ``R+8``      |
|                                            | (section 3.3)                      |
+--------------------------------------------+------------------------------------+
| a writeback to an entry that is not        | no effect on any later micro-op    |
| allocated                                  |                                    |
+--------------------------------------------+------------------------------------+
| a writeback whose index is ``D`` or above  | no effect                          |
+--------------------------------------------+------------------------------------+
| a dispatch group in the cycle of a flush   | every group transferred up to      |
|                                            | cycle ``R-1`` is flushed;          |
|                                            | ``disp_ready`` is low from         |
|                                            | cycle ``R`` to ``R+7``             |
+--------------------------------------------+------------------------------------+
| an AXI clear of FAULT_STATUS in the cycle  | the new fault is captured and      |
| in which a fault is captured               | FAULT_STATUS.valid stays 1         |
+--------------------------------------------+------------------------------------+
| AXI read and write of one register at one  | the read returns the old value     |
| edge                                       |                                    |
+--------------------------------------------+------------------------------------+
| read and write of one SRAM row in one      | occurs only while the window is    |
| cycle                                      | empty, when the read row points at |
|                                            | the row being allocated; the word  |
|                                            | read is not used, and the memory   |
|                                            | model returns the old word         |
+--------------------------------------------+------------------------------------+

4 Formats
=========

4.1 Entry word
--------------

Each entry holds one 64-bit word written at allocation. The dispatch payload
of a slot is bits 61 to 0 of the word. The table below gives the bit order.

=======  ====================  =============================================
Bits     Field                 Meaning
=======  ====================  =============================================
5:0      arch_dest             architectural destination register
6        dest_valid            the micro-op writes ``arch_dest``
16:7     new_preg              physical register allocated to the result
26:17    prev_preg             physical register that ``arch_dest`` had
30:27    class                 micro-op class, passed to ``ret_class``
31       serializing           retires alone, from slot 0
32       store                 the micro-op is a store
61:33    pc_offset             PC offset of the micro-op
63:62    spare                 zero in revision A; parity in revision B
=======  ====================  =============================================

4.2 Status byte and cause codes
-------------------------------

Each writeback carries a status byte. The table below gives its fields.

=======  =========  ========================================================
Bits     Field      Meaning
=======  =========  ========================================================
0        complete   the micro-op has executed
1        fault      the micro-op must not retire (exception or replay)
7:2      cause      cause code
=======  =========  ========================================================

An entry whose complete bit is 0 is incomplete, whatever its other bits. The
table below gives the cause codes and how a complete entry is treated.

============  =======  ====================================================
Cause         Fault    Treatment
============  =======  ====================================================
6'h00         0        normal completion, retirable
6'h01         0        mispredicted branch: retires, ends its group, and
                       flushes every younger entry
other         0        reserved; treated as normal completion
6'h02-6'h2F   1        exception: flushes every entry when in slot 0,
                       cause passed to ``redir_cause``
6'h20         1        replay (by convention; treated as an exception)
6'h30-6'h3F   1        reserved for the block's machine checks (revision
                       B uses 6'h30 word parity and 6'h31 status parity);
                       the execution cluster must not use them
6'h00, 6'h01  1        treated as an exception with that cause; the
                       execution cluster must not send 6'h01 with fault 1,
                       because its redirect equals a mispredict's
============  =======  ====================================================

5 Resets
========

Each reset asserts asynchronously and is released through a two-flop
synchronizer in its own domain. The table below states what each reset
does when it is asserted alone.

========  ==================================================================
Reset     Effect
========  ==================================================================
rst_n     Empties the buffer (head and tail to 0), clears the committed map
          to ``a -> a``, ends any flush or walk, clears the fault capture
          and the retire count. ``disp_ready``, ``ret_valid``,
          ``ret_restore``, ``fl_valid`` and ``redir_valid`` are low from the
          cycle in which ``rst_n`` falls. Writebacks are ignored. The AXI
          slave keeps running and reads the core registers' reset values.
          A core register read at the first ``clk`` edge after ``rst_n``
          falls may show its value from before the reset, RETIRED then
          counting a group that the reset kept off the retire ports.
aresetn   Ends any AXI transfer in progress: ``axi_awready``,
          ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid``
          are low from the cycle in which ``aresetn`` falls, and a pending
          response is dropped. CTRL and SCRATCH return to their reset
          values. The buffer keeps running, and FAULT_*, RETIRED and STATUS
          keep their values.
========  ==================================================================

The first rising edge of a clock at which its reset input is high is edge
``e1``. The synchronized reset is released after edge ``e2``, and the ready
outputs of that domain are high from edge ``e2`` on, so the first transfer
can take place at edge ``e3``. An access in that first cycle completes
normally.

6 Registers
===========

The registers below are reached through the AXI4-Lite slave. Registers marked
core are held in the ``clk`` domain and reset by ``rst_n``; the others are
held in the ``aclk`` domain and reset by ``aresetn``. Undefined bits read 0
and ignore writes. Writes honour ``axi_wstrb``, one strobe a byte.

=======  ============  ======  ====  ======================================
Offset   Name          Access  Dom.  Fields
=======  ============  ======  ====  ======================================
0x000    ID            RO      --    [31:16] 16'h524F, [15:8] revision
                                     (8'h0A in A, 8'h0B in B; bits 3:0
                                     base layers, 7:4 metal),
                                     [7:0] ENTRIES_PER_BANK
0x004    CTRL          RW      aclk  [0] capture_enable, reset 1
0x008    STATUS        RO      core  [9:0] occupancy (allocated entries),
                                     [16] empty (occupancy 0), [17] full,
                                     [18] walk in progress
0x00C    SCRATCH       RW      aclk  [31:0] free for software, reset 0
0x010    FAULT_STATUS  RW1C    core  [0] valid, [1] overflow; writing 1 to
                                     bit 0 clears both, and bit 1 ignores
                                     writes
0x014    FAULT_INFO    RO      core  [5:0] cause, [24:16] index
0x018    FAULT_PC      RO      core  [28:0] pc_offset
0x01C    RETIRED       RO      core  micro-ops retired since reset,
                                     modulo 2^32
0x020    MC_STATUS     RO      core  reads 0 in A; section 7.3 in B
0x024    MC_INFO       RO      core  reads 0 in A; section 7.3 in B
0x028    MC_PC         RO      core  reads 0 in A; section 7.3 in B
0x02C    MC_COUNT      RO      core  reads 0 in A; section 7.3 in B
=======  ============  ======  ====  ======================================

Fault capture records a flush caused by an entry with a fault (not a
mispredict). When FAULT_STATUS.valid is 0 and CTRL.capture_enable is 1, the
entry's cause, index and PC offset are written to FAULT_INFO and FAULT_PC and
valid is set. When valid is already 1, FAULT_INFO and FAULT_PC keep the first
event and overflow is set, whatever capture_enable is. A CTRL write applies
to every fault flush whose cycle ``R`` comes after the write transfer. Each
AXI write of 1 to FAULT_STATUS bit 0 clears valid and overflow exactly once.
A clear takes effect at the end of the ``clk`` cycle after its write
transfer, so it removes the flushes whose cycle ``R`` is not after the
transfer and never a later one. FAULT_INFO and FAULT_PC keep their values
through a clear. When a clear meets a capture, the new event is captured,
valid is 1 and overflow is 0.
FAULT_* reflects a flush from cycle ``R+1``.

STATUS.occupancy counts entries transferred and not yet retired or flushed.
A transferred group enters it, and a retired group leaves it, at most two
cycles after the transfer or after the retire ports show the retire, and
never earlier. Flushed entries leave it at the end of the walk, so it reads
0 from cycle ``R+8`` on after a flush, until the next transfer.
RETIRED counts micro-ops retired on the retire ports, walk cycles excluded.
A core register read through AXI shows every field of the register as it
stood in one ``clk`` cycle, at most three cycles before the read transfer.

7 Revision B
============

Revision B keeps every port, pin and register offset of revision A. This
section gives what differs at the ports and registers. Everything not named
here is as in sections 1 to 6.

7.1 Retire timing
-----------------

Revision B holds each retiring group for one more stage, in which the word
parity of every slot is checked (specification section 11.3). Every retire
output, free-list output and flush therefore leaves one cycle later than in
revision A. The table below lists the changed cycles.

==========================================  ==============  ==============
Event                                       Revision A      Revision B
==========================================  ==============  ==============
completion at the head to its retire        4 cycles        5 cycles
retire ports show the group of cycle ``F``  ``F+2``         ``F+3``
``redir_valid``, cycle ``R``                ``F+3``         ``F+4``
==========================================  ==============  ==============

Every rule that is given relative to ``R`` is unchanged: the walk in cycles
``R`` to ``R+7``, ``disp_ready`` low from ``R`` to ``R+7``, every group
transferred up to ``R-1`` flushed, and the bound of ``R+8`` on the
writeback of a flushed micro-op. No entry retires from cycle ``F+1`` on,
until the walk ends. The ID register reads revision 8'h0B.

7.2 Machine checks
------------------

A machine check is a parity error found at retire. It flushes the buffer
as a fault does, with one of the two causes below, and is recorded in
FAULT_* as any fault flush is.

======  ==================  ===============================================
Cause   Error               Outcome
======  ==================  ===============================================
6'h30   word parity         the failing slot and every younger slot of its
                            group do not retire, the older slots do; the
                            flush names the failing entry
6'h31   status parity       the entry stops its group and, in slot 0,
                            flushes with its own index
======  ==================  ===============================================

A word parity error leaves no retire output, no free-list output and no
map update for the failing slot or any younger slot of its group. The two
groups that follow it are squashed. Where one group holds both kinds of
error, the error of the older slot is reported. The map walk after a
machine check drives the map of every retire up to the last retired slot.
The execution cluster must never send cause 6'h30 to 6'h3F on a writeback;
a fault with cause 6'h30 or 6'h31 would be counted as a machine check, and
one with 6'h32 to 6'h3F is treated as an exception.

7.3 Machine-check registers
---------------------------

The registers below record the first machine check after a core reset and
count every one. They are held in the ``clk`` domain, reset by ``rst_n``,
and are read only. They ignore CTRL.capture_enable and have no clear: only
``rst_n`` clears them. The table below gives their fields.

=======  ============  ====================================================
Offset   Name          Fields
=======  ============  ====================================================
0x020    MC_STATUS     [0] valid: a machine check has been recorded
0x024    MC_INFO       [5:0] cause (6'h30 or 6'h31, 0 while not valid),
                       [10:8] slot of the failing entry in its group,
                       [14:12] bank (index bits 2:0), [24:16] index
0x028    MC_PC         [28:0] pc_offset of the failing entry
0x02C    MC_COUNT      machine checks since reset, modulo 2^32
=======  ============  ====================================================

MC_STATUS, MC_INFO and MC_PC keep the first event until ``rst_n``, and
MC_COUNT counts every later one too. Each reflects a machine check from
cycle ``R+1``, as FAULT_* does.

7.4 Metal revisions
-------------------

A revision made from revision B by a change in metal alone keeps every
port, pin and register offset, and reads its metal revision in ID[15:12]
(specification section 12.2). Revision B1 is such a change, built as a
drill of the procedure and not delivered. The table below gives what it
changes.

=======  ============  ====================================================
Offset   Name          Revision B1
=======  ============  ====================================================
0x000    ID            [15:8] 8'h1B
0x020    MC_STATUS     [0] valid, [1] overflow: a machine check arrived
                       while valid was set
=======  ============  ====================================================

Overflow is set by the second machine check after a core reset and by
every later one, in the cycle in which MC_COUNT counts it, and only
``rst_n`` clears it. The first machine check never sets it.

