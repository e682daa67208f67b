ECO repair on a routed database
===============================

The ECO stage's repair branch (buffers by extracted slew, hold and setup
repair, then a reroute of the changed nets) crashed on run 08 and had not run
since. Run 12 finds the causes, moves the repair into a session of its own and
shows the branch on a routed database that misses hold.

The crash of run 08
-------------------

On run 08 the branch extracted the wires, repaired and rerouted in one
session, and the router reported::

    Completing 100% with 1154413 violations.

before it stopped with a segmentation fault (exit 139).
``tests/cases/eco_reroute_probe.tcl`` repeats that on the stock flow's routed
gcd (asap7): it buffers twelve nets and reroutes the changed ones, either
after extracting in the same session (A) or in a fresh session that reads
the SPEF of A (B). A failed as run 08 did, and B routed clean::

    A: Completing 100% with 5507 violations.
       Error: ctrl.state.out\[2\] 20 pin not visited #guides = 120
       ... Segmentation fault
    B: probe B: 0 violations

Extraction drops the router's patches from the session's database, as run
09 found for saved databases, and the router then meets the damaged wires
of every net. The ECO stage now runs in up to four sessions. The first pass
(``flow/eco.tcl``) extracts the routed database, reports it and writes a
plan. When the plan asks for a repair, ``flow/eco_repair.tcl`` loads the
database as routed, reads the first pass's SPEF, repairs, legalizes the new
and resized cells with every other cell locked, drops the wires of the nets
on them and routes those again, then saves ``eco_repaired``. A second pass of
``flow/eco.tcl`` extracts that database and makes the threshold swaps, which
``flow/eco_apply.tcl`` applies as before.

The case
--------

No database of the flow has needed the repair since run 08: runs 09 to 11
and 13 met every limit on extracted wires. The case is therefore made from
a routed database by ``tests/cases/eco_hold_case.tcl``, which moves its
2,572 hold buffers to SLVT. The masters share footprint and pins, so every
wire stays as routed, and hold at FF falls from +7.0 to -3.1 ps. The case was
first made from run 11's routed database, and again from run 13's, which
repeats it to the last digit. The ECO stage's commands then ran on it::

    route_extracted: setup WNS 186.6 ps, TNS 0.0 ps at SS; hold WNS -3.1 ps at FF
    eco: 0 unbuffered outputs, setup 186.6 ps at SS, hold -3.1 ps at FF, repair needed
    eco: repair planned with 1 nets to buffer for slew
    [INFO RSZ-0046] Found 128 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 121 hold buffers.
    eco: 123 cells new, resized or moved
    eco: 246 nets to route again

First try: the router does not converge
---------------------------------------

With the repair session of commit ``7f83eef``, the router's passes left 455,
314 and then about 315 markers (8 threads, on run 11's case; the run was
stopped when the session ended, during the third pass). On run 13's case a
copy of that session that writes the markers after each pass and stops after
two passes (7 threads, 24 minutes, 20 GB) gave the same 455 and 314.

Of the 314 markers, 300 are metal spacing on M1 and M2, 11 shorts and 3
end-of-line keep-outs. Most lie between a clock net and ``VDD`` or ``VSS``;
82 clock nets appear in them, and none of their wires had changed. 28 lie
more than 20 um from any cell that the repair changed.

Cause: a new router session and the clock rules
-----------------------------------------------

``tests/cases/eco_rule_probe.tcl`` loads a routed database, changes
nothing, and runs the router's first two passes. On run 13's routed
database (6 threads), which its own routing session had left with no marker:

=============================================  ========================
Probe                                          Markers after each pass
=============================================  ========================
``RULES=keep``: clock rules as built            299, 299
``RULES=off``: the 138 clock nets' rules off    0 after the first pass
=============================================  ========================

These 299 markers are 299 of the repair's 314 (the first of them lies at
the same place, 32.40, 16.75 um on M1, in the probe's and the repair's
reports). A new router session
holds each clock net's non-default rule, the double spacing of the clock tree,
against the M1 and M2 shapes by which the net reaches its pins beside the
rails, and cannot clear them. The sign-off's routing check holds these nets
to the LEF's spacing, and passed in runs 11 and 13, as did its deck on the
windows that it drew.

The repair session now takes the rules off the clock nets before it routes.
The clock wires stay as they were routed.

Second try: a pin without an access point
-----------------------------------------

With the rules off (6 threads), the passes left 155 and 15 markers, and the
router then stopped in its third pass::

    [ERROR DRT-1231] Pin tap_receiver/new_set\[135\]_reg/SI does not have access point

Neither the flop nor its net had changed, and no changed cell stands within
3 um across and 1 um up or down of it: the router had taken the net up near a marker and could not reach
the pin again in this session. The repair session now catches that error,
drops the wires of the pin's net and routes again, up to six times.

Third try: the nets beside the changed cells
--------------------------------------------

With the rules off and the retry in place, the passes left 155 and 15
markers, and after the retry the router stood at 16 markers through all of
its 60 passes (8 threads). Twelve were shorts on M2 between a net of a new
hold buffer and the net of a cell beside it, the rest spacing and
end-of-line markers at one of them, and the router did not clear them.

The repair session now also drops the wires of every net on a cell that
comes within 2 um across or 0.3 um up or down of a changed cell: 2,695
cells, which with the changed ones gives 3,779 nets to route again. A run of
that session from a copy that names the setup file by its path (7 threads)
routed clean in four passes. Each router session here peaked at about
20 GB.

Result
------

The ECO stage's commands, run as the Makefile runs them at commit
``d27442a`` with 8 threads on the hold case of run 13's routed database:

=========================  ========  ==========================================
Step                       Minutes   Result
=========================  ========  ==========================================
First pass                 1         setup +186.6 ps at SS, hold -3.1 ps at
                                     FF, plan ``repair``, one net to buffer
                                     for slew
Repair session             23        1 slew buffer, 121 hold buffers, 123
                                     cells changed, 2,695 beside them, 3,779
                                     nets routed again; router markers
                                     4,202, 310, 211, 0; peak 20.8 GB
Second pass                2         extracted: setup +186.8 ps, hold
                                     +8.0 ps, no repair needed; 42,146
                                     threshold swaps planned, setup +72.2 ps,
                                     hold +10.4 ps, no slew or capacitance
                                     violation
Swaps                      1         42,146 cells swapped on the repaired
                                     database
=========================  ========  ==========================================

The 7-thread copy gave the same markers and figures. Fill and the GDS were
then made from that ECO database, and the sign-off command ran on it in
part (``--only``, its own ``--out``):

    SIGNOFF PARTIAL pollux_thp (not signed off): 9 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, macros, grid, antenna, power, ir, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

It passed placement, electrical, parasitics, slack, corners, clocks,
routing, lvs and drc. Setup was +72.2 ps (``func``, SS, the precoder's tap
products, as in run 13) and hold +4.0 ps (``func``, FF, from ``scan_in[7]``
into a precoder register's scan input), against +9.8 ps in run 13: the case
moved every hold buffer to SLVT, and the repair fixed only what missed. The
deck ran on 50 of the die's 247 windows, as in the full runs. The other
checks were not run on the case.

The case is made by hand: no database of the flow has needed the repair
since run 08. The branch is therefore shown on this one case, and the
release build of run 13 did not take it (its first pass planned no repair).
