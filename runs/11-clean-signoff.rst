Clean sign-off of the frozen design
===================================

Run 11 is the first ``make signoff`` from a clean checkout in one piece. The
project was cloned at commit ``ed34bea`` into a new folder, its ``build/``
linked to an empty folder under ``/var/cache``, and ``make RECORD=1 signoff``
ran at the Makefile's 8 threads with nothing copied in from an earlier build.
It took 2 hours 46 minutes (peak 19.3 GB) and ended with ``SIGNOFF PASS``,
``own-checks: PASS`` and ``scan-sim: PASS``, with ``signoff/pending`` empty.
The commit fixes the die at the outline of RTL freeze, and the floorplan
printed::

    outline: die 186.192 x 125.280 um (23326.1 um2), core 181.872 x 120.960 um, starting utilization 53.94%

The floorplan's stop was seen to work on a netlist with 2,000 added flops::

    Error: floorplan.tcl, 58 floorplan: the netlist does not fit the frozen outline: 12507.3 um2 of cells and macros is 56.85% of the 181.872 x 120.960 um core, over the plan's 54% starting utilization

Stage times
-----------

Each stage ends when its log was last written.

===============================  ==========
Stage                            Wall time
===============================  ==========
Synthesis                        3 min
Floorplan                        2 min
Placement                        7 min
Clock tree                       4 min
Global route                     3 min
Detailed route (5 passes)        81 min
ECO (extraction and swaps)       6 min
Fill, final database, GDS        3 min
Views                            4 min
Sign-off command                 26 min
Own checks                       26 min
Scan simulation                  2 min
===============================  ==========

Repeat of run 09
----------------

Run 09 built the same RTL and the same pre-route flow (the floorplan now
draws the outline that run 09 derived) at the same thread count. Every
figure repeated to the last digit, so the build repeats.

==========================  =============  ===============================
Figure                      Run 09/10      Run 11
==========================  =============  ===============================
Placement setup, hold       +214.8, -11.5  +214.8, -11.5
Clock tree setup, hold      +195.3, +13.9  +195.3, +13.9
Global route setup, hold    +144.1, +10.6  +144.1, +10.6
Router violations           0              0 (13,389 after the first pass)
Routed setup, hold          +186.6, +7.0   +186.6, +7.0
Threshold swaps             42,138         42,138
Setup at SS, after the ECO  +71.8          +71.8
Hold at FF, after the ECO   +9.8           +9.8
Placed cells                48,632         48,632
==========================  =============  ===============================

Sign-off
--------

The command's summary::

    SIGNOFF PASS pollux_thp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It passed lock, size, structure, design, placement, electrical, parasitics,
slack, corners, grid, crossings, equiv, macros, lvs, constrained, clocks,
exceptions, sdc, coverage, bench, routing, power, gatesim, ir, drc, mutants,
rtl and goals (the outline goal: 23,326.1 um2 against at most 23,330). The
recorded figures equal run 10's, so ``runs/signoff.csv`` did not change.

=====================  ====================================================
Own check              Result
=====================  ====================================================
reset-check            PASS
vt-mix                 PASS, SLVT 0.16% of cells
loop-slack             PASS, +189.7 ps setup, +14.9 ps hold
clock-tree             PASS in both modes, 57.51% utilization
idle-power             PASS, 1.338 of 11.680 mW, 11.46%
scan-sim               PASS, 8 chains of 791 to 797 flops
=====================  ====================================================

Worst paths
-----------

``make paths`` (``flow/paths.tcl``) timed run 11's routed database before
the ECO stage and its final database on extracted wires, at SS for setup and
FF for hold, one path to an endpoint. In ``shift`` OpenSTA passes no clock
through a lane gate whose test enable is held at 1, so these lists leave out
the lane registers in that mode. The sign-off times them and gives +4,408.9
ps of setup and +9.8 ps of hold in ``shift``.

Setup at SS, ``func``, final database:

===  ========  =====  ==================================================================
#    Slack     Depth  Start to end
===  ========  =====  ==================================================================
1    +71.8     18     ``lane1_precoder/product_sum[1][17]`` to ``chain[0][169]``
2    +73.3     12     ``lane1_precoder/y_fanout[4]`` to ``product_sum[1][30]``
3    +74.4     18     ``lane0_precoder/product_sum[1][17]`` to ``chain[0][169]``
4    +74.7     12     ``lane1_precoder/y_fanout[4]`` to ``product_sum[1][31]``
5    +78.1     13     ``lane1_precoder/y_fanout[4]`` to ``product_sum[1][48]``
===  ========  =====  ==================================================================

Setup at SS, ``shift``, final database: the five register-port inputs
``reg_wdata[28]``, ``reg_wdata[2]``, ``reg_write``, ``reg_wdata[16]`` and
``reg_req`` into the register block, +4,408.9 to +4,438.9 ps, depth 4.

Hold at FF, final database:

=====  ===  ======  =====  ==================================================================
Mode   #    Slack   Depth  Start to end
=====  ===  ======  =====  ==================================================================
func   1    +9.8    0      ``lane1_precoder/y_fanout[8]`` to ``loop_plus[1][7]/SI``
func   2    +12.4   3      ``lane0_precoder/staged[49]`` to ``tap_receiver/held[2]/SI``
func   3    +13.7   3      ``lane0_precoder/swap_step[19]`` to ``tap_receiver/pending_taps0[0]/SI``
shift  1    +16.5   3      ``reg_wdata[3]`` to ``registers/write_data[3]``
shift  2    +17.9   3      ``reg_wdata[7]`` to ``registers/write_data[7]``
shift  3    +19.9   3      ``reg_wdata[6]`` to ``registers/write_data[6]``
=====  ===  ======  =====  ==================================================================

Before the ECO the worst setup class was the precoder's one-tap loop
(``lane1_precoder/y_loop[1]`` to ``y_fanout[9]`` and ``y_loop[9]``, depth
19, +186.6 ps), and the worst hold paths were a scan path from
``lane0_precoder/staged[49]`` into ``tap_receiver/held[2]/SI`` (+7.0 ps) and
the tap-link inputs ``tap_valid`` and ``tap_data[4]`` (+7.3, +7.4 ps).

The +71.8 ps of setup belongs to the class of the precoder's tap products:
from a product sum register through the adder to the chain registers, and
from the fan-out of ``y`` through the multipliers to the product sums. Those
paths kept at least 325 ps at SS as routed, so their cells moved to RVT, and
the swap took 254 ps of the 325 ps with it. The one-tap loop and its cells
fall under the swap's margin, so they stay on LVT, and its slack moved only
from +186.6 to +189.7 ps. The +9.8 ps of hold belongs to scan-shift paths
that go straight from one flop's ``QN`` to the next flop's ``SI`` with no
logic between them, inside the precoder. The swap slowed the data paths, so
the tap-link inputs and the scan path into the tap receiver each gained a few
picoseconds of hold, and the worst hold moved from +7.0 to +9.8 ps. The clock
tree and the clock gates are not swapped.

Nothing failed in this run, and nothing went unchecked beyond what the
known limits in the README list.
