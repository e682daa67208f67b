First whole sign-off
====================

The whole sign-off command ran on the routed, filled and streamed database of
run 07 (``signoff run signoff/pollux_thp.toml -D build=build/final -j 8``, at
commit ``22de983``, 31 minutes). Every check ran. Lock, design, bench,
coverage, mutants, size, constrained, exceptions, sdc and goals passed. The
other checks found nothing wrong in the design apart from the items below,
and failed only because their open rows in ``signoff/pending`` covered
nothing. Equivalence proved all 58 outputs, 6,359 registers and 600 macro
inputs equal to the synthesized netlist, routing found no open, short or
rule violation, and the deck found no marker outside the classes that stock
blocks share (50 of 247 windows drawn).

Misses
------

Four kinds of item failed::

    fail slew/func/SS: 4 pins over; worst lane1_interleaver/bank[1].memory/_129_/A 0.3297 ns (at most 0.32)
    fail slew/func/FF: 21 pins over; worst lane0_precoder/_14634_/A1 0.3267 ns (at most 0.32)
    fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], ...
    fail hold/func/FF: -0.001786 ns (at least 0), tap_data[30] to tap_receiver/new_set[158]_reg/D; 3 of 13316 endpoints miss
    fail drop/VSS: 3.11 % (at most 3), 19.6 mV at lane1_interleaver/bank[0].memory/macro (20.564, 22.944)

The same slew and hold misses appear in ``shift``. The clocks check passed
every item: port registers of ``core_clk`` within 28 ps of the mean arrival
at SS (limit 62.5 ps) and clock-pin slew 47 ps at TT (limit 60 ps).

Causes and fixes
----------------

Two of the four slew misses at SS are the QN pins of the flops that end scan
chains 0 and 1, which drove the ``scan_out`` ports and their wires directly.
Those are the same eight ports that lacked a buffer. The stitching now puts
a buffer between each chain's last flop and its port.

The other slew misses are one net of the lane 0 precoder with 12 loads and a
second interleaver read flop. The router's estimate put them under the
limit, so ``repair_design`` at global routing never saw them. A scripted
ECO stage (``flow/eco.tcl``) now runs on the routed database: it extracts
the wires, buffers every net whose extracted slew exceeds 300 ps, repairs hold
with an 8 ps margin, legalizes only the new and resized cells and routes the
changed nets again. The hold miss of 1.8 ps on three tap-link inputs is left
to that stage too.

The drop on VSS follows the feed points. The VSS bumps lie half a pitch off
the VDD bumps, so the south-west SRAM is 23 um from its nearest VSS bump,
and the profile over the die falls smoothly from 19 mV there to 2 mV in the
east. Most of that drop is in the thin M9 and M8 straps (1.6 um at a 10.8 um
pitch for each net). The M8 and M9 straps now stand at a 5.4 um pitch,
which is the densest pitch that keeps 1 um between the nets at that width.

The same rebuild moves the ``core_clk`` root to the die centre, as the
clock plan asks: the pin moves to the channel below lane 1's banks 2 and 3
and the two lane clock gates to the centre.

============================  ================  ===================
Item                          Run 07            Fix
============================  ================  ===================
Slew, SS / FF                 4 / 21 pins over  ECO buffers
Port buffers                  8 missing         buffered at stitching
Hold at FF                    -1.8 ps           ECO repair
VSS drop                      3.11%             M8/M9 at 5.4 um
============================  ================  ===================

Not judged here: the figures for the rebuilt database are in the next
record.
