Clock tree of the stitched netlist
==================================

The clock tree stage ran on the placement of run 05 (``build/final``,
6 threads). Its first attempt stopped after moving the late port-register
leaves::

    port registers: 1 on clknet_leaf_252_lane1_clk_regs, 25.8 ps late, moved to clkbuf_port_8 under clknet_3_0_0_lane1_clk_regs
    [ERROR EST-0104] inconsistent parasitics state
    Error: cts.tcl, 222 EST-0104

With the chains stitched, one port register leaf came out early as well as
eight late, which had not happened before. The early leaf is buffered by
``insert_buffer``, which reads the parasitics that the odb moves of the late
leaves had left stale. The stage now estimates the parasitics again before
the early leaves (commit ``994c766``), and the second attempt ran
through::

    cts_built: setup WNS 167.7 ps, TNS 0.0 ps at SS; hold WNS -56.0 ps at FF
    cts: 49008 cells and 3593 taps, 7063.8 um2 of cells, 57.6% utilization, 0.2% SLVT, 8.0% RVT
    cts: setup WNS 171.2 ps, TNS 0.0 ps at SS; hold WNS 13.0 ps at FF
    cts: lane1_precoder loop slack at SS: T_1 loop (Y to Y) 171.2 ps, Y to D 418.0 ps, D to Y 456.3 ps

=====================  ================  ================
Figure                 Run 04 (no scan)  This run
=====================  ================  ================
Setup WNS at SS        +194.5 ps         +171.2 ps
Hold at FF, repaired   +10.8 ps          +13.0 ps
Hold before repair     -41.2 ps          -56.0 ps
Cells with taps        50,678            52,601
RVT share              4.1%              8.0%
=====================  ================  ================

The scan paths add hold repair: about 1,900 more cells than run 04, most of
them delay buffers on short scan hops, which repair takes in RVT. The
figures use placement estimates of the wires, not extraction.
