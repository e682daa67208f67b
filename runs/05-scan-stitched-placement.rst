Placement with the scan chains stitched
=======================================

The flow ran from synthesis in its own build folder (``build/final``, commit
``8ca53b9`` with the floorplan picture target, 6 threads) with the chains
stitched after global placement (``flow/stitch.tcl``)::

    synth: 47458 cells with the macros
    scan: 6351 flops swapped, 6 reset synchronizer flops kept
    stitch: 8 chains of 793/794/794/794/794/792/797/793 flops (0.6% apart), 4 lockup latches
    place: 43737 cells and 3593 taps, 6535.4 um2 of cells, 55.2% utilization, 0.0% SLVT, 0.3% RVT
    place: setup WNS 182.5 ps, TNS 0.0 ps at SS; hold WNS -12.1 ps at FF
    place: lane1_precoder loop slack at SS: T_1 loop (Y to Y) 182.5 ps, Y to D 443.5 ps, D to Y 471.4 ps

Each chain runs north and back south through one of eight strips of equal
flop count, so both ends lie near the south-edge scan pins. Chains 6 and 7
hold the ``reg_clk`` flops in one run each and change clock twice, through
four ``DLLx1`` lockup latches. Every synchronizer's first stage is followed on
its chain by its own second stage. The six flops of the two reset
synchronizers stay out, so that a shift never moves a reset.

``make scan-sim`` on the netlist written from this placement shifted a random
pattern through all eight chains with ``reg_clk`` in phase, 2 ns late and
2 ns early, and passed. A copy with one scan-in rewired to another chain
failed with "chain 3: scan_out[3] never repeats scan_in[3]".

=====================  ===============  ===============
Figure                 Run 03           This run
=====================  ===============  ===============
Setup WNS at SS        +199.4 ps        +182.5 ps
Hold at FF             -15.0 ps         -12.1 ps
Cell area              6,546.0 um2      6,535.4 um2
=====================  ===============  ===============

Lane 1's loop moved from 237.9 to 182.5 ps with this placement. The loop
itself is unchanged, so the difference is placement of the loop cells, not
scan, which adds no cell to the loop cone.
