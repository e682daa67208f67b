Release 1.3, the 1 GHz speed grade
==================================

Run 19 is the run that signs off release 1.3: the 1 GHz speed grade of
release 1.1, configuration ``pollux_thp_1ghz``, with ``core_clk`` at 1.0 ns
and release 1.1's function, pins and outline (Specification, 1 GHz speed
grade). It has three parts: the trial at placement that the plan's section
rests on, a first try of the record run that the sign-off's electrical
check stopped, and the record run.

The record run: the project was cloned at commit ``c07a59a`` into a new
folder under ``/var/cache``, its ``build/`` linked to an empty folder there,
and ``make RECORD=1 signoff`` ran in one piece: release 1.1 and metal
revision 1 at the Makefile's 8 threads, the grade beside them at 6. It
rebuilt release 1.1, made metal revision 1 on its final database, built the
grade from synthesis, and signed off all three configurations.
``make release-check`` then ran the release bars of all three on the same
build, from a second clone beside the lock (see `Lock check`_).

==============================  ======================================================
Step                            Result
==============================  ======================================================
``make RECORD=1 signoff``       2 hours 43 minutes, peak 20.5 GB; ``SIGNOFF PASS`` for
                                ``pollux_thp``, ``pollux_thp_metal1`` and
                                ``pollux_thp_1ghz``; own checks, scan simulations, the
                                stepping's spare faults and the GDS XOR check pass;
                                the GDS XOR fault test failed on its own harness, so
                                make ended with ``signoff: FAIL`` (see below)
``make release-check``          from a clone of ``16e6be8`` beside the lock, on the
                                same build: ``SIGNOFF PASS`` for all three with the
                                release bars, the lock and record checks passed;
                                the stepping's check ran a second time alone after
                                the first was stopped by the kernel's out-of-memory
                                killer (see below)
``signoff/pending``             empty
``runs/signoff.csv``            release 1.1's and the stepping's rows as before, the
                                grade's added
==============================  ======================================================

Release 1.1 came out as in runs 14, 16 and 18. Its final netlist and final
DEF are byte for byte those of the first try, whose release 1.1 was built at
``821b284``, before the ECO stage's last change; the GDS XOR check of the two
GDS files found no difference on any of their 45 layers (the files differ
only in the time stamps that the stream writes). ``make picture`` on run
19's release 1.1 database drew ``doc/final_layout.png`` and
``doc/layout_small.png`` byte for byte as committed from run 16.

Sign-off
--------

The command's summaries::

    make RECORD=1 signoff:
    SIGNOFF PASS pollux_thp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pollux_thp_metal1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pollux_thp_1ghz: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    make release-check:
    SIGNOFF PASS pollux_thp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pollux_thp_metal1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pollux_thp_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make release-check`` runs the three configurations side by side. It ran
beside a CI run on a clean clone, and the kernel killed the stepping's
sign-off process for memory after its placement check (``Error 137``); the
other two passed in 18 minutes. ``make metal1-release-check`` then ran alone
on the same build and passed in 17 minutes.

The grade's frozen check found no change in ports, pins, pin order and
outline against release 1.1's final database as the run rebuilt it, and
its equivalence check proved the grade's final netlist equal to its
synthesized netlist (58 outputs, 6,359 registers, 600 SRAM inputs), which
is release 1.1's byte for byte (synthesis does not depend on the delay
target here; Specification, 1 GHz speed grade).

Lock check
~~~~~~~~~~

The sign-off's lock check compares the project's copy of the lock with the
lock in the folder beside the checkout. The record run's clone lay under
``/var/cache``, where there is none, so the check was not applicable there
(``there is no ../shared/lock, so nothing was compared``). Runs 16 and 18
were cloned beside the lock. ``make release-check`` ran from a clone of
commit ``16e6be8`` (the record run's commit with run 19's figures in
``runs/signoff.csv``, the run table, the grade's notes and pictures, and the
fixed fault test; no flow stage changed) in the folder beside the lock, with its
``build/`` linked to the record run's build, and there the lock check ran
and passed.

Own checks
~~~~~~~~~~

=====================  ==========================================  ==========================================
Own check              Release 1.1 (800 MHz)                       1 GHz grade
=====================  ==========================================  ==========================================
reset-check            PASS                                        PASS, at 1.0 ns
vt-mix                 PASS, SLVT 0.15% of cells                   PASS, SLVT 0.14% of cells (71), RVT 47.6%
loop-slack             PASS, +198.7 ps setup, +18.2 ps hold        PASS, +33.9 ps setup, +16.0 ps hold
clock-tree             PASS in ``func`` and ``shift``              PASS in ``func`` and ``shift``
idle-power             PASS, 1.352 of 11.821 mW, 11.44%            PASS, 1.925 of 15.444 mW, 12.47%, at
                                                                   1.0 ns
lane-clock             PASS, no clock edge in 6,757 (lane 0) and   PASS, no clock edge in 8,319 (lane 0) and
                       17,637 (lane 1) sleeping cycles             19,199 (lane 1) sleeping cycles
spare-check            PASS, 702 cells unchanged since placement,  PASS, 702 cells unchanged since the
                       revision 0x0                                grade's placement, revision 0x0
mutant-checks          PASS, 37 proofs and 4 testbench runs        PASS, 37 proofs and 4 testbench runs
scan-sim               PASS, 6,351 flops in 8 chains, 787 to 801   PASS, 6,351 flops in 8 chains, 789 to 798
                       long, 1.7% apart                            long, 1.1% apart
=====================  ==========================================  ==========================================

The stepping's own checks, spare faults and GDS XOR check:

The stepping's own checks, scan simulation and spare faults passed with run
18's figures: reset-check, vt-mix (SLVT 0.15%), loop-slack (+198.7 ps setup,
+18.2 ps hold), clock-tree, idle-power (1.353 of 11.821 mW, 11.44%),
lane-clock (6,757 and 17,637 sleeping cycles), spare-check (13 spares used as
``eco/metal1_spares.txt`` lists, the rest unchanged), mutant-checks, the
scan simulation (787 to 801 flops a chain) and the three planted spare
faults. Its frozen check passed its 17 items with no cell added, removed,
moved or resized and 39 nets routed again, and its slack, power and IR
figures equal run 18's (setup +62.952 ps, hold +11.812 ps, 39.680 mW).

GDS XOR of release 1.1 and metal revision 1
-------------------------------------------

``make metal1-gds-xor`` XORed release 1.1's and the stepping's GDS layer by
layer, flat in tiles of 20 um, over the 45 layers that the files hold
(``scripts/gds_xor.py``):

======  =======  ========  ==========
Layer   GDS      Polygons  Area, um2
======  =======  ========  ==========
M1      19/0     63        0.0093
V1      21/0     175       0.0567
M2      20/0     306       1.8411
V2      25/0     492       0.1594
M3      30/0     292       3.5058
V3      35/0     161       0.0696
M4      40/0     79        3.8851
V4      45/0     10        0.0058
M5      50/0     5         0.3039
======  =======  ========  ==========

The polygons are those of the merged XOR, so a rerouted wire counts once
for each piece that differs. The check took 2 minutes at 8 threads.

Every other layer, the base layers, V0, V5 to V9, M6 to M9, the pin and
label layers and the boundary, is the same. The 17 clock nets that the DEF
comparison lists beside the ECO's 39 (their via-only pin paths are marked
differently in the two DEFs) were read from both DEFs with the kit's reader,
as the stream reads them, and compared shape by shape: none of them changed
a shape, and no XOR polygon touches any of their shapes. Their marks change
no mask.

``make metal1-gds-xor-faults`` made three bad copies of release 1.1's GDS,
each with one 0.1 um square added at the die's centre, and ran the check on
each against release 1.1's GDS:

    gds-xor-faults: m3_box: exit 0, expected 0: ok
    gds-xor-faults: m6_box: exit 1, expected 1: ok
    gds-xor-faults: active_box: exit 1, expected 1: ok
    gds-xor-faults: same: exit 2, expected 0: WRONG
    gds-xor-faults: net comparison: WRONG
    gds-xor-faults: FAIL

The three layer faults gave the verdicts that they must: the M3 shape passed
and was listed on M3, the M6 and the base-layer shapes failed the check. The
fourth case, the net comparison on a DEF pair that the test writes, ran the
check on an equal copy of the base that the test made only without
``--base``, so the check could not run (``no file .../same.gds``) and the
test failed. This is a fault of the test, not of the check: CI ran the test
without ``--base`` only. ``16e6be8`` makes the copy in both modes and runs
both modes in CI. The fixed test, run on run 19's build after the record run
with the recipe's command, passed all four cases::

    gds-xor-faults: m3_box: exit 0, expected 0: ok
    gds-xor-faults: m6_box: exit 1, expected 1: ok
    gds-xor-faults: active_box: exit 1, expected 1: ok
    gds-xor-faults: same: exit 0, expected 0: ok
    gds-xor-faults: net comparison: ok
    gds-xor-faults: PASS, 4 cases

Because of this failure, ``make RECORD=1 signoff`` ended with
``metal1-signoff: FAIL`` and ``signoff: FAIL`` after every sign-off, own
check and scan simulation had passed. No record run has yet passed the whole
``make signoff`` at a commit that holds the fixed test.

CI runs the test on a small layout that it writes, with the same faults and
seven more (V4, V5, M9, an unnamed layer, a label on M7, a renamed top cell,
an equal file) and the DEF pair, and from ``16e6be8`` on also with that
layout given as ``--base``, as ``make signoff`` runs it.

The 1 GHz grade
---------------

Trial at placement
~~~~~~~~~~~~~~~~~~

Release 1.1's RTL was synthesized for 1,000 ps and placed with the grade's
constraints, scan flops, clock gates, OCV and uncertainty in and ideal
clocks (6 threads, a scratch copy of the grade's flow). The synthesized
netlist was release 1.1's byte for byte. Every endpoint met setup at SS
(+30.6 ps on the ``T_1`` loop, the chain +76.4 ps, the chain inputs
+90.8 ps, ``Y`` to ``D`` +239.3 ps), so no RTL restructuring was needed. On
release 1.1's routed layout, timed with the grade's constraints, the loop
missed by 52.9 ps with release 1.1's threshold mix, and moving the loop
cone to SLVT gave it +107.0 ps. The plan's section gives these classes. The
grade's own flow then met timing after the clock tree and its repair with
71 SLVT cells, so SLVT was not needed in quantity.

First try
~~~~~~~~~

The first try of the record run, at ``821b284``, built release 1.1 and the
grade as the record run did up to the grade's ECO stage. That stage moved
20,012 cells with 325 ps of slack from LVT to RVT and left three nets over
the slew limit at SS: the sign-off's electrical check on the grade failed
with ``slew/func/SS: 3 pins over; worst port_buffer_scan_out_1/A 0.3401 ns
(at most 0.32)``, on the net of one SRAM read flop that ends scan chain 1
(``lane1_interleaver/bank[1].memory/read_data[3]_reg``), which the swap had
made RVT. The try was stopped during release 1.1's sign-off. The ECO stage
now takes back the swap of the driver of any net that misses a slew or
capacitance limit after the swaps (``c07a59a``); with no miss it reads and
changes nothing, which is why release 1.1's netlist and DEF came out the
same. On a copy of the grade's routed database, and in the record run, it
took back that one swap and left no miss.

Stages
~~~~~~

=============  ==========  ========  ========  ========  ===========  ========  ==========
Stage          WNS, ps     TNS       Hold, ps  Overflow  Loop, ps     Cells     Cell um2
=============  ==========  ========  ========  ========  ===========  ========  ==========
placement      +30.6       0         -12.2     \-        30.6/239.3   44,587    6,629.3
clock tree     +27.8       0         +13.4     \-        27.8/228.2   49,390    7,120.8
groute         +1.8        0         +10.0     0         1.8/207.1    49,415    7,122.9
route          +33.7       0         +4.0      0         33.7/222.2   49,415    7,122.9
ECO            +33.9       0         +6.3      \-        33.9/199.1   49,415    7,122.9
sign-off       +33.9       0         +3.7      \-        33.9/199.1   49,415    7,122.9
=============  ==========  ========  ========  ========  ===========  ========  ==========

Cells leave out the 3,593 taps. Up to global routing the figures are on
estimated wires, from the flow's stage reports; route and ECO are on wires
extracted from the routed database; the sign-off row is the command's. The
tree and its repair took the placed hold miss (-12.2 ps at FF) to +13.4 ps;
global routing's wire estimate took setup to -2.1 ps and its repair back to
+1.8 ps. Detailed routing ended with no violation after five passes
(13,827, 1,756, 991, 31 and 0 violations). The
flow's FF hold on the extracted routing (+6.3 ps after the ECO) is 2.6 ps
above the sign-off's (+3.7 ps, ``tap_data[27]`` to
``tap_receiver/new_set[155]_reg/D`` in ``make paths``), the only figure of
the table where the two differ.

Before and after
----------------

=================================  ==================  ==================
Figure                             Release 1.1         1 GHz grade
=================================  ==================  ==================
``core_clk`` period                1.25 ns             1.0 ns
Setup, ``func``, SS                +62.956 ps          +33.876 ps
Setup, ``shift``, SS               +4,403.6 ps         +4,414.9 ps
Hold, FF                           +11.811 ps          +3.675 ps
Loop slack, ``T_1`` setup, hold    +198.7, +18.2 ps    +33.9, +16.0 ps
Loop slack, ``Y`` to ``D``         +267.5 ps           +199.1 ps
Clock skew, ``core_clk``, SS       97.81 ps            96.10 ps
Port register spread, bar          29.57 ps, 62.5 ps   16.83 ps, 50 ps
Clock-pin slew at TT, bar 60 ps    26.74 ps            26.11 ps
Vt mix, LVT / RVT / SLVT           7.6 / 92.3 / 0.15%  52.3 / 47.6 / 0.14%
Placed cells (taps aside)          49,297              49,415
Cell area (flow)                   7,116.0 um2         7,122.9 um2
Utilization                        57.9%               57.9%
Wire length                        216,946 um          218,554 um
Wire capacitance                   34.003 pF           34.426 pF
Power, workload at SS              39.680 mW           50.010 mW
Standard cells at full load, SS    11.821 mW           15.444 mW
Standard cells in link sleep, SS   1.352 mW            1.925 mW
Idle to full load                  11.44%              12.47%
IR drop, ``VSS``                   1.761% (11.1 mV)    2.199% (13.9 mV)
IR drop, ``VDD``                   1.164% (7.3 mV)     1.454% (9.2 mV)
Payload, slower lane               3,022.06 Mb/s       3,777.57 Mb/s
=================================  ==================  ==================

Worst paths by class (``make path-classes``, added in ``7a49905`` and run on
each final database of run 19's build after the record run; setup at SS,
hold at FF, the worse lane for each), in ps:

=================================  ==================  ==================
Class                              Release 1.1         1 GHz grade
=================================  ==================  ==================
``T_1`` loop, ``Y`` to ``Y``       +198.7, +18.2       +33.9, +23.1
``Y`` to ``D``                     +267.5, +19.8       +199.1, +21.0
``D`` to ``Y``                     +403.5, +26.3       +229.9, +16.0
Chain to chain                     +63.0, +17.9        +65.2, +14.6
Products to chain                  +66.7, +18.5        +61.7, +14.7
``Y`` fan-out to products          +71.8, +53.3        +114.1, +18.4
Core reset fan-out                 +141.1, +21.8       +135.4, +21.8
=================================  ==================  ==================

Release 1.1's chain paths sit near the 60 ps that the ECO stage's RVT swap
leaves, and so do the grade's: at 1.0 ns fewer cells have the 325 ps that
the swap asks for, so the chain stays faster. The grade's worst setup path
is the ``T_1`` loop of lane 0 (``y_loop[3]`` to ``y_loop[7]``, 21 cells
deep), as the plan expected, and its worst hold paths are the tap link's
inputs (``make paths``)::

    paths: final_func setup 1: +33.9 ps, depth 21, lane0_precoder to lane0_precoder (lane0_precoder/y_loop[3]_reg/QN to lane0_precoder/y_loop[7]_reg/D)
    paths: final_func setup 5: +39.3 ps, depth 19, lane1_precoder to lane1_precoder (lane1_precoder/y_loop[3]_reg/QN to lane1_precoder/y_loop[9]_reg/D)
    paths: final_func hold 1: +3.5 ps, depth 2, port to tap_receiver (tap_data[27] to tap_receiver/new_set[155]_reg/D)
    paths: final_func hold 2: +5.4 ps, depth 1, port to tap_receiver (tap_valid to tap_receiver/word_valid_reg/D)
    paths: final_func hold 3: +6.4 ps, depth 2, lane0_precoder to lane0_control (lane0_precoder/d_sum[14]_reg/QN to lane0_control/accept_reg/SI)
    paths: final_shift setup 1: +4414.9 ps, depth 4, port to registers (reg_addr[3] to registers/address[3]_reg/D)
    paths: final_shift hold 1: +14.9 ps, depth 0, lane1_control to lane1_control (lane1_control/gate_enable_reg/QN to lane1_control/count[11]_reg/SI)

The grade's views against release 1.1's (``make 1ghz-compare-views``, run on
run 19's build after the record run from commit ``7a49905``, which added the
signed ranges)::

    1ghz-compare-views: pollux_thp.lef unchanged
    1ghz-compare-views: pollux_thp_func.sdc changed
    1ghz-compare-views: pollux_thp_shift.sdc changed
    1ghz-compare-views: pollux_thp_func_slow_max.lib
    compare-views: 392 arcs, 916 tables, 916 moved, largest 109.12 ps
    compare-views: signed core_clk, clock to output: 66 tables, from -109.12 to +68.29 ps
    compare-views: signed core_clk, hold constraint: 220 tables, from -46.74 to +79.52 ps
    compare-views: signed core_clk, setup constraint: 222 tables, from -94.80 to +58.57 ps
    compare-views: signed core_clk tree, insertion delay: 4 tables, from -4.18 to +0.96 ps
    compare-views: signed reg_clk, clock to output: 66 tables, from -65.68 to +10.46 ps
    compare-views: signed reg_clk tree, insertion delay: 4 tables, from -27.01 to +0.00 ps
    1ghz-compare-views: pollux_thp_func_fast_min.lib
    compare-views: 392 arcs, 916 tables, 916 moved, largest 40.99 ps
    compare-views: signed core_clk, clock to output: 66 tables, from -30.41 to +27.72 ps
    compare-views: signed core_clk, hold constraint: 220 tables, from -20.18 to +30.61 ps
    compare-views: signed core_clk tree, insertion delay: 4 tables, from +0.00 to +3.88 ps

The SDC files differ in the period and in the reference registers that they
name for the port delays (each build names its own tree's). The LEF is
release 1.1's file. The grade's model comparison in ``make 1ghz-views``
found every arc on the pessimistic side, the least margin the 1.5 ps guard
in each mode and corner.

``doc/final_layout_1ghz.png`` and ``doc/layout_small_1ghz.png`` draw the
grade's routed database (the command of ``make 1ghz-picture`` at
``7a49905``, on run 19's build). The
SRAMs, pins and supply mesh are release 1.1's; the logic is placed afresh,
with the precoders again in the east and the 27 spare islands in the
grade's own places.

Stage times
-----------

Times of day of run 19's record run, from its logs; release 1.1 and metal
revision 1 at 8 threads and the grade at 6, with scratch runs on the same
machine from 11:54 to 12:45 (the grade's finish, views, sign-off command,
own checks and power figures on a copy of its ECO database, at 4 to 6
threads):

=====================================  ==============  ==============
Stage                                  Release 1.1     1 GHz grade
=====================================  ==============  ==============
Synthesis                              11:54 - 11:55   11:54 - 11:55
Floorplan, placement, clock tree       11:55 - 12:03   11:55 - 12:03
Global route                           12:03 - 12:05   12:03 - 12:05
Detailed route                         12:05 - 12:50   12:05 - 13:01
ECO, finish, GDS                       12:50 - 12:55   13:01 - 13:05
Views                                  12:55 - 13:07   13:05 - 13:24
Sign-off command                       13:07 - 13:23   13:24 - 13:41
Own checks, scan simulation            13:23 - 13:47   13:41 - 14:04
=====================================  ==============  ==============

Metal revision 1: ECO and GDS 13:07 to 13:33 (two router passes of 10 and
11 minutes), views to 13:47, its sign-off command 13:47 to 14:03 (it waited
for the lock that the record runs share), its own checks, scan simulation
and spare faults to 14:33, the GDS XOR check 2 minutes and its fault test to
14:36, when the run ended (2 hours 43 minutes in all).

Not checked
-----------

The grade was simulated at ``core_clk`` 1.0 ns with ``reg_clk`` at 10 ns
only. No MTBF is stated for its synchronizers (the kit gives no resolution
time constant). Its hold slack at FF (+3.7 ps) is under the 4 to 6 ps by
which flat timing at a top level has been seen to read hold worse than a
block alone; no flat top-level run was made. The ECO stage's new take-back
of swaps for slew is shown on the grade's one net only.
