.. ============================================================================
.. 08_fifth_chain_eco.rst: fifth commit chain, ECO stage, sign-off
.. ============================================================================

==========================================================
Runs 9 to 12: fifth commit chain, ECO stage, sign-off
==========================================================

Revision B's scan flops were counted for every level before the pins
freeze (specification section 6.3). With the spare stage and the parity
check, ``rob_commit`` would hold 1,689 scan flops, 422 a chain in its four
chains, over the limit of 400. At commit ba3c2dc it has five chains, the
top's scan ports grow from 28 to 29 and the top's own chains move up one
bit. The commit partition's clock and scan control pins step aside for the
middle chain's pins on the south edge; no other pin moved, and the bank
partition is unchanged.

Run 7 had left one hold miss in ``rob_commit`` (-0.0005 ps at FF on a scan
path). Commit b2d458c adds the stage ``4_eco`` between routing and the
finish stage. It extracts the routed wires, reads them for each corner on
its own and buffers every hold end under 2 ps whose setup slack can carry
the buffer, with all other cells locked and only the changed nets routed
again. On a copy of run 7's ``rob_commit`` it found and mended that one
end:

::

   eco: round 1, 1 hold ends under 2 ps
   eco: buffer before u_map.g_register[34].preg_q[7]$_SDFF_PP0_/SI, hold slack 0.14 ps, setup slack 977.8 ps
   eco: round 1, 1 buffers, 2 nets routed again
   [INFO DRT-0199]   Number of violations = 0.
   4_eco: fast     setup WNS     36.6 ps  TNS        0.0 ps  hold WNS      4.5 ps

Run 9 rebuilt every level to GDS with both changes (``make layout``, about
30 minutes with two sign-off runs beside it). In the rebuilt layouts no end
was under the aim, so the ECO stage changed nothing at any level:

::

   rob_commit    eco: round 1, 0 hold ends under 2 ps   (FF hold +4.0 ps)
   rob_bank      eco: round 1, 0 hold ends under 2 ps   (FF hold +10.0 ps)
   fumarole_rob  eco: round 1, 0 hold ends under 2 ps   (FF hold +14.5 ps)

The partitions' sign-off in run 9 ran while the testbench was being
extended, so its bench, mutant and power items built an unfinished bench
and are not counted. Its layout items passed, and it showed that the two
pending hold rows of ``rob_commit`` had become stale. Run 10 repeated the
whole sign-off of both partitions at commit 0507ee0, with the new flush and
map tests, and of the top after them.

::

   SIGNOFF PASS rob_commit: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS rob_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The top's whole run at commit 9af03d6, on the same layouts, passed every
check, DRC, LVS and the levels item included:

::

   PASS  ir           2 of 2 items passed, 1055 s
   PASS  drc          3 of 3 items passed, 1386 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS fumarole_rob: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Two mutants survive, as notes of passing checks. In ``rob_bank``, a
stuck-at-1 on cause bit 3 of the port 6 and 7 select of one entry
(``rob_bank_status.sv`` line 77) is not reached by any bench run, since no
run sends a mispredict or a fault with that bit low through those ports to
that entry. At the top, the clock-gate inversion of committed-map row 59
survives again, as in run 6: in a simulation without delays it only moves
the row's update by half a cycle, which no output samples.

The flow's own report of ``rob_commit`` reads setup -11.4 ps at SS on the
``head_row`` outputs, where sign-off reads +14.5 ps on the same layout. Most
of the difference is in the clocks. The flow's constraints time each port
from a reference register's clock pin, so its launch clock takes the late
derate (191.7 ps at ``head_row_n_q[2][5]``) and the reference the early one
(170.9 ps after pessimism removal), 20.8 ps apart on alike branches of the
tree. Sign-off counts the budget from the mean arrival instead. The flow's
view only makes repair more cautious on those pins.

The table below compares the sign-off figures of ``rob_commit`` before and
after. Read paths through the SRAM rest on its typical-only view and are
estimates.

=========================  ==============  ==============
Figure                     Run 7           Run 10
=========================  ==============  ==============
scan chains                4, longest 335  5, longest 268
setup slack, func SS       +6.5 ps         +14.5 ps
hold slack, func FF        -0.0005 ps      +3.7 ps
cells, synthesis           8,970           8,977
wire length                94,700 um       97,250 um
power, TT                  5.1 mW          5.0 mW
verdict                    FAIL            PASS
=========================  ==============  ==============

The project's own checks ran on run 9's layouts and all passed. Flat timing
of the three final netlists gives setup +17.1 ps at SS and hold +4.0 ps at
FF in functional mode (run 8: +2.9 ps and +0.1 ps), and shift mode passes.
The scan shift ran through all 29 chains, the reset check passed in RTL and
netlist, the layout check found 17.8% SLVT over the block (16.8%, 21.3%,
19.6% by level), and the floorplan check passed at every level, with
``rob_commit`` at 49.5% at the floorplan and five chains of 267 and 268.

The table below gives run 10's sign-off figures of every level.

=========================  ==========  ==========  ============
Figure                     rob_bank    rob_commit  fumarole_rob
=========================  ==========  ==========  ============
setup slack, SS            +61.5 ps    +14.5 ps    +56.0 ps
hold slack, FF             +9.7 ps     +3.7 ps     +14.0 ps
static drop, VDD           0.44%       0.22%       1.65%
power, TT                  19.6 mW     5.0 mW      92.6 mW
mutants caught, all        29 of 30    30 of 30    29 of 30
mutants caught, control    20 of 20    20 of 20    20 of 20
verdict                    PASS        PASS        PASS
=========================  ==========  ==========  ============

Run 11 is ``make signoff`` in a clean clone of commit bfe066c, with an
empty build folder: synthesis, every layout stage with the ECO stage, the
views, the sign-off command on each level and the own checks, in 68
minutes. It reproduced run 10's layouts and figures exactly, and every
level and every own check passed. The lock item is not applicable there,
because the clone has no locked limits beside it to compare with; run 10,
in the project's own folder, passed it.

::

   SIGNOFF PASS rob_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS rob_commit: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS fumarole_rob: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   flat: 5_final func fast setup WNS 93.3 ps TNS 0.0 ps, hold WNS 4.0 ps TNS 0.0 ps
   check_layout: PASS
   SCAN SHIFT PASS
   RESET CHECK PASS

Commit 228a34c then added the bench run ``cause_paths`` for the surviving
``rob_bank`` mutant. It changes only the testbench, so run 12 repeated the
checks that read it (lock, design, bench, coverage, netlist simulation and
mutants) at every level rather than the whole runs. All passed. ``rob_bank``
now catches 30 of 30 mutants, ``rob_commit`` 30 of 30, and the top 29 of 30,
the clock-gate inversion of map row 59 surviving as before.
