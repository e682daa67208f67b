Release 1.1
===========

Run 16 is the clean run that signs off release 1.1: release 1.0 with 27
spare-cell islands and a metal revision field in its base layers
(Specification, Spare cells). The project was cloned at commit ``c22ba17``
into a new folder beside the lock, its ``build/`` linked to an empty folder
under ``/var/cache``, and ``make RECORD=1 signoff`` ran in one piece at the
Makefile's 8 threads. ``make release-check`` then ran the sign-off command
with the release bars on the same build.

==============================  ======================================================
Step                            Result
==============================  ======================================================
``make RECORD=1 signoff``       1 hour 51 minutes, peak 19.6 GB; ``SIGNOFF PASS``,
                                ``own-checks: PASS``, ``scan-sim: PASS``
``make release-check``          14 minutes; ``SIGNOFF PASS``, the record check passed
``signoff/pending``             empty
``runs/signoff.csv``            rewritten with the same figures as run 14
==============================  ======================================================

The commit differs from run 14's (``c846d35``) only in the scan simulation
script, which now leaves the 54 spare flip-flops out of its count, and in
records and the README. The flow rebuilt the same layout: every stage
report, the final netlist and the final DEF are byte for byte those of run
14, and the GDS differs only in its header's time stamp. The figures,
spares and cost against release 1.0 in run 14's record therefore stand for
release 1.1 and are not repeated here. The CI run of ``b681966``
(``.ci/run`` on a clean clone with an empty HOME at 4 threads, 17 minutes
59 seconds) ran beside the last 4 minutes of the views and the whole
sign-off command, so those stage times are not a measure of the flow
alone.

Sign-off
--------

The command's summaries::

    make RECORD=1 signoff:
    SIGNOFF PASS pollux_thp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    make release-check:
    SIGNOFF PASS pollux_thp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=====================  ====================================================
Own check              Result
=====================  ====================================================
reset-check            PASS
vt-mix                 PASS, SLVT 0.15% of cells
loop-slack             PASS, +198.7 ps setup, +18.2 ps hold
clock-tree             PASS in ``func`` and ``shift``
idle-power             PASS, 1.352 of 11.821 mW, 11.44%
lane-clock             PASS on the final netlist, no clock edge in 6,757
                       (lane 0) and 17,637 (lane 1) sleeping cycles
spare-check            PASS, 27 islands, 702 cells, unchanged since placement
mutant-checks          PASS, 11 proofs and 2 testbench runs (the set at
                       ``c22ba17``, before run 17's proofs were added)
scan-sim               PASS, 6,351 flops in 8 chains, 787 to 801 long, 1.7%
                       apart, 54 spare flops out of the chains
=====================  ====================================================

The scan simulation's lines::

    scan-sim: 54 spare scan flops left out of the chains
    scan-sim: 49305 cells, 6351 scan flops, 4 latches
    scan-sim: 6351 flops in 8 chains, 787 to 801 long, 1.7% apart
    scan-sim: lengths compared with the stitch report
    scan-sim: PASS, every chain shifts

Key figures
-----------

==========================  =============
Figure                      Run 16
==========================  =============
Setup at SS, ``func``       +63.0 ps
Setup at SS, ``shift``      +4,403.6 ps
Hold at FF                  +11.8 ps
Loop, Y to Y and Y to D     +198.7/+267.5
Cell area, utilization      7,011.3 um2, 57.88%
Spares                      27 islands, 702 cells, 80.3 um2
Power at full load, SS      39.68 mW (SRAMs estimated)
Idle to full-load ratio     11.44%
IR drop, VDD and VSS        1.16%, 1.76%
Scan chains                 8, 787 to 801 flops
Threshold swaps to RVT      42,003
==========================  =============

Stage times
-----------

Each stage ends when its log was last written.

===============================  ==========
Stage                            Wall time
===============================  ==========
Synthesis                        2 min
Floorplan                        1 min
Placement                        5 min
Clock tree                       4 min
Global route                     2 min
Detailed route                   41 min
ECO (extraction and swaps)       3 min
Fill, final database, GDS        2 min
Views                            14 min
Sign-off command                 14 min
Own checks                       21 min
Scan simulation                  1 min
Release check                    14 min
===============================  ==========

The routed picture with the islands boxed, ``doc/final_layout.png``, was
drawn again from run 16's final database by ``flow/picture.py`` and came out
byte for byte the same as run 14's.
