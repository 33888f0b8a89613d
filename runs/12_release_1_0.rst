.. ============================================================================
.. 12_release_1_0.rst: release 1.0 from a clean clone
.. ============================================================================

=====================================
Runs 23 and 25: release 1.0 as built
=====================================

Release 1.0 holds revision A, signed off, and revision B as run 20 signed
it with the sign-off command, with its floorplan check failing at both
partitions. Two ``make signoff`` runs from clean clones give its status.

Run 23
======

``make signoff`` from a clean clone of commit 1a8dedc, with the lock
beside it and an empty HOME, ran for 98 minutes alone on its machine (run
22, from commit 548dfcd, took 134 minutes on a machine shared with other
sign-off runs). It gave SIGNOFF PASS at all six levels, with the lock item
passed and the same setup, hold, IR drop, power and bench figures as runs
13 and 20. Every own check of revision A passed. Of revision B's, flat
timing, the clock report, the layout check, scan shift and the reset check
passed, and the make ended at the floorplan check of ``rob_bank``:

::

   check_floorplan: FAIL floorplan utilization 61.0%, target 55.0% within 2.0 points
   check_floorplan: FAIL placed utilization 64.3% grew over 63.0%
   make: *** [Makefile:241: signoff] Error 2

The floorplan check of revision B's ``rob_commit`` therefore never ran,
and neither did the top's Liberty check or the comparison of revision B's
abstracts and pin orders with revision A's, which ``make signoff`` did not
call. Four changes followed.

Changes
=======

``make signoff`` runs every step to the end. ``scripts/signoff_all.sh``
builds revision A's layouts and views, then runs revision A's sign-off and
own checks beside revision B's layouts, sign-off and own checks. Each step
writes one line to ``build/signoff-all/summary.txt``, and the target fails
after the last step if any step failed. The own checks are flat timing,
the clock report, the layout and reset checks and the top's Liberty check
for the hierarchy, and for each level the floorplan check, scan shift, a
second GDS stream and the hand-off constraints' check, with the
comparison of abstracts and pin orders for revision B. ``make own-checks``
runs them on the layouts as they stand.

The GDS carries no date. The writer stamped the library and every
structure with the time of the stream, so a GDS streamed again differed
from the signed-off one, and the partitions had to be signed off again on
unchanged layouts (record 10). The stream is now written without dates,
from a content stamp of the DEF, the script and the merged layouts, and
``make gds-repeat-LEVEL`` streams the final DEF a second time and compares
the bytes. Each level of both revisions streamed twice to equal files:

::

   gds-repeat: rob_bank 551670a5f193b44d streamed twice, equal
   gds-repeat: rob_commit 2e96e657bf57431d streamed twice, equal
   gds-repeat: fumarole_rob 73f4742d82cc684f streamed twice, equal
   gds-repeat: rob_bank a54bbddfa8e2a2e3 streamed twice, equal       (revision B)
   gds-repeat: rob_commit 7758fa21caedb9a3 streamed twice, equal     (revision B)

Revision A's DEFs keep their checksums (``rob_bank`` 9c7157f4,
``rob_commit`` b8cd821d, ``fumarole_rob`` eb662f23), and its GDS bytes
changed with the dates, so run 25 signs off every level again.

The hand-off constraints stand alone. Each level's SDC was a copy of
``constraints/LEVEL.MODE.sdc``, which sources the sign-off installation's
procedure for the mean clock arrival. ``make handoff`` now writes
``LEVEL.MODE.CORNER.sdc`` from the routed netlist and its parasitics in
OpenSTA, sign-off's timer, with each budget's reference register resolved
into the value: the late arrival in ``-max`` and the early one in ``-min``,
for inputs and outputs, without pessimism removal. The router reads an
output budget with a reference register otherwise (record 09), 10.7 to
18.5 ps looser on ``rob_commit``'s outputs and up to 45 ps at the top, so
neither the values nor their check come from it. ``make
handoff-sdc-check`` times each routed netlist in OpenSTA with the hand-off
files and with the project's constraints, and fails unless every port
group is timed in both with worst setup and hold slacks within 5 ps. At
every level, mode and corner of both revisions the two agreed within
0.01 ps. A budget moved by 10 ps failed it:

::

   make handoff-sdc-check-rob_commit SDC_CHECK_SHIFT=rob_commit.func.slow:head_row:10
   check_handoff_sdc: rob_commit func slow ... worst difference 10.00 ps (head_row setup) ... FAIL
     hand-off 1.47 ps, project 11.47 ps

A cut or missing table, a dropped row and an unparsed slack also fail it,
and so does a hand-off file that still sources the sign-off helper.

The ECO stage finds its locked cells again by name after an edit. On
another placement of revision B's top its removal of hold buffers stopped
the stage, since it set removed cells placed again. Revision A's ECO
databases rebuilt with the same checksums.

Own checks failing on a bad input
=================================

``make own-checks REV=b`` on revision B's layouts of run 20, which fail
the floorplan check at both partitions, ran every check to the end in 18
minutes on a loaded machine and failed after the tally:

::

   b    block         flat-timing        PASS
   b    block         clock-report       PASS
   b    block         check-layout       PASS
   b    block         reset-check        PASS
   b    fumarole_rob  liberty-check      PASS
   b    rob_bank      check-floorplan    FAIL
   b    rob_bank      scan-shift         PASS
   b    rob_bank      gds-repeat         PASS
   b    rob_bank      handoff-sdc        PASS
   b    rob_bank      compare-revisions  PASS
   b    rob_commit    check-floorplan    FAIL
   ...
   b    fumarole_rob  compare-revisions  PASS
   signoff_all: 18 passed, 2 failed, 18 minutes

The floorplan check of ``rob_commit``, the top's Liberty check and the
comparison of abstracts, which run 23 never reached, ran and passed but
for the utilization.

Run 25
======

``make signoff`` from a clean clone of commit 578d7e4, with the lock
beside it and an empty HOME, built revision A's layouts and views in 25
minutes. Its rob_commit and top sign-off steps had lost their command name
in the driver script and failed at once, so it was stopped, the two steps
were mended (commit 35e6f37, which changes nothing else) and it was started
again in the same build folder. The layout stages found their inputs
unchanged and were not run again. The second part took 123 minutes, 148
in all, on a machine shared with revision B's runs of record 13. Every
level gave SIGNOFF PASS, with the lock item passed, and every own check
passed but revision B's two floorplan checks:

::

   SIGNOFF PASS rob_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rob_commit: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS fumarole_rob: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS rob_bank-b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rob_commit-b: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS fumarole_rob-b: 32 passed; not applicable: antenna, faults
   b    rob_bank      check-floorplan    FAIL
   b    rob_commit    check-floorplan    FAIL
   signoff_all: 46 passed, 2 failed, 123 minutes

Every DEF equals those of runs 13 and 20 (``rob_bank`` 9c7157f4,
``rob_commit`` b8cd821d, ``fumarole_rob`` eb662f23, and revision B's
da385eb1, 6500817f, 61dc1d8d), and the sign-off of revision A's levels on
the GDS without dates passed. Release 1.0 is commit 35e6f37.
