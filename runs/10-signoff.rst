Whole sign-off of the rebuilt layout
====================================

Run 09's first sign-off (``make BUILD_DIR=build/run09 RECORD=1 signoff`` at
commit ``01dc698``) found the timing, clock, power and IR items clean, but
the layout broke::

    fail gds/wires: 9 wires, vias or pins of the database are missing from the GDS: on M2 at 142.494 28.503 um, ...
    fail rules/Min_Area/M2: 15603 in .../routing/violations.txt
    fail rule/V1.M2.EN.2: 14762 of 'enclosure of V1 by M2 on one side : 5nm'

The ECO session had extracted the wires and then saved its database, and
extraction drops the router's patches (the small shapes that meet minimum
area and via enclosure). The stage now lists the threshold swaps in the
extracting session and makes them in a session of its own on the database
as routed (``flow/eco_apply.tcl``). Run 10 is run 09's routed database
copied into a new build folder and taken from the ECO stage on at commit
``e89bb90`` (``make BUILD_DIR=build/run10 NUM_CORES=6 RECORD=1 signoff``).

Sign-off
--------

Every check of the command ran. None found a miss in the design. The run
ended in ``SIGNOFF FAIL`` only because ``signoff/pending`` still held the
rows of the earlier open items, and a row under which nothing fails is a
failure of its own. The command recorded its figures in ``runs/signoff.csv``.

With the rows removed, the command ran again on the same database
(``signoff run signoff/pollux_thp.toml -D build=build/run10 -j 6 --out
build/run10/signoff_pass``, 31 minutes)::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pollux_thp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==============================  ===============  ===============
Figure                          Run 07 (run 08)  Run 10
==============================  ===============  ===============
Setup at SS, ``func``           +180.8 ps        +71.8 ps
Hold at FF                      -1.8 ps          +9.8 ps
Slew violations                 25               0
Unbuffered outputs              8                0
Port registers, ``core_clk``    28 ps            21 ps
Clock-pin slew at TT            47 ps            48.3 ps
IR drop at SS, worst rail       3.11%            1.76%
Power, workload at SS           40.8 mW          39.5 mW
Leakage at SS                   1.65 mW          1.18 mW
Router and deck violations      0                0
==============================  ===============  ===============

The deck ran on 50 of the die's 247 windows, drawn by the command. It
reported 42,124 markers in the classes that stock blocks also break, which
it does not judge. The SRAMs have no layout and were taken as their LEF
pins, and ASAP7 has no LVS deck, so the LVS item traced the GDS's metal and
vias to the cells' pins without extracting devices.

Own checks
----------

``make signoff`` then ran the project's own checks on the same database and
netlist, all of which passed::

    reset_check: PASS
    vt_mix: PASS, SLVT 0.16% of cells, limit 25%
    loop_slack: PASS, worst loop slack 189.7 ps setup, 14.9 ps hold
    clock_tree: PASS, mode func measured
    clock_tree: PASS, mode shift measured
    idle_power: PASS, idle 1.338 mW over full load 11.680 mW is 11.46%, limit 15%, in 1247 s

The idle figure comes from the final netlist simulated over the sleep and
sustained windows, with every cell output annotated. Run 07's netlist,
before the threshold swap, read 15.20% on the same check. The clock tree
check gives, for ``core_clk`` in both modes, a mean insertion delay of
325.1 ps at SS with 104.5 ps of skew over all sinks, and 191.5 ps with
45.3 ps at FF. The constraints set no clock-path transition limit, so the
check reads no clock-pin slew of its own.
