.. ============================================================================
.. 09_freeze_handoff.rst: RTL freeze, hand-off views, release bars
.. ============================================================================

======================================================
Runs 13 and 14: RTL freeze, hand-off views, release
======================================================

Revision A's RTL was frozen at commit bfe066c (specification section
10.3), and the locked limits of every level now bound its die area to the
frozen outline. The layouts were built again from the committed sources
on a new machine (``make layout``, 11 minutes with the three levels side by
side). Every final DEF and every partition timing view came out with the
same figures as runs 10 and 11, and a second rebuild, after the setup
script learned to read a later revision's settings (commit f8023b7), gave
the same checksum for every final DEF and timing view.

Run 13 is the whole sign-off of every level on those layouts, with the
locked limits beside the project: the partitions at commit 18c0b29 and the
top at commit 397e003, after its hand-off views were listed under
``[[rebuilt]]``. Each level passed, with the lock, the goals (the
frozen die area among them) and the record items.

::

   SIGNOFF PASS rob_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rob_commit: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  rebuilt      7 of 7 items passed, 7 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS fumarole_rob: 31 passed; not applicable: frozen, antenna, faults

The figures equal run 10's (table below), so ``runs/signoff.csv`` already
held them and its record items passed unchanged.

=========================  ==========  ==========  ============
Figure                     rob_bank    rob_commit  fumarole_rob
=========================  ==========  ==========  ============
die area                   4,784.9     2,942.9     45,332 um2
setup slack, SS            +61.5 ps    +14.5 ps    +56.0 ps
hold slack, FF             +9.7 ps     +3.7 ps     +14.0 ps
power, TT                  19.65 mW    5.04 mW     92.57 mW
verdict                    PASS        PASS        PASS
=========================  ==========  ==========  ============

The own checks ran on the same layouts and passed: flat timing setup
+17.1 ps at SS and hold +4.0 ps at FF in both modes, the clock report, the
scan shift through all 29 chains, the reset check, the layout check (17.8%
SLVT over the block) and the floorplan check of every level.

Run 14 is ``signoff run --release`` on every level: ``rob_commit`` at
commit f8023b7, ``rob_bank`` at the same commit with only the floorplan
check's revision targets changed beside it, and the top at commit
8a14ee7. The release bars left nothing open at any level. The items not
applicable are the same as in a plain run: no ``[frozen]`` table in
revision A, no antenna rules in the kit, no macro in ``rob_commit``, no
committed views of the partitions, and no project fault listed.

::

   SIGNOFF PASS rob_commit: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rob_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fumarole_rob: 31 passed; not applicable: frozen, antenna, faults

Hand-off views
==============

``make handoff`` writes each level's GDS, routed netlist, SDC by mode, pin
order, parasitics per corner, abstract and timing views into
``build/handoff/LEVEL``; the top's views are written one corner a session
from constraints without driving cells, with the partitions' own views as
black boxes. Each abstract is checked against its routed DEF (outline,
every signal pin's layer and shape, supply pins, obstructions and the
keep-out). The top's abstract, its three Liberty files and the pin order
of every level are committed in ``views/`` and compared by the top's
``rebuilt`` item. Two builds from an empty folder gave identical files.

``make liberty-check`` times every port of the top from its Liberty and
flat across the three routed netlists, at SS and FF, with ideal and with
buffered inputs. Its worst difference is +2.24 ps, against the 5 ps bound:

::

   liberty_check: 21592 port times compared, largest difference +2.24 ps (axi_araddr[0] setup fall on aclk, slow_driven)
   liberty_check: PASS, every port time within 5 ps of flat timing in slow_ideal, slow_driven, fast_ideal, fast_driven

A copy of the slow view with one setup arc of ``wb_valid[0]`` moved by
10 ps failed it (``wb_valid[0] setup rise on clk: Liberty -143.74 ps, flat
-153.74 ps, +10.00 ps``). The check leaves out the typical view, shift
mode and the resets' 500 ps bound, which no Liberty can carry. The timing
views hold the 5% derate in their setup and hold values and not in their
clock to output arcs, so the instance must be derated as any other cell.
ASAP7 has one set of extraction rules, so the three parasitics files of a
level are equal.

The flow's port view
====================

The flow reads ``rob_commit``'s ``head_row`` outputs about 26 ps below
sign-off. Both time the SDC's budgets from the register that
``at_mean_arrival`` picks. For inputs the two timers agree. For an output
delay with a reference pin, the flow's timer takes the reference as a
capture clock, early and with pessimism removal for setup and late for
hold, where sign-off takes the register's late arrival for setup and its
early arrival for hold. On ``head_row[17]`` at SS that is 22.8 ps of the
26.0 ps, a different register choice 0.1 ps and sign-off's own extraction
3.1 ps.

A trial of the flow with one timing mode a corner, each reference-pin
delay replaced by a plain delay offset by that register's arrival at that
corner, and the offsets renewed after each parasitics update, brought the
flow's output figures to within 2.5 ps of sign-off's on the same layouts.
The table below gives the figures in ps.

=======================================  =========  ===========  ===========
Figure                                   Sign-off   Flow         Trial
=======================================  =========  ===========  ===========
``rob_commit`` ``head_row``, SS setup    14.54      -10.42       12.22
``rob_commit`` ``read_row``, SS setup    15.64      -9.32        13.32
``rob_commit`` ``head_row``, FF hold     26.79      16.42        28.41
``rob_bank`` ``head_triple``, SS setup   62.81      28.07        62.22
=======================================  =========  ===========  ===========

The trial was not adopted. Rebuilt with it, the partitions closed, but the
top grew from 13,852 to 17,368 cells, with 1,818 hold buffers at the
routing stage against 309, and its cause was not found. Revision A's
signed-off layouts were therefore left as they are. The flow's view stays
pessimistic on outputs that count from a reference register, so its repair
works on those pins with about 20 to 36 ps less slack than sign-off gives
them, and never the other way. Revision B's bank met that pessimism on the
feedthrough from ``head_row`` to ``head_triple`` at its route gate (run
15).
