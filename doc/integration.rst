Integration notes
=================

``pollux_thp`` is delivered as a flat hard macro for the serializer's top
level. This page lists what you need to place, supply, clock and time it. The
function and ports are in :doc:`plan` and :doc:`interface`.

Views
-----

``make views`` writes every view into ``build/pollux_thp/views`` from the
final database and ends with a check that each one is present and readable.

==================  ==============================  =========================================
View                File                            Notes
==================  ==============================  =========================================
Layout              ``pollux_thp.gds``              streamed from the final database
Abstract            ``pollux_thp.lef``              signal pins on M4 and M5, ``VDD`` and
                                                    ``VSS`` on the M8 and M9 straps
Timing              ``pollux_thp_slow.lib``,        SS and FF, each written in a session
                    ``pollux_thp_fast.lib``         with only that corner loaded
Parasitics          ``pollux_thp.spef``             extracted from the final layout
Netlist             ``pollux_thp.v``                final Verilog, scan stitched, without
                                                    fill and taps
Constraints         ``pollux_thp.sdc``              ``func`` as the block was timed, with
                                                    the port delays resolved
==================  ==============================  =========================================

The timing models hold one arrival for each output, the latest, so a hold
check at the top level that uses them is optimistic by up to 33 ps at SS
and 13 ps at FF (the spread between the earliest and latest arrival at a
scan output). The models cover ``func`` only. The written SDC names the
final tree's reference registers, so it is read with the netlist and SPEF,
not with the models. The SRAM timing is a typical view only, so every
figure that depends on the SRAM is an estimate. The constraints derate the
SRAM by 10% early and late for that reason.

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

Supplies and IR drop
--------------------

The supply pins are the M8 and M9 mesh of ``VDD`` and ``VSS``. The drop
limit is 3% of 0.63 V at SS (18.9 mV) per rail. The block's own figure
assumes feed points on M9 at a 40 um bump pitch for each rail. In a hierarchy
the drops of the levels add, so the top level must leave the block its share:
the top's drop to the block's pins plus the block's own drop must stay within
the limit. Each SRAM is counted as 1.2 mW at full rate (an estimate from the
abstract model).

Routing
-------

Signals inside the block use M1 to M7. M8 and M9 inside the outline carry the
block's supply mesh. The abstract blocks every layer over the whole outline
apart from the pins, so the top level does not route over the block.
