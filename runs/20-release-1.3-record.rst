Release 1.3, the clean record run
=================================

Run 20 is the clean record run of release 1.3 (Specification, 1 GHz speed
grade): one ``make RECORD=1 signoff`` from a fresh clone, whose make ended
in a pass, and ``make release-check`` on the same build. Run 19
(``runs/19-release-1.3.rst``) had signed off all three configurations, but
its make ended on a fault of the GDS XOR fault test's own harness, fixed in
``16e6be8``.

The project was cloned at commit ``81b2d14`` (run 19's commit ``c07a59a``
with the fixed fault test, ``make path-classes``, the signed view
comparison and documents; no flow stage changed) into a folder beside the
lock, its ``build/`` linked to an empty folder under ``/var/cache``, and
``make RECORD=1 signoff`` ran in one piece with the machine otherwise idle:
release 1.1 and metal revision 1 at the Makefile's 8 threads, the grade
beside them at 6.

==============================  ======================================================
Step                            Result
==============================  ======================================================
``make RECORD=1 signoff``       15:47 to 18:50, 3 hours 3 minutes; ``SIGNOFF PASS``
                                for ``pollux_thp``, ``pollux_thp_metal1`` and
                                ``pollux_thp_1ghz``; own checks, scan simulations, the
                                stepping's spare faults, the GDS XOR check and its
                                fault test pass; make ended with ``signoff: done``
                                and exit status 0
``make release-check``          at ``dada980``, on the same build: ``SIGNOFF PASS`` for
                                all three with the release bars (see `Release check`_)
``signoff/pending``             empty
``runs/signoff.csv``            written again by the run and equal to the committed
                                file, byte for byte
==============================  ======================================================

The largest processes were the detailed routers: 18.95 GB for release
1.1's, 18.76 GB for the grade's (the two ran side by side from 15:59 to
16:43) and 20.33 GB for metal revision 1's ECO router, as their logs give
their peaks.

Sign-off
--------

The command's summaries::

    make RECORD=1 signoff:
    SIGNOFF PASS pollux_thp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pollux_thp_metal1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pollux_thp_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The clone lay beside the lock, so the lock check ran and passed in each
configuration (in run 19 it was not applicable). The stepping's frozen
check passed its 17 items and the grade's its 4 (ports, pins, pin order and
outline against release 1.1's final database as the run rebuilt it).

Release check
~~~~~~~~~~~~~

``make release-check`` first ran at ``81b2d14`` from 18:50, on the same
build and checkout. That version of the target ran the three
configurations side by side, and at 18:54 the kernel's out-of-memory
killer stopped release 1.1's sign-off process after its structure check
(5.0 GB resident when killed; three minutes later the stepping's and the
grade's sign-off processes held 7.3 and 6.7 GB, beside their timing, DRC and
simulation jobs). The other two
went on and passed::

    SIGNOFF PASS pollux_thp_metal1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pollux_thp_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

Nothing else ran on the machine then but the file comparisons of this
record. Commit ``dada980`` makes the target run the three one after another and end in one verdict line. The checkout
was brought to ``dada980`` (the Makefile alone changed) and the whole
target ran again on the same build, from 19:13, with CI at 4 threads beside
it, and ended with ``release-check: PASS`` at 20:10::

    SIGNOFF PASS pollux_thp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pollux_thp_metal1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pollux_thp_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    release-check: PASS, the release bars of all three configurations

Release 1.1's check took 17 minutes, the stepping's 19 and the grade's 20.
The lock and record checks passed in each: the figures equal
``runs/signoff.csv``.

Two slips in this part of the run, neither touching the layouts or the
figures: ten seconds before the second start, the target was started once
more at ``81b2d14`` by mistake and stopped by its process group after about
ten seconds, in the first checks (it had emptied the three
``signoff_release`` folders, which the second start wrote afresh); and at
18:57, after the kill, a
``make -n release-check`` in another checkout, with a build folder that did
not exist, ran the target's sign-off command for a moment, because make runs
a recipe that calls ``$(MAKE)`` even under ``-n``. That command ended at
once on the missing build, and the folder it made was removed.

The same layouts as run 19
~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 20's build was compared file by file with run 19's record build:

- the synthesized netlists, final netlists, final DEFs and the ECO stage's
  swap lists of release 1.1, metal revision 1 and the grade are the same
  byte for byte;
- every stage report (41 files of release 1.1, 42 of the grade, 13 of the
  stepping) is the same byte for byte;
- the views are the same but for the SPEF files' ``*DATE`` line and the
  GDS files, which hold time stamps (see `GDS against run 19`_).

So every figure of run 19's record (slack, loop, Vt mix, power, IR drop,
clocks, path classes, view moves) stands for run 20, and the own checks
gave the same figures:

=====================  ==========================================  ==========================================
Own check              Release 1.1 (800 MHz)                       1 GHz grade
=====================  ==========================================  ==========================================
reset-check            PASS                                        PASS, at 1.0 ns
vt-mix                 PASS, SLVT 0.15% of cells                   PASS, SLVT 0.14% of cells
loop-slack             PASS, +198.7 ps setup, +18.2 ps hold        PASS, +33.9 ps setup, +16.0 ps hold
clock-tree             PASS in ``func`` and ``shift``              PASS in ``func`` and ``shift``
idle-power             PASS, 1.352 of 11.821 mW, 11.44%            PASS, 1.925 of 15.444 mW, 12.47%
lane-clock             PASS, 6,757 and 17,637 sleeping cycles      PASS, 8,319 and 19,199 sleeping cycles
spare-check            PASS, 702 cells unchanged since placement   PASS, 702 cells unchanged since the
                                                                   grade's placement
mutant-checks          PASS                                        PASS
scan-sim               PASS, 8 chains, 787 to 801 flops, 1.7%      PASS, 8 chains, 789 to 798 flops, 1.1%
=====================  ==========================================  ==========================================

The stepping's own checks passed with release 1.1's figures (idle 1.353 of
11.821 mW, 11.44%), its spare check found the 13 spares that
``eco/metal1_spares.txt`` lists in use and the rest unchanged, and its
three planted spare faults (``unlisted``, ``tied``, ``revision``) each
failed the check against the clean and the self reference.

GDS XOR of release 1.1 and metal revision 1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make metal1-gds-xor`` (18:42 to 18:44) gave run 19's table: the files
differ on M1, V1, M2, V2, M3, V3, M4, V4 and M5 only (the same polygon
counts and areas), and the 17 clock nets that the DEF comparison lists have
the same shapes in both DEFs, with no XOR polygon touching them. The fault
test, now in the mode that ``make signoff`` runs it, passed (18:44 to
18:50)::

    gds-xor-faults: m3_box: exit 0, expected 0: ok
    gds-xor-faults: m6_box: exit 1, expected 1: ok
    gds-xor-faults: active_box: exit 1, expected 1: ok
    gds-xor-faults: same: exit 0, expected 0: ok
    gds-xor-faults: net comparison: ok
    gds-xor-faults: PASS, 4 cases

GDS against run 19
~~~~~~~~~~~~~~~~~~

The stream writes time stamps into the GDS, so the files of runs 19 and 20
differ in bytes. ``scripts/gds_xor.py`` (the GDS XOR check, 2 threads,
after the run) compared each configuration's final GDS of run 20 with run
19's: release 1.1, metal revision 1 and the grade are each the same on all
45 layers (``layers that differ: none``).

Stage times
-----------

Times of day, from the logs of run 20:

=====================================  ==============  ==============
Stage                                  Release 1.1     1 GHz grade
=====================================  ==============  ==============
Synthesis                              15:47 - 15:48   15:47 - 15:48
Floorplan, placement, clock tree       15:48 - 15:57   15:48 - 15:57
Global route                           15:57 - 15:59   15:57 - 15:59
Detailed route                         15:59 - 16:43   15:59 - 16:55
ECO, finish, GDS                       16:43 - 16:49   16:55 - 17:00
Views                                  16:49 - 17:02   17:00 - 17:22
Sign-off command                       17:02 - 17:21   17:22 - 17:42
Own checks, scan simulation            17:21 - 17:50   17:42 - 18:10
=====================================  ==============  ==============

Metal revision 1: ECO and GDS 17:02 to 17:32, views to 17:50, its sign-off
command 17:50 to 18:09, its own checks, scan simulation and spare faults to
18:42, the GDS XOR check to 18:44 and its fault test to 18:50. The run took
20 minutes longer than run 19. The stepping's chain of stages ends the run;
it starts on release 1.1's final database at the same point in both runs
(1 hour 15 minutes in), and then its ECO took 30 minutes (26 in run 19),
its views 18 (14), its sign-off command 19 (16), its own checks 33 (29)
and the fault test 5 (3 in run 19, where it stopped at its fourth case).
The stages that ran beside it were slower by a few minutes too (release
1.1's own checks 29 minutes against 24, the grade's 28 against 23). The
cause was not traced.
