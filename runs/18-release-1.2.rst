Release 1.2, metal revision 1
=============================

Run 18 is the clean run that signs off release 1.2: metal revision 1 of
release 1.1, a metal-only ECO that makes ``TAP_EVENTS.DROPPED`` and
``REPLACED`` hold at 255 and moves ``REVISION.METAL`` to 0x1 (Specification,
Metal revision 1). The project was cloned at commit ``88ec977`` into a new
folder beside the lock, its ``build/`` linked to an empty folder under
``/var/cache``, and ``make RECORD=1 signoff`` ran in one piece at the
Makefile's 8 threads. It rebuilt release 1.1, made the ECO on its final
database beside release 1.1's own checks, and signed off both
configurations. ``make release-check`` then ran the release bars of both on
the same build.

==============================  ======================================================
Step                            Result
==============================  ======================================================
``make RECORD=1 signoff``       2 hours 59 minutes, peak 20.6 GB; ``SIGNOFF PASS`` for
                                ``pollux_thp`` and ``pollux_thp_metal1``, own checks,
                                scan simulation and the stepping's spare faults pass
``make release-check``          20 minutes, both configurations side by side;
                                ``SIGNOFF PASS`` for both, the record checks passed
``signoff/pending``             empty
``runs/signoff.csv``            release 1.1's rows as before, the stepping's added
==============================  ======================================================

Release 1.1 came out as in runs 14 and 16: the final netlist and the final
DEF are byte for byte run 16's.

Sign-off
--------

The command's summaries::

    make RECORD=1 signoff:
    SIGNOFF PASS pollux_thp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pollux_thp_metal1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    make release-check:
    SIGNOFF PASS pollux_thp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pollux_thp_metal1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The stepping's frozen check passed its 17 items (ports, base layers, pins,
pin order, outline, clock tree, and V0, V5 to V9, M6 to M9 and the pad
layer unchanged) with ``cells_added=0 cells_removed=0 cells_resized=0
cells_moved=0 nets_rerouted=39``, and its goals (at most 39 nets routed
again, no cell added, moved or resized) passed. Its equivalence check proved
the final netlist equal to the patched RTL's synthesis (6,359 registers),
and the bench and gate-level runs passed with the extended ``taplink`` run.

=====================  ===========================================  ==========================================
Own check              Release 1.1                                  Metal revision 1
=====================  ===========================================  ==========================================
reset-check            PASS                                         PASS, on the patched RTL
vt-mix                 PASS, SLVT 0.15% of cells                    PASS, SLVT 0.15% of cells
loop-slack             PASS, +198.7 ps setup, +18.2 ps hold         PASS, +198.7 ps setup, +18.2 ps hold
clock-tree             PASS in ``func`` and ``shift``               PASS in ``func`` and ``shift``
idle-power             PASS, 1.352 of 11.821 mW, 11.44%             PASS, 1.353 of 11.821 mW, 11.44%
lane-clock             PASS, no clock edge in 6,757 (lane 0) and    PASS, the same cycles, patched bench
                       17,637 (lane 1) sleeping cycles
spare-check            PASS, 702 cells unchanged since placement,   PASS, 13 spares in use as
                       revision 0x0                                 ``eco/metal1_spares.txt`` lists, the
                                                                    rest unchanged, revision 0x1
mutant-checks          PASS, 37 proofs and 4 testbench runs         PASS, 37 proofs and 4 testbench runs
scan-sim               PASS, 6,351 flops in 8 chains, 787 to 801    PASS, the same chains
                       long, 1.7% apart
=====================  ===========================================  ==========================================

The stepping's spare faults (``make metal1-spare-faults``) first passed the
ECO's database as it is against release 1.1's placement, then planted three
faults in copies of it, and each failed the spare check against both
references::

    spare_faults: build/pollux_thp/metal1/final.odb passes as it is
    spare_faults: 'unlisted' caught against the clean reference: spare_tap_receiver_invx1_1 changed its connections from {A spare_tap_receiver_low_1} to {A tap_receiver/_0040_}
      also: spare_tap_receiver_invx1_1 is used, but eco/metal1_spares.txt does not list it
    spare_faults: 'tied' caught against the clean reference: spare_grid_5_3_nand3x1_0/C is still tied to spare_grid_5_3_tie_low_1, though eco/metal1_spares.txt lists spare_grid_5_3_nand3x1_0
    spare_faults: 'revision' caught against the clean reference: revision bit 0 is wired to tie_low, the RTL gives 1
    spare_faults: PASS, every planted fault failed the spare check

The ECO
-------

The stage (``flow/metal1_eco.tcl``) read release 1.1's final database and
found by query::

    metal1: dropped count bits around (165.52, 109.28) um, bit 7 true on dropped_gray\[7\]
    metal1: replaced count bits around (144.61, 115.46) um, bit 7 true on replaced_gray\[7\]
    metal1: dropped enable formed by tap_receiver/_3242_ (NOR3x1_ASAP7_75t_R), accept term inverted on A (tap_receiver/_1059_)
    metal1: dropped enable formed by tap_receiver/_3229_ (OR3x1_ASAP7_75t_R), accept term inverted on A (tap_receiver/_1059_)
    metal1: replaced enable formed by tap_receiver/_3288_ (AND4x1_ASAP7_75t_R), accept term true on B (tap_receiver/_1054_)
    metal1: replaced enable formed by tap_receiver/_3269_ (OR4x1_ASAP7_75t_R), accept term inverted on B (tap_receiver/_1059_)
    metal1: took 5 gates of spare_grid_5_3, 4.14 um away
    metal1: took 5 gates of spare_registers_west, 13.58 um away
    metal1: took 1 gates of spare_grid_4_2, 14.62 um away
    metal1: took 2 gates of spare_grid_4_2, 12.93 um away
    metal1: revision bit 0 moved to registers/revision/field_bit\[0\].tie_high, 1 loads
    metal1: 13 spare gates used, 39 nets to route again

Synthesis had put no enable net or clock gate on the counters: each count
bit takes the enable inside its own next-state logic, and two gates form it
in opposite polarities. The stage gates the accept term at those gates'
pins (Specification, Metal revision 1).

=========  ========================  ==========================================  ========
Counter    Island                    Spares                                      Distance
=========  ========================  ==========================================  ========
DROPPED    ``spare_grid_5_3``        NAND3, three NAND2, NOR3 (match)            4.1 um
REPLACED   ``spare_registers_west``  NAND3, three NAND2, NOR3 (match)            13.6 um
DROPPED    ``spare_grid_4_2``        NAND2 (gate on the accept term)             14.6 um
REPLACED   ``spare_grid_4_2``        NAND2 and INVx1 (gate on the accept term)   12.9 um
=========  ========================  ==========================================  ========

The frozen check counted 39 nets routed again, the ECO plan's count, and no
cell added, removed, moved or resized. A copy of the stepping's
configuration whose frozen ``layers`` named M1 to M5 and V1 to V4 failed, as
it must, and gave the nets changed on each layer (run on run 18's stepping
after the sign-off):

=====  =====  =====  =====  =====  =====  =====  =====  =====
M1     V1     M2     V2     M3     V3     M4     V4     M5
=====  =====  =====  =====  =====  =====  =====  =====  =====
39     39     39     39     39     32     32     4      4
=====  =====  =====  =====  =====  =====  =====  =====  =====

Its routing session took two passes of the router, with 72 markers after the first and none after the second. The clock rules' M1 and M2 spacing
was at the default in the session and back afterwards, and 122 untouched
nets, most of them clock nets, got their own wires back, with no other net
routed again::

    metal1: 110 clock rule spacings on M1 and M2 relaxed for routing
    metal1: wires of 48737 other nets kept
    [INFO DRT-0199]   Number of violations = 72.
    [INFO DRT-0199]   Number of violations = 0.
    metal1: 0 violations after detailed routing
    metal1: 110 clock rule spacings put back
    metal1: 122 nets given back their own wires, 0 other nets routed again
    metal1: 355659 cells, none added, removed, moved or resized

Stage times, at 8 threads beside release 1.1's checks: release 1.1's flow from 05:27 to 06:34 (detailed routing 47 minutes) and its views to 06:52; then the ECO stage 29 minutes 22 seconds (pin access 3, two router passes 23), the stepping's GDS under a minute, the patched RTL's synthesis 2 minutes, its views 15 minutes, its sign-off command 21 minutes 30 seconds, from 07:38 to 08:00, and its own checks and spare faults from 08:00 to 08:26.

Before and after
----------------

=================================  ================  ================
Figure                             Release 1.1       Metal revision 1
=================================  ================  ================
Setup, ``func``, SS                +62.956 ps        +62.952 ps
Setup, ``shift``, SS               +4,403.6 ps       +4,403.9 ps
Hold, FF                           +11.811 ps        +11.812 ps
Loop slack, setup and hold         +198.7, +18.2 ps  +198.7, +18.2 ps
Clock skew, ``core_clk``, SS       97.81 ps          97.84 ps
Port register skew                 29.57 ps          29.57 ps
Power, workload at SS              39.6796 mW        39.6799 mW
Idle to full load                  11.44%            11.44%
IR drop, worst rail (``VSS``)      1.761% (11.1 mV)  1.761% (11.1 mV)
Wire length                        216,946 um        217,250 um
Wire capacitance                   34.003 pF         34.061 pF
Cell area, placed cells            7,011.3 um2,      the same
                                   49,297
Synthesized cells                  47,496            47,910 (patched RTL)
=================================  ================  ================

The worst paths of each mode and check start and end where release 1.1's
do (``make paths``, run 14's record), and moved by 0.2 ps at most: the
fourth setup path of ``func`` from +73.8 to +73.6 ps, the first setup path
of ``shift`` from +4,403.8 to +4,404.0 ps, and its second and third hold
paths, on the register port's write data, from +17.9 and +20.3 to +17.7 and
+20.2 ps. The worst paths through the 13 spares (``make paths
PATHS_THROUGH=eco/metal1_spares.txt`` on the stepping, ``func``)::

    paths: final_func setup 1: +63.0 ps, depth 18, lane0_precoder to lane0_precoder (lane0_precoder/chain[0][190]_reg/QN to lane0_precoder/chain[0][186]_reg/D)
    paths: final_func hold 1: +11.8 ps, depth 2, lane0_precoder to tap_receiver (lane0_precoder/staged[15]_reg/QN to tap_receiver/pending_taps0[145]_reg/SI)
    paths: final_func through spare_grid_5_3_nand2x1_0 setup: +506.5 ps (tap_receiver/dropped_gray[1]_reg/QN to tap_receiver/dropped_gray[7]_reg/D)
    paths: final_func through spare_registers_west_nand3x1_0 setup: +512.3 ps (tap_receiver/replaced_gray[4]_reg/QN to tap_receiver/replaced_gray[6]_reg/D)
    paths: final_func through spare_grid_4_2_nand2x1_2 hold: +136.4 ps (tap_receiver/discard_reg/QN to tap_receiver/dropped_gray[1]_reg/D)
    paths: final_func through spare_grid_4_2_invx1_1 hold: +147.3 ps (tap_receiver/discard_reg/QN to tap_receiver/replaced_gray[1]_reg/D)

Every path through a spare has at least +506.5 ps of setup and +136.4 ps of
hold slack in ``func``.

The stepping's views against release 1.1's (``make metal1-compare-views``,
SS max and FF min of ``func``)::

    metal1-compare-views: pollux_thp.lef unchanged
    metal1-compare-views: pollux_thp_func.sdc unchanged
    metal1-compare-views: pollux_thp_shift.sdc unchanged
    compare-views: 392 arcs, 916 tables, 603 moved, largest 1.24 ps
    compare-views: core_clk: 325 tables moved, largest 0.01 ps
    compare-views: reg_clk: 274 tables moved, largest 1.24 ps
    compare-views: reg_clk tree: 4 tables moved, largest 0.05 ps
    compare-views: 392 arcs, 916 tables, 581 moved, largest 0.50 ps
    compare-views: core_clk: 304 tables moved, largest 0.01 ps
    compare-views: reg_clk: 272 tables moved, largest 0.50 ps

Only the ``reg_clk`` arcs move by more than 0.01 ps. The match of
``REPLACED`` lies in the register block's west island, among the register
port's registers, and its wires are the likely cause; the arcs were not
traced to single nets. The
netlist differs by the 13 spare connections and revision bit 0, the SPEF by
the rerouted nets and their neighbours, and the GDS on M1 to M5 and V1 to V4.

``doc/metal1_nets.png`` draws the touched nets and the spares used
(``make metal1-picture``).

How the stage got there
-----------------------

Three trial ECOs on run 16's database, each at 8 threads, decided the
routing session:

* With the clock nets' non-default rules taken off for the session, as the
  release flow's repair branch does, the router routed clean in two passes,
  but it writes back every net that it reads, so the 138 clock nets' wires
  came back without their rules' marks. The frozen check counted 177 nets
  routed again.
* With the rules kept on their nets and only their M1 and M2 spacing relaxed
  for the session, the router again routed clean in two passes (72 markers
  after the first), and the clock wires kept their rules, but the router
  dropped the taper marks of their pin segments: the comparison of the two
  DEFs found 178 nets changed.
* Keeping a copy of every untouched net's wires before routing, and giving
  each net whose shapes came back equal its own wires again, left 39 nets
  changed, the plan's count. This is the stage as run.

The first configuration named M1 to M5 and V1 to V4 in ``layers``, the
layers that the spare plan gives to a typical fix. The frozen check holds
the layers that it names unchanged, so it failed on every touched net. The
configuration now names the other layers. One trial stopped after writing
its database, with ``invalid command name "_verilog"``, because the script
was edited while that run read it; the trials after it ran from a copy.

Run 18's commit left two faults, fixed after it:

* ``OWN_DIR`` is exported by the Makefile, so the stepping's own checks took
  release 1.1's folder for their logs (``66e54b0``). In run 18 the stepping's own checks started 18 minutes after release 1.1's had ended, so they only wrote over release 1.1's logs in that folder. The make output holds the lines of both, and the tables below are taken from it.
* The DEF that the stepping writes marks the via-only pin paths of 17
  untouched clock nets differently from release 1.1's DEF, though those
  nets' wire codes in the two databases are equal and the frozen check
  counts them unchanged. The comparison of the two DEFs
  (``scripts/metal1_nets.py``) therefore lists 56 nets, and the picture
  draws the ECO's own list of 39 (``4ada3df``).

Not checked
-----------

The new wires are held to the clock rules' double spacing from M3 up, not on
M1 and M2, where the rules were relaxed for routing. No proof covers the
saturation logic in scan mode. The sign-off command drew no mutant in the
saturation logic; 22 mutants of it made by hand in a scratch copy (each of
the eight bits of the stop value, each full flag stuck at 0 and 1, and each
compare inverted) each failed the extended ``taplink`` run, and they are
not committed. The stepping's patched bench was seen to fail on release
1.1's RTL (``DROPPED reads 58 ... expected 255``, ``read of 001c returned
00000000, expected 00000001``).
