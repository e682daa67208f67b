First synthesis and the choice of TAPS
======================================

The whole RTL was synthesized at full size, both lanes and all eight SRAMs,
with the flow's synthesis script (``flow/synth.tcl``: LVT mapping for delay at
SS, inferred clock gates, no adder cells) at commit ``c39924f``. The tap count
was set on the command line for the trial runs only.

================  ==============================  =====================
TAPS              Cells, macros included          Area, um2
================  ==============================  =====================
12                35,379                          10,168
16                41,151                          10,924
20                46,958                          11,716
================  ==============================  =====================

Each tap adds about 1,445 cells over both lanes (656 per precoder and 136 in
the tap receiver). 48,000 cells would need about 21.7 taps, so ``TAPS`` is 20,
the nearest allowed value, about 1,000 cells short. The macros are 5,618 um2
of each area figure, so the cells take 5,306 um2 at ``TAPS`` 16 against the
plan's estimate of about 5,300.

After the change, synthesis of commit ``c5c30c4`` with the top's default
(``TAPS`` 20) gave 47,432 cells and 11,756 um2.
