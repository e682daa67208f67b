Rebuild with the sign-off fixes
===============================

Run 09 rebuilt the block from a clean build folder with the changes that the
first whole sign-off (run 08) called for: a buffer at each scan output,
``core_clk``'s root and the lane gates at the die centre, the M8/M9 mesh at a
5.4 um pitch, a 10% slew margin at global routing and the scripted ECO
stage. ``make BUILD_DIR=build/run09 NUM_CORES=8 route`` ran at commit
``f974a14`` and ``make ... RECORD=1 signoff`` took it from there at commit
``01dc698``.

Clock tree
----------

The pin now enters below the channel between lane 1's banks 2 and 3, and the
tree builder put the root buffer at the die centre next to the two lane
gates::

    lane clock gate lane0_gate/gate at (90.072, 62.640)
    lane clock gate lane1_gate/gate at (94.068, 62.640)
    clkbuf_0_core_clk BUFx12_ASAP7_75t_L at 92.556 62.64

The port registers came out within 20.5 ps of the mean arrival with no
leaf moved (run 06 needed moves to reach 22 ps), and the SRAM clock pins hang
on their lanes' register leaves, 5.6 to 13.8 um from the leaf buffer.

Routing and the ECO stage
-------------------------

Global routing ended with no overflow and detailed routing with no
violation after five passes (1 hour 24 minutes at 8 threads, beside
another route). On extracted wires the routed database had no slew or
capacitance violation, setup +186.6 ps at SS and hold +7.0 ps at FF.

The ECO stage was first written to buffer nets by their extracted slew,
repair hold with a margin and reroute the changed nets. On run 08, the same
flow with the old mesh, the reroute of twelve nets reported::

    Completing 100% with 1154413 violations.

and then stopped with a segmentation fault (exit 139). The stage now adds
cells only where the extracted wires show a violation. Run 09 showed none,
so its ECO is the threshold swap alone. That swap came from the idle-power
check, which now simulates the final netlist. On run 07's database it read
15.20% (1.96 mW idle against 12.90 mW at full load), over the 15% limit, and
leakage at SS was about 0.76 mW of the idle figure::

    eco: 42342 cells moved from LVT to RVT
    eco: round 1 took back 204 swaps
    eco: 42138 cells on RVT, setup WNS 71.8 ps at SS
    eco_after: setup WNS 71.8 ps, TNS 0.0 ps at SS; hold WNS 9.8 ps at FF

Clock gates and every cell that drives a clock stay on LVT, so the tree is
unchanged.

=========================  ==============  ==============
Figure                     Run 07          Run 09
=========================  ==============  ==============
Setup at SS (extracted)    +180.8 ps       +71.8 ps
Hold at FF (extracted)     -1.8 ps         +9.8 ps
Slew violations            25              0
Unbuffered outputs         8               0
RVT share of cells         8.0%            94.0%
=========================  ==============  ==============
