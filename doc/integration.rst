Integration notes
=================

``pollux_thp`` is delivered as a flat hard macro for the serializer's top
level. This page lists what you need to place, supply, clock and time it. The
function and ports are in :doc:`plan` and :doc:`interface`.

Views
-----

``make views`` writes every view into ``build/pollux_thp/views`` from the
final database. It then checks that each view reads, compares each timing
model with the block's own timing (see `Timing models`_) and holds the
abstract to the table in `Supply mesh`_.

Each view is written by the make target in the table. ``make views`` makes
the targets it depends on first and copies the layout and netlist in.

===========  ===================================  =======================  ==========================================
View         File                                 Written by               Rests on
===========  ===================================  =======================  ==========================================
Layout       ``pollux_thp.gds``                   ``make gds``             the final database, streamed with the
                                                                           kit's cell layouts by ``flow/stream.py``
Abstract     ``pollux_thp.lef``                   ``make views``           the final database; signal pins on M4
                                                  (``flow/views.tcl``)     and M5, ``VDD`` and ``VSS`` straps on M8
                                                                           and M9, held to `Supply mesh`_ by
                                                                           ``scripts/check_abstract.py``
Timing       ``pollux_thp_MODE_CORNER_SIDE.lib``  ``make views``,          the final netlist and SPEF with one
                                                  one session for each     corner's cells loaded, the SRAM's
                                                  mode and corner          typical-only model with its 10% derate;
                                                                           ``func`` and ``shift``, ``slow`` (SS)
                                                                           and ``fast`` (FF), a ``max`` and a
                                                                           ``min`` view, compared as in
                                                                           `Timing models`_
Parasitics   ``pollux_thp.spef``                  ``make views``           the final layout, extracted with the
                                                                           platform's extraction rules
Netlist      ``pollux_thp.v``                     ``make final``           the final database, scan stitched,
                                                                           without fill and taps
Constraints  ``pollux_thp_func.sdc``,             ``make views``           the committed constraints of each mode,
             ``pollux_thp_shift.sdc``                                      read on the final tree, with the port
                                                                           delays resolved
===========  ===================================  =======================  ==========================================

The figures on this page come from these runs and targets:

======================  ===========================  ======================================================
Figure                  Made by                      Rests on
======================  ===========================  ======================================================
Timing budgets          the committed constraints    the specification's interface timing
Model margins           ``make views``               the final netlist and SPEF in the same timer
                                                     (OpenSTA) as the models
Power at full load, SS  ``make signoff``             the workload run's activity on the final netlist
                        (power check)                and SPEF; 1.2 mW for each SRAM (estimate)
Other power figures     ``make power-figures``       the idle-power check's activity and SPEF; the
                                                     SRAM model's leakage in sleep (estimate)
IR drop                 ``make signoff`` (ir check)  the feed points of ``signoff/pollux_thp.sources.toml``
                                                     (``make sources``)
Supply mesh             ``make views``               the final database's straps
======================  ===========================  ======================================================

The written SDC names the final tree's reference registers, so it is read
with the netlist and SPEF, not with the models. The SRAM timing is a typical
view only, so every figure that depends on the SRAM is an estimate. The
constraints derate the SRAM by 10% early and late for that reason.

Pins and edges
--------------

==========================================  ========================================
Edge                                        Pins
==========================================  ========================================
West                                        ``in0_*``, ``in1_*``, ``tap_*``
North                                       ``reg_*``, ``reg_clk``, ``reg_rst_n``
East, upper half                            ``out0_sym``, ``out0_en``
East, lower half                            ``out1_sym``, ``out1_en``
South                                       ``core_clk``, ``core_rst_n``, ``scan_*``
==========================================  ========================================

Every input goes into a register beside its pin and every output comes from
one, so the budgets below hold from pin to register.

Timing budgets
--------------

Port delays count from the mean arrival of the port registers' clock, which
the constraints set with ``at_mean_arrival``. You must keep the outside delay
of each interface within these budgets.

======================  ===========  ==================  ==================
Interface               Clock        Outside, max        Outside, min
======================  ===========  ==================  ==================
Ingress streams         core_clk     500 ps              0 ps
Tap link                core_clk     625 ps              0 ps
Symbol outputs          core_clk     560 ps              0 ps
Register port           reg_clk      5 ns                0 ps
Scan data               core_clk     30% of the period   0 ps
======================  ===========  ==================  ==================

The symbol outputs are timed with a 10 fF load and the other outputs with
5 fF. Inputs are driven by ``BUFx4_ASAP7_75t_R``.

Clocks and resets
-----------------

``core_clk`` (800 MHz in functional use) enters on the south edge and
``reg_clk`` (100 MHz) on the north edge. They are asynchronous. In scan shift
both run at 100 MHz and ``scan_en`` is 1. Both resets are asynchronous to
their clocks and synchronized inside. Each must be held for its minimum length
with its clock running (:doc:`interface`).

Timing models
-------------

Each mode and corner has a max view, with the latest output changes, and a
min view, with the earliest. Read both, so that setup at the top level uses
the first and hold the second:

.. code-block:: tcl

   read_liberty -corner slow -max pollux_thp_func_slow_max.lib
   read_liberty -corner slow -min pollux_thp_func_slow_min.lib
   read_liberty -corner fast -max pollux_thp_func_fast_max.lib
   read_liberty -corner fast -min pollux_thp_func_fast_min.lib

Every arc counts from the edge of its clock at the block's clock pin. The
arcs include the block's derates (5% on cells and wires, 10% on the SRAM)
and no clock uncertainty. You must apply at least the block's uncertainty of
the written SDC at the block's clock pins. A top-level derate on the
instance counts the block's variation a second time, which is pessimistic.
Both views carry the same setup and hold checks.

===============  ======================================  =========================================
Arc              Table axes                              Pins
===============  ======================================  =========================================
Clock to output  clock transition, output load           every output, from the rising edge
Setup, hold      clock transition, data transition       every input that has a port delay in the
                                                         mode
Insertion delay  none                                    ``core_clk`` and ``reg_clk``, earliest and
                                                         latest register clock
===============  ======================================  =========================================

The tables run from 5 to 80 ps of transition and from 1 to 40 fF of load.
Each input carries a ``max_transition`` of 80 ps and each output a
``max_capacitance`` of 40 fF, so the top level's electrical checks flag a
pin outside the tables. The points are timed on the final netlist and SPEF
with only that corner's cells loaded. The midpoints between them are timed
too, and every point is moved to the pessimistic side by 1.5 times the
largest excess of a neighbouring midpoint over the straight line, so that
interpolation between the points stays on the safe side. Every point also
moves by a guard of 1.5 ps, because the delay calculation at an output steps
by up to 2.1 ps between loads 1 fF apart, which no midpoint shows.

``core_rst_n`` and ``reg_rst_n`` have a setup check and no hold check. The
setup check is the block's own bound on the path from the pin to its reset
synchronizer, one period of the clock without clock latency. ``scan_en``
has no arcs, because each mode holds it constant. Use the insertion delay,
taken at 5 ps of clock transition, to balance the top-level clock tree.

``make views`` holds each pair of views to the block's own timing. It times
the block on the final netlist and SPEF with the mode's constraints, derates
and uncertainty included, and then a wrapper that holds the model in place of
the block, under the same port conditions. For every port and edge, the
margin is the block's slack less the model's, so a negative margin is an
optimistic arc. ``make views`` stops on a negative margin or on a check that
the model lacks. The ports are timed from and to their clock edge at the pin
under three conditions, each with one transition at every input and a factor
on the loads of the constraints (5 fF, 10 fF on the symbol outputs):

=========  ==========  ===========
Condition  Transition  Load factor
=========  ==========  ===========
interface  10 ps       1
middle     27 ps       2.6
upper      65 ps       3.7
=========  ==========  ===========

The least margins on the final database of run 14, the release run of
release 1.1, were these (ps):

=====  ======  =====  =====  =============  ===============
Mode   Corner  Setup  Hold   Latest change  Earliest change
=====  ======  =====  =====  =============  ===============
func   slow    +1.52  +1.53  +1.50          +1.51
func   fast    +1.52  +1.52  +1.48          +1.50
shift  slow    +1.52  +1.53  +1.50          +1.51
shift  fast    +1.52  +1.52  +1.48          +1.50
=====  ======  =====  =====  =============  ===============

The least margins are the 1.5 ps guard. The largest are the setup checks of
``reg_rst_n`` (302 ps) and ``core_rst_n`` (42 ps), because the block's bound
on them counts no clock uncertainty and the wrapper applies it. Apart from
those, no margin exceeds 3.4 ps.

Scan shift
----------

In scan shift both clocks run at 100 MHz and ``scan_en`` is 1. Time shift at
the top level with the shift models, read as above, or flat with
``pollux_thp_shift.sdc`` on the netlist and SPEF. The scan data budget is in
`Timing budgets`_.

OpenSTA passes no clock edge through an ICG whose SE pin is held at 1, so a
flat run with the shift constraints leaves every register behind a clock
gate untimed. The shift models are made with the case analysis of
``scan_en`` moved to its loads apart from the clock gates' SE pins, which
passes the clock as SE at 1 does. Do the same in a flat run of your own.

No view times a change of ``scan_en`` itself, because both modes hold it
constant. The block was signed off in ``func`` and ``shift`` only, with no
capture mode.

Supplies and IR drop
--------------------

The supply pins are the M8 and M9 mesh of ``VDD`` and ``VSS``. The drop
limit is 3% of 0.63 V at SS (18.9 mV) per rail. The block's own figure
assumes feed points on M9 at a 40 um bump pitch for each rail. In a hierarchy
the drops of the levels add, so the top level must leave the block its share:
the top's drop to the block's pins plus the block's own drop must stay within
the limit. Each SRAM is counted as 1.2 mW at full rate (an estimate from the
abstract model).

Supply mesh
-----------

The supply pins are the block's own ``VDD`` and ``VSS`` straps on M8 and M9.
The abstract has no other shape and no blockage on these layers, so your
mesh can run over the block on the straps. A top-level strap over the
outline must lie on a block strap of the same net, with the same width and
centre line. The centre lines count from the lower-left corner of the
outline and repeat at the pitch of each net across the block.

=====  ==========  ====  ==========  ==========  ==================
Layer  Direction   Net   Width       Pitch       First centre line
=====  ==========  ====  ==========  ==========  ==================
M8     horizontal  VSS   1.6 um      5.4 um      y = 4.16 um
M8     horizontal  VDD   1.6 um      5.4 um      y = 6.86 um
M9     vertical    VSS   1.6 um      5.4 um      x = 4.16 um
M9     vertical    VDD   1.6 um      5.4 um      x = 6.86 um
=====  ==========  ====  ==========  ==========  ==================

``make views`` holds the abstract to this table and stops on a difference.

Routing
-------

Signals inside the block use M1 to M7, which the abstract blocks over the
whole outline apart from the pins. On M8 and M9 the gaps of 1.1 um between
the straps are open. The block was timed without wires above it, so a
top-level signal routed there couples onto the block's M7 wires outside the
block's timing. Keep top-level signals off M8 and M9 over the block unless
you time that coupling.

Metal fixes
-----------

The block carries 27 spare-cell islands and a metal revision field
(:doc:`plan`, Spare cells, and :doc:`interface`, Registers). A fix made in
metal changes the signal wires on M2 to M5 and the vias V1 to V4, with the
router's M1 access patches at the spare pins. The cells, the abstract's pins
and the M8/M9 mesh stay as released, so the LEF and your supply mesh over the
block do not change. The netlist, SPEF, GDS and timing models do change, and
``make views`` writes them again from the fixed database. ``REVISION`` then
reads the stepping's value.

Power
-----

The figures below are from run 14's final layout, the release 1.1 candidate
with its spare islands (``make power-figures`` on its build). They are taken
with extracted wires, on the activity that the testbench gives the final
netlist: the workload run's steady window for full load and the sleep run's
window with both lanes in link sleep. The SS figures at full load are the
sign-off's power check; the rest come from ``make power-figures``, which
reads the idle-power check's activity and SPEF. The SRAM model is abstract
and typical only, so every SRAM figure is an estimate. At full load each
SRAM also carries the specification's 1.2 mW allowance, and in sleep, with
its clock stopped, only the model's leakage.

==========================  ===========  ===========  ===========  ===========
Power, mW                   Full, SS     Full, TT     Sleep, SS    Sleep, TT
==========================  ===========  ===========  ===========  ===========
Registers                   4.51         5.70         0.54         0.66
Logic                       2.72         3.37         0.10         0.01
Clock tree                  4.59         5.62         0.71         0.78
SRAMs (estimate)            27.86        27.86        1.03         1.03
Total                       39.68        42.55        2.38         2.48
Leakage, in the rows above  1.19         1.05         1.24         1.05
==========================  ===========  ===========  ===========  ===========

Almost all of the leakage is the SRAM model's 1.03 mW. The supply is 0.63 V
at SS and 0.7 V at TT, so the average current of each rail (``VDD`` in,
``VSS`` out) is 63.0 mA at full load and 3.8 mA in sleep at SS, and 60.8 mA
and 3.5 mA at TT. Release 1.0 (run 13) drew 0.14 mW less at full load at SS.

The block's own static drop at full load and SS, by the sign-off's IR check
in runs 13 and 14 (the same to 0.1 mV), leaves the rest of the 3% (18.9 mV)
to the top level:

=====  ===================  ===================
Rail   Block's own drop     Left to the top
=====  ===================  ===================
VDD    1.16% (7.3 mV)       1.84% (11.6 mV)
VSS    1.76% (11.1 mV)      1.24% (7.8 mV)
=====  ===================  ===================

The block's figure assumes ideal feed points on its M9 straps, 15 for
``VDD`` and 12 for ``VSS``, at a 40 um pitch for each rail, the two rails'
points interleaved (``signoff/pollux_thp.sources.toml``, written by
``make sources``). Bumps or a top-level mesh that reach the block's M9 more
sparsely than this will raise the block's own drop, and the top level's
budget must then shrink by the same amount.

Metal revision 1
----------------

Metal revision 1 (release 1.2) is release 1.1 with one fix made in metal:
``TAP_EVENTS.DROPPED`` and ``REPLACED`` hold at 255 and ``REVISION.METAL``
reads 0x1 (:doc:`interface`, :doc:`plan`). Its views are written by
``make metal1-views`` into ``build/pollux_thp/metal1/views``, with the same
names as release 1.1's, and ``make metal1-compare-views`` compares them with
release 1.1's.

The base layers are those of release 1.1: the sign-off's frozen check finds
no cell added, removed, moved or resized, fill included, and the ports, pin
shapes, pin order, outline and clock tree unchanged. It also finds V0, V5 to
V9, M6 to M9 and the pad layer unchanged. The new masks are therefore M1 to
M5 and V1 to V4, on which the ECO routed 39 nets again. The same check with
those layers named finds the 39 nets' changes on each of them, down to four
nets on V4 and M5.

The same holds for the GDS that goes to the mask shop. ``make
metal1-gds-xor`` XORs release 1.1's and the stepping's GDS layer by layer
and fails if any layer outside M1 to M5 and V1 to V4 differs. In run 19 the
two files differed on M1, V1, M2, V2, M3, V3, M4, V4 and M5 only, and were
the same on every other of their 45 layers, labels included
(``runs/19-release-1.3.rst``). The 17 clock nets whose via-only pin paths
the stepping's DEF marks differently have the same shapes in both.

===========  =========================================================
View         Against release 1.1
===========  =========================================================
Layout       new M1 to M5 and V1 to V4, every other layer the same
Abstract     the same file
Netlist      13 spare gates connected by 13 new nets, revision bit 0 on
             its tie-high cell
Parasitics   the 39 rerouted nets and the nets that couple to them
Timing       arcs of ``reg_clk`` moved by up to 1.24 ps at SS (0.50 ps
             at FF), arcs of ``core_clk`` by 0.01 ps at most
Constraints  the same files
===========  =========================================================

Only the arcs of ``reg_clk`` move by more than 0.01 ps. The match of
``REPLACED`` sits in the register block's west island, beside the register
port's input and output registers, and is the likely cause. You must take the new GDS, netlist, SPEF and Liberty, and rerun
the top-level timing, DRC and LVS on them. The floorplan, the abstract, the
supply connections and the constraints need no change. Software that reads
``TAP_EVENTS`` can tell the two revisions apart by ``REVISION.METAL``.

1 GHz speed grade
-----------------

Release 1.3 is the 1 GHz speed grade of release 1.1, signed off as
``pollux_thp_1ghz`` with ``core_clk`` at 1.0 ns (:doc:`interface`, Speed
grades). Its function, ports, pin placement and order, outline, SRAM places
and M8/M9 mesh are release 1.1's, so it drops into the 800 MHz grade's place
on the floorplan and the supply mesh. Its cells are placed and routed afresh
at the new period, so its GDS differs from release 1.1's on the base layers,
V0 to V6 and M1 to M7. The pin shapes on M4 and M5, the mesh on V7 to M9,
the fin and well grid and the boundary are the same (``scripts/gds_xor.py``
on the two files of run 19).
``make 1ghz-views`` writes its views into ``build/pollux_thp/1ghz/views``
with the same names as release 1.1's, and ``make 1ghz-compare-views``
compares them with release 1.1's.

===========  ==================================================================
View         Against release 1.1
===========  ==================================================================
Layout       the base layers, V0 to V6 and M1 to M7 placed and routed afresh;
             the outline, pins and V7 to M9 mesh are the same
Abstract     the same file
Netlist      the same synthesized logic, its own scan chains, clock tree,
             repair buffers and threshold mix (49,415 cells, 47.6% RVT
             against 92.3%)
Parasitics   its own wires
Timing       the same 392 arcs and checks; every table moved (below)
Constraints  ``pollux_thp_func.sdc`` with ``core_clk`` at 1.0 ns and the
             same port delays; both files name the grade's own reference
             registers of the port delays
===========  ==================================================================

The timing models have the same arcs, table axes and checks as release
1.1's, so a top level that reads release 1.1's models reads the grade's in
their place. Every table moved, because the cells were placed, repaired and
swapped afresh at the new period. ``make 1ghz-compare-views`` gives the
range of the moves, the grade's value less release 1.1's, in ps (``func``;
``shift`` is the same):

=====================================  ==================  ==================
Tables                                 SS, max view        FF, min view
=====================================  ==================  ==================
``core_clk`` to output                 -109.1 to +68.3     -30.4 to +27.7
``core_clk`` setup checks              -94.8 to +58.6      -37.3 to +24.6
``core_clk`` hold checks               -46.7 to +79.5      -20.2 to +30.6
``reg_clk`` to output                  -65.7 to +10.5      -27.4 to 0.0
``reg_clk`` setup checks               -34.5 to +63.2      -12.7 to +32.1
``reg_clk`` hold checks                -61.1 to +25.7      -30.9 to +8.4
Insertion delay, ``core_clk``          -4.2 to +1.0        0.0 to +3.9
Insertion delay, ``reg_clk``           -27.0 to 0.0        -14.4 to 0.0
=====================================  ==================  ==================

Each arc still meets the grade's port budgets (`Timing budgets`_, the same
absolute figures in both grades) at its own period: the sign-off times them
at 1.0 ns. A top level balanced to release 1.1's insertion delay of
``reg_clk`` sees the grade's register port up to 27 ps earlier at SS. The
model comparison of ``make 1ghz-views`` found every arc on the pessimistic
side, with the least margin the 1.5 ps guard in each mode and corner, as for
release 1.1.

To move a design from the 800 MHz grade to the 1 GHz grade, take the
grade's GDS, netlist, SPEF and Liberty, run the top level's timing at the
new period, and rerun DRC and LVS. The floorplan, the abstract and the
supply mesh over the block need no change; the supply shares below do.

Power of the grade
~~~~~~~~~~~~~~~~~~

The figures are from the grade's final layout in run 19, taken as in
`Power`_ above: the SS figures at full load are the sign-off's power check,
the rest come from ``make 1ghz-power-figures``. At full load each SRAM
carries the grade's 1.5 mW allowance as an estimate on top of its model.

==========================  ===========  ===========  ===========  ===========
Power, mW                   Full, SS     Full, TT     Sleep, SS    Sleep, TT
==========================  ===========  ===========  ===========  ===========
Registers                   5.98         7.28         0.75         0.82
Logic                       3.85         4.47         0.34         0.03
Clock tree                  5.62         6.90         0.84         0.95
SRAMs (estimate)            34.56        34.56        1.03         1.03
Total                       50.01        53.20        2.96         2.84
Leakage, in the rows above  1.44         1.07         1.55         1.08
==========================  ===========  ===========  ===========  ===========

At full load the standard cells draw 15.44 mW at SS against release 1.1's
11.82 mW, and the SRAM allowance rises from 9.6 to 12 mW. In link sleep the
cells draw 1.93 mW against 1.35 mW, because the grade keeps about half of its
logic on LVT (the RVT swap needs 325 ps of slack) and LVT leaks more at SS.
The idle ratio of the standard cells is 12.47% at SS (the own check at
1.0 ns), against 11.44% for release 1.1. The average current of each rail
is 79.4 mA at full load and 4.7 mA in sleep at SS, and 76.0 mA and 4.1 mA
at TT.

IR drop of the grade
~~~~~~~~~~~~~~~~~~~~

The grade draws more current than release 1.1 through the same mesh and
feed points, so its own drop is larger and the top level has less of the
3% (18.9 mV) left. A top level that held to release 1.1's shares must
tighten them for this grade:

=====  ===================  ===================  ======================
Rail   Grade's own drop     Left to the top      Release 1.1 left
=====  ===================  ===================  ======================
VDD    1.45% (9.2 mV)       1.55% (9.7 mV)       1.84% (11.6 mV)
VSS    2.20% (13.9 mV)      0.80% (5.0 mV)       1.24% (7.8 mV)
=====  ===================  ===================  ======================

The figures are the sign-off's static IR check at full load and SS in run
19, with the same feed points as release 1.1's (15 for ``VDD`` and 12 for
``VSS`` on M9, ``signoff/pollux_thp.sources.toml``). The worst points lie at
lane 1's SRAMs, as for release 1.1. The grade is therefore a drop-in for the
pins, the outline and the mesh, but not for the supply budget: the top level
must hold its own drop to the block's M9 straps to 0.80% (5.0 mV) on
``VSS`` and 1.55% (9.7 mV) on ``VDD``, or feed the block more densely.

Timing margins of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's hold slack at FF is +3.7 ps, against +11.8 ps for release 1.1,
and its setup slack at SS +33.9 ps, against +63.0 ps (sign-off, run 19).
Flat timing of a block inside a top level has been seen to read hold 4 to 6
ps worse than the block alone, so a top level that times the grade flat can
see hold misses of a few ps inside it that the block's own sign-off does
not. Time the grade with its models, or leave such misses to the top level's
hold repair on the paths into and out of the block.
