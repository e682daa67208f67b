Release 1.1 candidate: spares and the metal revision
====================================================

Run 14 is the clean run of the release 1.1 candidate: release 1.0 with 27
spare-cell islands and a metal revision field in its base layers
(Specification, Spare cells). It did not sign off release 1.1: the sign-off
command and every own check passed, but the project's scan simulation
failed on a fault of its own script. The
project was cloned at commit ``c846d35`` into a new folder beside the lock,
its ``build/`` linked to an empty folder under ``/var/cache``, and
``make RECORD=1 signoff`` ran in one piece at the Makefile's 8 threads.
``make release-check`` then ran the sign-off command with the release bars
on the same build.

==============================  ======================================================
Step                            Result
==============================  ======================================================
``make RECORD=1 signoff``       1 hour 46 minutes, peak 19.7 GB; ``SIGNOFF PASS``,
                                ``own-checks: PASS``, ``scan-sim: FAIL``, so
                                ``signoff: FAIL``
``make release-check``          13 minutes; ``SIGNOFF PASS``, the record check passed
``signoff/pending``             empty
``runs/signoff.csv``            rewritten with run 14's figures
==============================  ======================================================

The scan simulation failed with::

    scan-sim: 6351 flops in 8 chains, 787 to 801 long, 1.7% apart
    scan-sim: FAIL: the chains hold 6351 of 6405 scan flops

Every chain shifted, and the chain lengths matched the stitch report. The
script counts the netlist's scan flip-flops and expects the chains to hold
them all, and the 54 spare flip-flops, which are scan flops out of the chains
by the plan, were counted too. Commit ``a7c66af`` leaves them out of the
count. On run 14's final netlist it then gives::

    scan-sim: 54 spare scan flops left out of the chains
    scan-sim: 6351 flops in 8 chains, 787 to 801 long, 1.7% apart
    scan-sim: PASS, every chain shifts

That run was made after run 14 and is not part of it. Release 1.1 needs one
clean run at ``a7c66af`` or later. The trial run below never reached the
scan simulation, because its own checks failed first.

A mistake after the run touched its build: ``make picture`` with
``BUILD_DIR`` given as an absolute path did not match the stamps, which hold
the relative path, and began to rebuild the floorplan and placement in run
14's build while ``make release-check`` ran. It was stopped 3 minutes in,
before placement wrote its database. Only ``floorplan.odb`` and two stamps
were rewritten. The final database, GDS, views and sign-off files, which the
release check read, were not. The pictures, power figures and paths below
were then made from the final database by the commands alone.

The CI run of the same commit (``.ci/run`` on a clean clone with an empty
HOME at 4 threads, which passed in 28 minutes 52 seconds) ran beside the
first half hour, so the stage times are not a measure of the flow alone.

Trial run and its fixes
-----------------------

A trial ``make signoff`` of the spare flow at ``0cc0a21`` (in the working
build, not a clean clone) failed three ways. Each was fixed before run 14.

* The sign-off's clocks check failed on clock-pin slew at TT::

      fail slew/func/TT: 73.531 ps (at most 60), spare_grid_0_3_flop_0/CLK; 5 of 6415 pins over

  The trial had one spare flip-flop of each grid island on the free
  ``core_clk`` branch. In the corner islands no other sink of that branch
  lies near, and the tree builder gave them a leaf that ran from x = 7.9 to
  131 um. Lane 0's bank 3 SRAM was also hung 17.4 um from its leaf, which it
  shared with bank 2, and that leaf's flops reached 70 ps. The fix: the
  grid islands' flip-flops are on their lane's gated branch, the tree is
  built without the spares and each is hung on the nearest leaf of its own
  branch, and each SRAM is clocked from a buffer of its own beside its pin,
  a copy of its nearest leaf's buffer fed from the same net. Sizing up the
  leaf buffers was tried first and left the worst pin at 105.6 ps at SS on
  placement estimates, because the wire and not the buffer set the edge. With
  the fix the worst pin was 72 ps on the same estimates, and 26.7 ps at TT
  in run 14 against 48.3 ps in release 1.0.
* The four-state reset check failed: ``the kit has no model of
  TIEHIx1_ASAP7_75t_R``. It took models from the kit's sequential file only,
  and the RTL now instantiates the revision's tie cells. It now reads the
  kit's simple-cell file too.
* The spare check failed: ``a cell of registers lies 14.2 um from the
  nearest island, over 12.0 um``. The cells were hold buffers that the
  repair names under ``registers/`` and places west and south of the
  register block's fence. The 12 um reach is now held for the cells in the
  fence (8.9 um), and the buffers outside count under the general 24 um.

Every other check of the trial passed, including equivalence, structure and
the spare check's comparison of the final database with the placed one.

Spares
------

========================================  ================================
Figure                                    Run 14
========================================  ================================
Islands                                   27 (20 on the grid, 7 at centres)
Spare cells                               702, 26 in each island
Spare area                                80.3 um2
Spare flip-flops                          54 SDFHx1, out of the chains
Revision                                  4 bits, wired to 0x0, as the RTL
========================================  ================================

The spare check on the final database, against the placed one, gave each
unit's farthest cell from an island (um):

=====================  =================  ============  ============
Unit                   Outside the banks  In the banks  In the fence
=====================  =================  ============  ============
lane 0 framer          19.2               22.3          \-
lane 1 framer          18.0               \-            \-
lane 0 encoder         17.6               26.5          \-
lane 1 encoder         20.0               12.2          \-
lane 0 interleaver     14.8               39.1          \-
lane 1 interleaver     13.9               34.5          \-
lane 0 mapper          8.9                25.9          \-
lane 1 mapper          11.4               23.8          \-
lane 0 precoder        17.8               \-            \-
lane 1 precoder        20.2               17.7          \-
lane 0 control         15.0               31.7          \-
lane 1 control         13.9               \-            \-
tap receiver           19.7               \-            \-
register block         14.7               \-            8.9
=====================  =================  ============  ============

The bounds are 24, 50 and 12 um. Each centre island lies within 2.3 um of
the centre it serves, no precoder loop cell lies within 1 um of an island
(the nearest 2.16 um), and every spare is unchanged from placement on.

Cost against release 1.0
------------------------

==========================  =============  =============
Figure                      Run 13 (1.0)   Run 14 (1.1)
==========================  =============  =============
Cells at synthesis          47,450         47,496
Placed cells, taps aside    48,632         49,297
Cell area                   6,928.7 um2    7,011.3 um2
Utilization                 57.51%         57.88%
Router markers, first pass  13,389         8,200
Setup at SS, ``func``       +71.8 ps       +63.0 ps
Hold at FF                  +9.8 ps        +11.8 ps
Loop, Y to Y and Y to D     +189.7/+265.5  +198.7/+267.5
Clock-pin slew at TT        48.3 ps        26.7 ps
Port register spread        21 ps          30 ps
Power at full load, SS      39.54 mW       39.68 mW
Idle to full-load ratio     11.46%         11.44%
IR drop, VDD and VSS        1.16%, 1.76%   1.16%, 1.76%
Wire length                 216,200 um     216,946 um
Threshold swaps to RVT      42,138         42,003
Scan chains                 791 to 797     787 to 801
==========================  =============  =============

The spares themselves are 80.3 um2. The setup loss is the legalization of
the cells that the islands displaced, worst on a ``func`` path at +63.0 ps
after the threshold swaps, which stop at a 60 ps margin. The SRAM clock
buffers shorten the leaves, which lowers the clock-pin slew and adds to the
hold margin.

Stage times
-----------

Each stage ends when its log was last written.

===============================  ==========
Stage                            Wall time
===============================  ==========
Synthesis                        1 min
Floorplan                        1 min
Placement                        4 min
Clock tree                       4 min
Global route                     2 min
Detailed route                   38 min
ECO (extraction and swaps)       3 min
Fill, final database, GDS        2 min
Views                            14 min
Sign-off command                 15 min
Own checks                       21 min
Scan simulation                  1 min
Release check                    13 min
===============================  ==========

Flow figures
------------

==========================  =============
Stage                       Setup, hold
==========================  =============
Placement                   +217.4, -11.7
Clock tree                  +209.5, +13.4
Global route                +165.5, +11.6
Routed, extracted           +197.1, +3.2
After the ECO               +63.0, +11.8
==========================  =============

Global route ended with no overflow, and the router's markers fell from
8,200 after the first pass to 0. The ECO stage's first pass planned no
repair.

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
lane-clock             PASS on the final netlist: 2,726 and 2,725 registers
                       and 4 SRAMs per lane, no clock edge in 6,757 (lane 0)
                       and 17,637 (lane 1) sleeping cycles
spare-check            PASS, 27 islands, 702 cells, unchanged since placement
mutant-checks          PASS, 11 proofs and 2 testbench runs
scan-sim               FAIL, the spare flops counted (see above)
=====================  ====================================================

The views' model comparisons gave least margins of +1.48 to +1.53 ps, the
1.5 ps guard (Integration notes, Timing models).

``make paths`` on the final database (worst of each class)::

    final_func setup 1: +63.0 ps, depth 18, lane1_precoder/chain[0][173]_reg/QN to lane1_precoder/chain[0][169]_reg/D
    final_func setup 3: +71.8 ps, depth 13, lane0_precoder/y_fanout[3]_reg/QN to lane0_precoder/product_sum[2][78]_reg/D
    final_func hold 1: +11.8 ps, depth 2, lane0_precoder/staged[15]_reg/QN to tap_receiver/pending_taps0[145]_reg/SI
    final_func hold 2: +12.4 ps, depth 2, scan_in[3] to lane1_interleaver/next_word[61]_reg/SI
    final_shift setup 1: +4403.8 ps, depth 4, reg_addr[1] to registers/address[1]_reg/D
    final_shift hold 1: +17.1 ps, depth 3, reg_wdata[4] to registers/write_data[4]_reg/D

``make power-figures`` gave the table in the integration notes (Power):
39.68 mW at full load and 2.38 mW in sleep at SS.

The routed picture with the islands boxed is ``doc/final_layout.png``
(``make picture`` on run 14's build).
