.. ============================================================================
.. 16_release_1_3.rst: better tests for the surviving mutants, release 1.3
.. ============================================================================

===========================================================================
Runs 38 to 41: a better test for every mutant that survives, release 1.3
===========================================================================

At a release, sign-off counts each level's own bench alone, and the extra
benches with their upset runs do not count. Release 1.2 left mutants that
its own benches did not catch (run 37). Run 38 repeats those draws and
makes a second one, with ``--seed 2``, on the release 1.2 tree. Run 39
judges the new bench on the same RTL. Run 40 is ``make signoff`` from a
clean clone of release 1.3, and run 41 is ``signoff run --release`` on its
build. The RTL, constraints, flow and layouts of revisions A, B and B1 are
those of release 1.2.

How the draws were counted
==========================

Sign-off refuses ``--only`` with ``--release``, so a draw by the own bench
alone was made with ``signoff run CONFIG --only bench,mutants`` on a copy
of each configuration with its ``[[extra_bench]]`` tables taken out, each
with its own ``--out``. Every other key of the copy is the committed
configuration's. Run 41's release runs, which count the own bench alone
themselves, give the default draw of release 1.3.

Run 38: the draws of release 1.2
================================

Run 38 ran on commit b4c9dcf, whose RTL, benches and configurations are
release 1.2's (commit a55a25a). The default draw leaves the survivors that
run 37 reported. Caught mutants, of all (bar 26 of 30) and of control (bar
14 of 20):

=====================  =====================  =====================
Configuration          Default draw           Probe draw (seed 2)
=====================  =====================  =====================
A ``rob_bank``         30/30, 20/20           29/30, 20/20
A ``rob_commit``       30/30, 20/20           30/30, 20/20
A top                  29/30, 20/20           30/30, 20/20
B ``rob_bank``         30/30, 20/20           29/30, 20/20
B ``rob_commit``       26/30, 19/20           26/30, 18/20
B top                  27/30, 20/20           29/30, 20/20
B1 top                 26/30, 20/20           29/30, 20/20
=====================  =====================  =====================

The survivors of the default draw are those that run 37 reported: at B's
``rob_commit`` the machine-check condition of the walk's first step
(``rob_retire_loop.sv`` line 278 of revision B), the low half's word parity
(``rob_commit_output.sv`` line 99), two terms of the failing slot's bank
select (line 116) and, among the control mutants, the lost reset of the
spare stage's flush (line 191); at B's top bit 0 of the machine check's
retire count, the clock inversion at committed-map row 59's clock gate and
``g_pc[3].older[7]``; at B1's top the same three and bit 4 of MC_STATUS's
address in the read select; at A's top the row 59 clock gate.

The probe draw adds these survivors: at both revisions' ``rob_bank`` the
inversion of the write clock of ``g_bank[1]``'s memory; at B's
``rob_commit`` bit 1 of the failing index's select, the older-fail term of
``first_fail``, ``g_pc[3].older[1]``, the failing prefix of ``keep``, and
among control ``machine_check_q`` and ``squash`` stuck at 0; at B's and
B1's top bit 3 of MC_INFO's address in the read select.

Why the own benches missed them
-------------------------------

Every survivor of revision B and B1 but two needs a machine check, and a
machine check needs an upset. The upsets were injected by modules that the
extra benches bind into the memory model and the status flops. Sign-off's
design item refuses a bind in the own bench, since it reaches inside the
design (record 10, run 19), and the own bench already had the twelve runs
that sign-off allows. So no own bench made a machine check, and every
survivor in the word parity check, the cut, the walk's start, the flush PC
select and the machine-check registers went unseen at a release.
``g_pc[3].older[7]`` also escaped the extra bench: its word rounds never put
a failing word in bank 3 with a younger flush candidate in bank 7.

The smallest way to upsets in the own bench
-------------------------------------------

Specification section 11.5 injects two kinds of upset: a word bit of the
memory model and a status flop. The word upset now comes from the memory
model itself. ``models/fakeregfile_64x64.sv`` carries an upset port: a
package holds a request event, the bank, the row and the bit, and an
answer count; every model instance finds its bank in its own instance
name, and the one that holds the bank named inverts the bit and counts its
answer. The bench writes the package and checks that exactly one instance
answered. It names nothing inside the design, and sign-off's design item
passes (run 39). The model is the memory's simulation model, which
sign-off takes as the macro's model in every netlist, so the upsets reach
the synthesized and final netlists of every level too; the model's unit
test covers the port and fails on a model that answers for every bank.

Status upsets still need the injector that revision B's ``tb/rob_upset.sv``
binds into the status flops. They stay in ``rob_commit``'s extra bench, and the
top has none: no status survivor was left that needs them.

The bench may now chain tests in one run (``+test=fill,flush_late``): each
test starts from its own reset once the traffic of the one before has
stopped, and its cycle limit, the retired count and the machine-check
counts start again. That keeps twelve runs. In revision B's own bench
(``rob_commit`` and the top) ``fill`` and ``flush_late`` share a run, and
the twelfth run is ``+test=upset_word,upset_capture,upset_rate,upset_walk,upset_random
+word_upsets``. Revision B1's adds ``mc_overflow``. These runs moved from
the extra benches, which keep only ``rob_commit``'s status upset runs.

The new test
------------

``upset_word`` gains a sweep of every ordered pair of banks: a word error
in the first and, at a younger slot of the same group in the second,
either a mispredict or a second word error, both parity halves taken in
turn (112 rounds). The expected flush is the older error's, with its own
entry's PC offset on ``redir_pc_offset``, which the output check compares
at every redirect against the reference model. Revision A's own bench keeps
its twelve runs.

Run 39: the new benches
=======================

Run 39 ran at commit 1b54309 on the layouts of release 1.2, with ``signoff
run CONFIG --only design,bench,coverage,mutants,gatesim`` on revision B's
``rob_commit`` and top and on revision B1's top, and the two draws by the
own bench alone as in run 38.

- **Design and bench.** The design item passed 14 of 14 at each: twelve
  runs, no bind. Every run passed.
- **Netlists.** ``gatesim`` passed 24 of 24 at each level: the twelve runs
  on the synthesized and on the final netlist, from three random starts and
  from all ones. So every run that catches a survivor passes on the RTL,
  the synthesized netlist and the final netlist, and fails with the
  mutant on (below).
- **Time.** Revision B's twelve runs take 9.4 s together on the RTL, the
  upset run 1.8 s of them, against sign-off's 40 s; the upset run takes
  18,297 cycles.

Caught mutants by the own bench alone, before (run 38) and after:

=====================  ======================  ======================
Configuration          Default draw            Probe draw (seed 2)
=====================  ======================  ======================
A ``rob_bank``         30/30, 20/20 (run 41)   29/30, 20/20
A ``rob_commit``       30/30, 20/20 (run 41)   30/30, 20/20
A top                  29/30, 20/20 (run 41)   30/30, 20/20
B ``rob_bank``         30/30, 20/20 (run 41)   29/30, 20/20
B ``rob_commit``       26/30 to 30/30, 19/20   26/30 to 30/30, 18/20
                                               to 20/20
B top                  27/30 to 29/30, 20/20   29/30 to 30/30, 20/20
B1 top                 26/30 to 29/30, 20/20   29/30 to 30/30, 20/20
=====================  ======================  ======================

Coverage by the own bench alone rises at ``rob_commit`` from 97.9% of
lines and 93.0% of branches to 98.9% and 98.2%, at revision B's top from
97.4% and 95.8% to 99.6% (468 of 470) and 99.4% (164 of 165), and at
revision B1's top from 97.1% and 95.2% to 99.6% (474 of 476) and 99.4%
(167 of 168). With the extra bench, ``rob_commit`` stays at 100% and
100%. Revision A's coverage is 100% at every level (run 41).

Each survivor and the test that now catches it, with the first failure
that the bench prints with the mutant on:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Survivor
     - Caught by
   * - B ``rob_commit``: the walk's machine-check condition (line 278)
     - ``upset_word``: ret_valid 00000000, expected 11111111 (no map walk
       after the machine check)
   * - B ``rob_commit``: a term of the failing slot's bank select stuck at
       0 (line 116)
     - ``upset_walk``: ret_valid 11111111, expected 01111111
   * - B ``rob_commit``: the low half's word parity stuck at 0 (line 99)
     - ``upset_word``: ret_valid 11111111, expected 00000000
   * - B ``rob_commit``: ``slot_bank[3]`` stuck at 1 in the select (line
       116)
     - ``upset_word``: ret_valid 00000011, expected 00000111
   * - B and B1 top: bit 0 of the machine check's retire count
     - ``upset_capture``: MC_INFO reads 00aa2530, expected 00aa2430 (the
       slot field)
   * - B and B1 top: ``g_pc[3].older[7]`` stuck at 1
     - ``upset_word``, the pair sweep: redir_pc_offset 00000000, expected
       1ccca02f
   * - B1 top: bit 4 of MC_STATUS's address in the read select
     - ``upset_capture``: MC_STATUS reads 00000001, expected 00000003
   * - Probe draw, B ``rob_commit``: bit 1 of the failing index, the
       older-fail term of ``first_fail``, ``g_pc[3].older[1]``, the failing
       prefix of ``keep``, and ``machine_check_q`` and ``squash`` stuck at 0
     - the upset run (sign-off names its first test, ``upset_word``)
   * - Probe draw, B and B1 top: bit 3 of MC_INFO's address in the read
       select
     - the upset run, whose ``upset_capture`` reads MC_INFO

Survivors out of any test's reach
---------------------------------

Three survivors are left. Each changes a signal that no defined output
shows, and ``scripts/mutant_outputs.sh`` shows it: it builds the mutated
design with the level's bench and a monitor of the top's outputs, with
the fields that the interface specification leaves undefined masked, and
compares every cycle of every own run with and without the mutant, from
bench seeds 1, 2 and 3. It fails on any difference, and it failed for a
mutant that the bench catches (revision A's top, ``resets``, seed 2).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Survivor
     - Why no defined output changes
   * - A, B and B1 top: the clock inversion at committed-map row 59's
       clock gate
     - The row then loads at the falling edge, half a cycle early, with the
       same data. The row is read only by the map walk, and the walk cycles
       carry no retire, so a write and a read of the row meet only in the
       cycle in which a core reset starts, where ``ret_valid`` is low and
       the slot fields are not defined (interface specification, sections
       2.4 and 5).
   * - B ``rob_commit``: the lost reset of the spare stage's flush (control)
     - ``rob_commit``'s reset comes from the top's synchronizer, which holds
       it for at least three edges (interface specification, section 5).
       The first clears head and tail, so no slot is valid and the group's
       flush is 0 from the second edge; the spare flush is 0 from the
       third, and ``flush_valid``'s own reset holds the output low until
       then.
   * - Probe draw, A and B ``rob_bank``: the inversion of ``g_bank[1]``'s
       memory write clock
     - The memory then writes half a cycle early. A read of the row written
       in the same cycle occurs only while the window is empty, and its
       word is not used (interface specification, section 3.5).

The runs of ``scripts/mutant_outputs.sh`` (commit 8f940e8), each over the
level's own runs at bench seeds 1, 2 and 3, every monitor line equal:

===========================  ========================  ============  =========
Survivor                     Mutated design from       Runs          Cycles
===========================  ========================  ============  =========
row 59 clock gate, A top     run 38, default draw      12 own runs   242,656
row 59 clock gate, B top     run 39, default draw      12 own runs   316,958
row 59 clock gate, B1 top    run 39, default draw      12 own runs   321,044
spare flush reset, B commit  run 39, default draw      12 own runs   316,958
write clock, A ``rob_bank``  run 39, probe draw        12 own runs   242,656
write clock, B ``rob_bank``  run 39, probe draw        12 own runs   261,849
===========================  ========================  ============  =========

Run 40: make signoff of release 1.3
===================================

Run 40 is ``make signoff`` in a clean clone of commit 506229a, with an
empty ``HOME`` and the build folder a link to an empty cache folder, alone
on the machine (15 cores, 47 GB). It started at 18:01 UTC and took 73
minutes. All 56 steps passed. Its peak memory in use, sampled every 10 s
over the machine, was 34.4 GB, at 18:27 while revision A's top sign-off
ran beside revision B's partition sign-offs; its largest single process
held 9.2 GB. Every layout rebuilt with release 1.2's checksums (SHA-256,
first eight digits):

==============  ==========  ==========
Level           DEF         GDS
==============  ==========  ==========
A bank          9c7157f4    551670a5
A commit        b8cd821d    2e96e657
A top           eb662f23    73f4742d
B bank          870b0c75    f4ae8e7e
B commit        e243369a    b3811b28
B top           b176846c    383d7928
B1 top          53e60d58    052d74c9
==============  ==========  ==========

Its verdicts:

::

   SIGNOFF PASS rob_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rob_commit: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS fumarole_rob: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS rob_bank-b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rob_commit-b: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS fumarole_rob-b: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS fumarole_rob-b1: 31 passed; not applicable: antenna, rebuilt, faults
   signoff_all: 56 passed, 0 failed, 73 minutes

Every own check passed, as in run 36. The record item passed at every
level: the figures that ``runs/signoff.csv`` holds (bench cycles, retire
rate and latency from the workload run, timing, power and size) did not
move, so the file is unchanged. The function figures of the plain runs,
each bench with its extra bench where it has one:

=====================  ============  ==============================  =======
Configuration          Mutants       Coverage, lines and branches    Gatesim
=====================  ============  ==============================  =======
A ``rob_bank``         30/30, 20/20  100%, 100%                      24/24
A ``rob_commit``       30/30, 20/20  100%, 100%                      24/24
A top                  29/30, 20/20  100%, 100%                      24/24
B ``rob_bank``         30/30, 20/20  100%, 100%                      24/24
B ``rob_commit``       30/30, 19/20  100%, 100% (own bench alone     24/24
                                     98.9%, 98.2%)
B top                  29/30, 20/20  99.6%, 99.4% (468 of 470, 164   24/24
                                     of 165)
B1 top                 29/30, 20/20  99.6%, 99.4% (474 of 476, 167   24/24
                                     of 168)
=====================  ============  ==============================  =======

Run 41: the release bars
========================

Run 41 is ``signoff run --release`` on run 40's build, from its clone,
each level with its own ``--out``: the four partitions side by side from
19:14 UTC, then both revisions' tops side by side, and revision B1's top
beside them from 20:24, once their memory use was seen (24.7 GB at its
peak); it ended at 20:48. A first
start of revision B1's top beside the other two tops was stopped at once,
to keep memory in hand, and started again later. Every level passed:

::

   SIGNOFF PASS rob_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rob_commit: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS fumarole_rob: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS rob_bank-b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rob_commit-b: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS fumarole_rob-b: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS fumarole_rob-b1: 31 passed; not applicable: antenna, rebuilt, faults

The function figures under the release bars, by the own bench alone:

=====================  ============  ============================================
Configuration          Mutants       Coverage, lines and branches
=====================  ============  ============================================
A ``rob_bank``         30/30, 20/20  100% (26 of 26), 100% (15 of 15)
A ``rob_commit``       30/30, 20/20  100% (145 of 145), 100% (43 of 43)
A top                  29/30, 20/20  100% (384 of 384), 100% (135 of 135)
B ``rob_bank``         30/30, 20/20  100% (29 of 29), 100% (17 of 17)
B ``rob_commit``       30/30, 19/20  98.9% (185 of 187), 98.2% (56 of 57)
B top                  29/30, 20/20  99.6% (468 of 470), 99.4% (164 of 165)
B1 top                 29/30, 20/20  99.6% (474 of 476), 99.4% (167 of 168)
=====================  ============  ============================================

The survivors are those of run 39: the row 59 clock gate at each top and
the lost reset of the spare stage's flush at revision B's
``rob_commit``.

Not checked
===========

- The three survivors out of reach are shown by runs and by the reasons
  above, not proved: the runs cover the own bench's stimulus, three seeds
  each.
- Status upsets are still injected by a bind, in ``rob_commit``'s extra
  bench alone; they do not count at a release. No survivor of either draw
  needs them.
- The probe draw is one more draw, for review; it is not a sign-off item.
