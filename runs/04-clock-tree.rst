Clock tree at TAPS 20
=====================

The clock tree stage (``make cts``, flow of commit ``8ca53b9``) ran on the
placement of run 03, before the scan chains were stitched. The first tree of
run 02 had left the ingress port registers about 130 ps after the mean arrival
of ``core_clk``. The stage now measures each port register's arrival at SS
against the mean over all port registers, moves the leaves that are late onto
new buffers higher in the tree, and measures again::

    port registers, round 1: mean 348.4 ps at SS, worst offset 28.0 ps, 8 late and 0 early leaves
    port registers, round 2: mean 350.1 ps at SS, worst offset 22.2 ps, 0 late and 0 early leaves

The SDC is then read again with ``clock_tree_built`` set, so port delays count
from the mean arrival, and setup and hold are repaired at SS and FF::

    cts_built: setup WNS 190.3 ps, TNS 0.0 ps at SS; hold WNS -41.2 ps at FF
    [INFO RSZ-0032] Inserted 1765 hold buffers.
    cts: 47085 cells and 3593 taps, 6924.4 um2 of cells, 57.0% utilization, 0.2% SLVT, 4.1% RVT
    cts: setup WNS 194.5 ps, TNS 0.0 ps at SS; hold WNS 10.8 ps at FF
    cts: lane0_precoder loop slack at SS: T_1 loop (Y to Y) 194.5 ps, Y to D 427.7 ps, D to Y 474.3 ps

=====================  ==============  ==============
Figure                 Run 02 tree     This run
=====================  ==============  ==============
Worst port offset      about 130 ps    22.2 ps
Hold at FF             -52.6 ps        +10.8 ps
Setup WNS at SS        +201.0 ps       +194.5 ps
=====================  ==============  ==============

The own clock-tree check (``make clock-tree``) on this database gives a mean
``core_clk`` insertion of 365.1 ps at SS and 229.6 ps at FF, with 98.5 ps of
skew over all 6,037 sinks at SS, and 11.1 ps for ``reg_clk``. Skew over all
sinks has no limit of its own. The port registers are held to the 30 ps bar
by sign-off, which has not run on a routed layout yet. These figures use
estimated wire parasitics from placement, not extracted ones.
