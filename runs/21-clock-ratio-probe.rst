Clock ratio probe
=================

A probe of the testbench at other ``core_clk`` periods, other ``reg_clk``
periods and phases, and other seeds, run at ``d4b8c1d`` in a scratch clone
under ``/var/cache/pollux_build/probe26``. It changes no file of the
project. It was run to see whether the interface's cycle counts hold away
from the two clock ratios that the bench simulates (``doc/interface.rst``,
Speed grades). Of its 23 failing runs, the five that were traced showed the
design following the interface's rows and the bench's wake checks missing
cases that the interface states.

Scratch changes
---------------

The scratch copy of ``tests/tb/pollux_thp_tb.sv`` reads ``+reg_ns`` and
``+reg_phase`` in place of the fixed 10.03 ns and 3.217 ns, and scales its
2 ms watchdog by ``core_clk`` / 1.25 ns above 1.25 ns. No run reached the
watchdog. The simulator's time precision is 1 ps, so a half period is
rounded to whole ps: ``+reg_ns=10.001`` ran at 10.002 ns and
``+reg_ns=9.999`` at 10.000 ns, as the bench's clock lines report. A
monitor module in the scratch copy printed the request crossing, lane
control and ``CTRL`` at each ``core_clk`` edge in a chosen window.

Runs
----

1. The sign-off command's ``design`` and ``bench`` groups on copies of the
   design description whose twelve bench runs carry extra plus-arguments.
   The bench group's clock item fails on every copy whose ``core_clk`` is
   not 1.25 ns, as it should; the table gives the twelve runs.

   ==================  ===============  ====================================
   ``core_clk``        ``reg_clk``      Twelve committed runs
   ==================  ===============  ====================================
   1.25 ns             10.002 ns        12 pass
   1.0 ns              10.000 ns        12 pass
   2.5 ns              10.03 ns         11 pass, ``reset_both`` fails
   3.75 ns             10.03 ns         12 pass
   5.0 ns              10.03 ns         12 pass
   12.5 ns             10.03 ns         12 pass
   ==================  ===============  ====================================

   The ``reg_clk`` phase of each run of the first two rows was drawn at
   random in 0 to 10 ns.

2. The compiled bench alone, 648 runs: ``core_clk`` 1.0, 1.25, 2.5, 3.75, 5
   and 12.5 ns, ``reg_clk`` 10.03, 10.002 and 10.000 ns, each with a phase
   drawn at random, the runs ``reset_both``, ``reset_random``,
   ``reset_core``, ``reset_reg``, ``random``, ``states``, ``regs``,
   ``sleep`` and ``lead``, seeds 101 to 104. 626 passed and 22 failed:

   ==================  =====================================================
   ``core_clk``        Failed runs (of 36 at each ``reg_clk``)
   ==================  =====================================================
   1.0 ns              4: ``reset_core`` seed 101 at 10.002 ns and seed
                       103 at 10.03 ns, ``sleep`` seed 101 at 10.03 and
                       10.002 ns
   1.25 ns             0
   2.5 ns              13: ``reset_both`` every seed at every ``reg_clk``,
                       ``reset_random`` seed 103 at 10.000 ns
   3.75 ns             0
   5.0 ns              4: ``reset_random`` seed 102 at 10.03 and 10.000
                       ns, seed 103 at 10.03 and 10.002 ns
   12.5 ns             1: ``reset_random`` seed 101 at 10.000 ns
   ==================  =====================================================

What the failures are
---------------------

Five failing runs were traced with the monitor: ``reset_both`` seed 10 at
2.5 ns (its errors of rounds 1 and 2), ``reset_core`` seed 101 at 1.0 ns
and 10.002 ns, ``reset_random`` seed 102 at 5.0 ns and 10.03 ns and seed
101 at 12.5 ns and 10.000 ns, and ``sleep`` seed 101 at 1.0 ns and 10.03
ns. In each, the design followed the interface's rows, and the bench's
expectation missed one of four cases. The other 18 failing runs give the
same messages as the traced ones and were not traced.

* A wake already under way meets a request to ``SLEEP`` that reaches lane
  control after the wake's first decision edge, and then a new request to
  leave ``SLEEP``. The first block is decided on the wake's own request and
  its first symbol comes at that request's ``S + 42``. The bench counts from
  the last request and reports a wake "less than 42 cycles" after it. At
  2.5 ns this follows a core reset that releases before the register reset
  clears ``CTRL``, so the core first takes the old ``CTRL`` value.
* A wake whose first block is decided ``SLEEP``: lane control reaches a
  boundary into ``SLEEP`` with ``outN_en`` low and closes the gate 7 cycles
  after it. The next first symbol comes 43 edges after the edge that would
  have loaded the ended wake's first symbol. The bench sees no fall of
  ``outN_en``, keeps the older quiet edge and reports the next wake as late.
* A ``CTRL`` write that meets the request crossing's first samples after a
  core reset. The crossing takes the new word one or two edges after it
  would have taken the old one, so ``S`` falls after the first edge after
  the release. The bench bounds the wake by the release alone and reports
  it one or two edges late.
* The directed ``sleep`` run times its second ``CTRL`` write 12 cycles after
  a decision edge. At 1.0 ns the write lands 34.8 cycles after it, the lane
  sleeps for one short block and wakes before the run starts to wait for
  the sleep, and the wait ends on its time-out.

The first three are cases that the interface states (``doc/interface.rst``,
Crossings, rows
"request to leave ``SLEEP``" and the decision edge figure; Requests that
meet, "two writes to ``CTRL`` before a decision point"). The committed
bench runs reach none of them at 1.25 or 1.0 ns. The bench was not
changed; the README lists the gap.
