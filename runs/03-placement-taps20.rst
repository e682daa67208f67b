Placement at TAPS 20
====================

With ``TAPS`` 20 the whole flow ran again from synthesis (commit
``c5c30c4``, flow of commit ``16bcc62``, 8 threads). The core grew with the
synthesized area, since the floorplan sizes it at 54% from the netlist.

::

    synth: 47432 cells with the macros
    place: 43811 cells and 3593 taps, 6546.0 um2 of cells, 55.3% utilization, 0.0% SLVT, 0.3% RVT
    place: setup WNS 199.4 ps, TNS 0.0 ps at SS; hold WNS -15.0 ps at FF
    place: lane0_precoder loop slack at SS: T_1 loop (Y to Y) 199.4 ps, Y to D 435.1 ps, D to Y 487.7 ps
    place: lane1_precoder loop slack at SS: T_1 loop (Y to Y) 237.9 ps, Y to D 489.2 ps, D to Y 488.7 ps
    check: every floorplan rule holds

=====================  ==========  ==========
Figure                 TAPS 16     TAPS 20
=====================  ==========  ==========
Placed cells           41,819      47,404
Cell area, um2         5,746       6,546
Utilization            55.4%       55.3%
WNS at SS, ps          +244.7      +199.4
Worst loop slack, ps   244.7       199.4
=====================  ==========  ==========

Four more taps lengthen the chain but not the loop, so the loop slack moved
only by placement. The worst path is still lane 0's one-tap loop. The
placement needs no SLVT cell, far inside the 25% cap.

A first attempt at this run stopped after placement with "invalid command
name k_supplies", because ``flow/place.tcl`` was being edited while the run
read it. The run was repeated with the committed script and is the one
recorded here.
