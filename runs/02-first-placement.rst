First placement at TAPS 16
==========================

The first run through placement (``make place``, commit ``c39924f``, 8
threads) used the planned floorplan: a core of 175.8 by 116.6 um from the
synthesized area at 54%, SRAM rows flush with the north and south edges and
timing-driven global placement. Scan flops were swapped in before placement.

::

    place: 38314 cells and 3505 taps, 5746.3 um2 of cells, 55.4% utilization, 0.0% SLVT, 0.4% RVT
    place: setup WNS 244.7 ps, TNS 0.0 ps at SS; hold WNS -15.7 ps at FF
    place: lane0_precoder loop slack at SS: T_1 loop (Y to Y) 265.5 ps, Y to D 494.9 ps, D to Y 516.3 ps
    place: lane1_precoder loop slack at SS: T_1 loop (Y to Y) 244.7 ps, Y to D 499.6 ps, D to Y 520.7 ps

The worst path of the whole block is the precoder's one-tap loop, as the plan
expects. About 160 ps of its 941 ps goes on fanning out the loop copy of Y
(a BUFx3 with 43 loads, then an INVx2 with 26), the rest on about 16 levels of
selection, carry-save reduction and the 17-bit add. No RTL change was needed
for placed timing, and the loop needs no SLVT yet.

The hold figure is before the clock tree and is repaired after it. A first
clock tree on an earlier netlist met setup (+201.0 ps) but, timed in a fresh
session, left the ingress port registers about 130 ps after the mean arrival
of ``core_clk`` and 52.6 ps short of hold at FF. That tree is being rebuilt
and is not part of this record's figures.

The first version of the placement script left both reset pins untimed and
stopped with "place.tcl, 33 unconstrained endpoints remain", which is how the
guard was seen to fail. The constraints now bound each reset pin to one
period of its own clock.
