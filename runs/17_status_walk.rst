.. ============================================================================
.. 17_status_walk.rst: STATUS read fix, both tops laid out again
.. ============================================================================

==================================================================
Runs 42 to 45: one STATUS register, both tops laid out again
==================================================================

A STATUS read that transferred in cycle ``R+8`` after a flush returned
walk 0 with the occupancy from before the flush (0x0000_0018 with 24
entries in flight), a value that STATUS holds in no cycle. The walk bit
came straight from the redirect's walk flag, which falls at the start of
``R+8``, while occupancy, empty and full are registers loaded from the
previous cycle's occupancy, which reach 0 only in ``R+9``. Commit bc6865a
registers the walk flag beside the other fields in ``rob_alloc``, in
revision A's RTL and, through its patch, in revision B's. FAULT_STATUS,
FAULT_INFO, MC_STATUS and MC_INFO, the other core registers with more than
one field, load every field at one edge from one event and had no such
skew. The new bench run ``status_walk`` (commit a2296e8) reads STATUS at
every ``aclk`` edge from ``R-4`` to ``R+10`` and fails before the fix:

::

   BENCH FAIL: status_walk cycle 3197: STATUS 00000018 (response 0) read at R+8, cycle 3194 with R at 3186, expected one of '{'h40018, 'h10000}

It failed the same way in revision B and at 40 entries per bank, and
passes after the fix in revisions A, B and B1 and at 40 entries. The bench
model's own STATUS check accepts fields from different cycles over a
six-cycle window, so it passed the old RTL; the new run takes its values
from the interface specification instead.

Run 42: revision A's top with the fix
=====================================

Run 42 laid out revision A's top with the fix and release 1.3's scripts
(commit bc6865a). The partitions rebuilt with release 1.3's checksums, but
the top stopped at global route, 112.4 ps short on the core reset's
recovery:

::

   4_groute: slow     setup WNS   -112.4 ps  TNS     -268.4 ps  hold WNS     14.3 ps  TNS        0.0 ps
   Error: route.tcl, 41 global route misses timing (setup -112.4 ps, hold 6.3 ps): detailed routing skipped

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_core_reset.stage2$_DFF_PP0_ (recovery check against rising-edge clock clk)
                           0.0  564.9 ^ input external delay
        1    2.2   22.4   34.3  599.3 ^ rebuffer6680/Y (BUFx2_ASAP7_75t_R)
        2    7.4   20.4   27.3  626.6 ^ _07595_/Y (OR2x6_ASAP7_75t_SL)
                  21.9    3.0  629.7 ^ u_core_reset.stage2$_DFF_PP0_/RESETN (DFFASRHQNx1_ASAP7_75t_SL)
                         500.0  500.0   max_delay

The reset path itself took 65 ps, as before; its start had moved. The
reset inputs' bound of 500 ps counts from the mean clock arrival, and the
tree had grown deeper. Tracing the bank pins' clock back to the port in
the tree's database showed why:

==========================  ==========================  ==========================
Figure at SS                Release 1.3 (run 40)        Run 42
==========================  ==========================  ==========================
tree root                   BUFx12 2 um from the pin    BUFx12 26.5 um from the pin
cells, root to bank pin     BUFx12, BUFx12, BUFx8,      BUFx12, BUFx8, BUFx4,
                            BUFx8                       BUFx12, BUFx4
clk mean arrival            394.4 ps                    485.1 ps
bank pins' latency          110 ps                      150 ps
==========================  ==========================  ==========================

One more flop had moved the builder's root off the pin and let a BUFx4
into the trunk: the behaviour that revision B's top settings had already
cured with a root buffer at the ``clk`` pin and a trunk of BUFx12 alone
(record 13). Those two settings move to the top's common settings (commit
126dfaf), so revision A gets them and revision B's values do not change.

Run 43: both revisions' layouts and sign-off
============================================

Run 43 built both revisions on commit 126dfaf's scripts and judged them
with the sign-off command at every level, the tops with ``--record``, and
with every own check. The partitions rebuilt with release 1.3's DEF and GDS
checksums, so only the tops are new (DEF ccf588ab and GDS 52038e49 in
revision A, 81c87c6c and 8102490e in revision B). Revision A's tree now
reaches its registers at a mean of 347.8 ps and revision B's at 361.5 ps,
and both tops routed with no violation.

Revision B's first top sign-off failed its frozen item on one cell:

::

   FAIL  frozen       5 of 6 items passed, 144 s
           fail placement: 1 changes: aresetn_port_buffer (was 150.39 1.08 MX, is 150.444 0.81 R0)

The item holds revision B's top to revision A's placement except for the
top's own cells, which its reason lists and which are placed again.
``aresetn_port_buffer`` is such a cell, but no pattern matched it. It had
stood in the same place in both revisions until revision A's top was laid
out again. Commit 5e88b53 adds ``aresetn_*`` to the exceptions, and the
partitions' places stay held. Every level then passed:

::

   SIGNOFF PASS rob_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rob_commit: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS fumarole_rob: 30 passed; not applicable: frozen, antenna, faults, record
   SIGNOFF PASS rob_bank-b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rob_commit-b: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS fumarole_rob-b: 31 passed; not applicable: antenna, faults, record

The own checks passed, 17 of 17 in revision A and 20 of 20 in revision B.
The tops' hand-off timing views were built again and committed (commit
fb5c78a); their abstracts and every pin order are unchanged. The tops'
figures before and after, sign-off's at SS and FF:

=============================  ===============  ===============  ===============  ===============
Figure                         A, release 1.3   A, run 43        B, release 1.3   B, run 43
=============================  ===============  ===============  ===============  ===============
setup at SS                    +56.0 ps         +54.0 ps         +76.1 ps         +82.6 ps
hold at FF                     +14.0 ps         +16.9 ps         +11.2 ps         +9.7 ps
flat timing, setup and hold    +17.1, +4.0 ps   +15.6, +4.0 ps   +47.1, +5.2 ps   +56.1, +5.2 ps
placed cells, top              13,852           14,144           14,716           15,901
cell area, top                 1,576.2 um2      1,632.5 um2      1,719.8 um2      1,817.4 um2
placed cells, block            93,434           93,726           125,399          126,584
SLVT share, block              17.8%            19.0%            15.5%            16.2%
power at TT, block             92.6 mW          93.0 mW          93.9 mW          94.4 mW
VDD drop, top                  1.65%            1.66%            1.67%            1.67%
scan flops, top ``clk``        922              923              1,027            1,028
=============================  ===============  ===============  ===============  ===============

Revision B's top took 1,185 more cells for 98 um2 more area: global
route's repair inserted 3,145 buffers against 2,220 and hold repair 329
against 169. Revision B's top meets hold at FF by 9.7 ps, 1.5 ps less
than before. The mutants and coverage of every level are those of release
1.3 (A top 29 of 30 and 20 of 20; B top 29 of 30 and 20 of 20, lines
99.6% and branches 99.4%), with the same survivor at each top, the clock
inversion at committed-map row 59's clock gate.

Run 44: make signoff from a clean clone
=======================================

Run 44 is ``make signoff`` from a clean clone of commit fb5c78a, with an
empty HOME and the machine to itself. It passed all 48 steps in 49
minutes, with 30.9 GB in use at its peak (sampled every 30 s). Every DEF
and GDS equals run 43's checksums, and the record item passed at every
level:

::

   SIGNOFF PASS rob_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rob_commit: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS fumarole_rob: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS rob_bank-b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rob_commit-b: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS fumarole_rob-b: 32 passed; not applicable: antenna, faults
   signoff_all: 48 passed, 0 failed, 49 minutes

The eight steps fewer than release 1.3's run 40 are revision B1's.

CI
==

Commit e9153d6 makes CI run lock, design, bench, mutants and coverage at
every level of both revisions, and early sign-off of revision B's
``rob_bank`` (on its synthesized netlist, since its placement starts from
revision A's final DEF) and top. ``.ci/run`` on a clean clone of commit
fb5c78a, with an empty HOME and the machine otherwise idle, passed all 29
steps in 6 minutes 40 seconds. The longest steps were the depth-40 bench
(334 s), revision B's top function checks (241 s) and revision B's
``rob_commit`` function checks (173 s). The lock item compared the locked
limits in every function step.

Revision B1
===========

Revision B1's metal change names the final nets of release 1.3's
revision B top, which the new top does not have. Its edits, the change
stage and its sign-off configuration stay in the tree and run at commit
506229a; ``make signoff`` no longer runs them (commit 1e1c6a0). Revision
B1's RTL, bench, synthesis and early sign-off stay in CI, and its bench
passes with ``status_walk``.

Run 45: the release bars
========================

Run 45 is ``signoff run --release`` on run 44's build, from its clone,
each level with its own ``--out``: the four partitions side by side, then
both tops side by side. Every level passed:

::

   SIGNOFF PASS rob_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rob_commit: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rob_bank-b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rob_commit-b: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS fumarole_rob: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS fumarole_rob-b: 32 passed; not applicable: antenna, faults

By the own bench alone, the mutants and coverage equal release 1.3's
(run 41): 30 of 30 and 20 of 20 at every partition but revision B's
``rob_commit`` (30 of 30, 19 of 20, lines 98.9% and branches 98.2%), and
29 of 30 and 20 of 20 at both tops, whose survivor is the clock inversion
at committed-map row 59's clock gate. Revision B's top covers 99.6% of
lines and 99.4% of branches.

Not run
=======

The probe draw of mutants with ``--seed 2`` was not run on the new tops,
and drill B1 was not repeated on the new revision B top.
