Release 1.0: clean sign-off at the release commit
=================================================

Run 13 signs off release 1.0. The testbench, the ECO stage, the views and the
own checks changed after run 11, so the release commit got its own clean run.
The project was cloned at commit ``7f83eef`` into a new folder, its
``build/`` linked to an empty folder under ``/var/cache``, and
``make RECORD=1 signoff`` ran in one piece at the Makefile's 8 threads with
nothing copied in from an earlier build. ``make release-check`` then ran the
sign-off command with the release bars (``--release``) on the same build.

==============================  ======================================================
Step                            Result
==============================  ======================================================
``make RECORD=1 signoff``       1 hour 45 minutes, peak 19.5 GB; ``SIGNOFF PASS``,
                                ``own-checks: PASS``, ``scan-sim: PASS``
``make release-check``          13 minutes; ``SIGNOFF PASS``, the record check passed
``signoff/pending``             empty
``runs/signoff.csv``            unchanged: every recorded figure equals run 11's
==============================  ======================================================

The machine was not idle: the CI run of the same commit (``.ci/run`` on a
clean clone with an empty HOME, which passed in 12 minutes 53 seconds) ran
beside the first 13 minutes, and the ECO probes of run 12 beside everything
from the ECO stage on. The stage times below are therefore not a measure of
the flow alone. Run 11 took 2 hours 46 minutes; the figures of the two runs
are equal, and the cause of the difference in time was not looked into.

Stage times
-----------

Each stage ends when its log was last written.

===============================  ==========
Stage                            Wall time
===============================  ==========
Synthesis                        2 min
Floorplan                        1 min
Placement                        4 min
Clock tree                       5 min
Global route                     3 min
Detailed route                   45 min
ECO (extraction and swaps)       3 min
Fill, final database, GDS        1 min
Views                            11 min
Sign-off command                 12 min
Own checks                       16 min
Scan simulation                  1 min
Release check                    13 min
===============================  ==========

Repeat of run 11
----------------

The RTL, the flow up to the ECO stage's first pass and the thread count are
those of run 11, and every figure repeated to the last digit.

==========================  =============  =============
Figure                      Run 11         Run 13
==========================  =============  =============
Floorplan utilization       53.94%         53.94%
Placement setup, hold       +214.8, -11.5  +214.8, -11.5
Clock tree setup, hold      +195.3, +13.9  +195.3, +13.9
Global route setup, hold    +144.1, +10.6  +144.1, +10.6
Router markers, first pass  13,389         13,389
Router markers, last pass   0              0
Routed setup, hold          +186.6, +7.0   +186.6, +7.0
Threshold swaps             42,138         42,138
Setup at SS, after the ECO  +71.8          +71.8
Hold at FF, after the ECO   +9.8           +9.8
==========================  =============  =============

The ECO stage's first pass wrote the plan ``none``, so the repair branch did
not run (run 12).

Sign-off
--------

The command's summaries::

    make RECORD=1 signoff:
    SIGNOFF PASS pollux_thp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    make release-check:
    SIGNOFF PASS pollux_thp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The recorded figures: payload 3,022.1 Mb/s, 47,450 cells at synthesis, die
23,326 um2, cell area 6,928.7 um2, wire length 216,200 um, power 39.539 mW,
setup slack +71.8 ps, hold slack +9.8 ps, 26,776 timed endpoints.

=====================  ====================================================
Own check              Result
=====================  ====================================================
reset-check            PASS
vt-mix                 PASS, SLVT 0.16% of cells
loop-slack             PASS, +189.7 ps setup, +14.9 ps hold
clock-tree             PASS in ``func`` and ``shift``
idle-power             PASS, 1.338 of 11.680 mW, 11.46%
lane-clock             PASS on the final netlist: no SRAM clock edge in
                       5,567 (lane 0) and 16,447 (lane 1) sleeping cycles
scan-sim               PASS, 8 chains of 791 to 797 flops
=====================  ====================================================

The views' model comparisons gave the least margins of run 11 (+1.49 to
+1.53 ps, the 1.5 ps guard), and the abstract held to the supply-mesh table.

``make paths``, ``make power-figures`` and ``make picture`` on run 13's
build gave run 11's worst paths (``runs/11-clean-signoff.rst``) and power
figures (``doc/integration.rst``), and pictures equal byte for byte to the
committed ones.
