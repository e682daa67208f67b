Design review
=============

The plan was reviewed against the requirements before design work started,
a second review followed later, and the 1 GHz grade's section of the plan had
a review of its own. Each finding below was worked through on a
concrete case, and the specification (:doc:`plan`, :doc:`interface`) carries
the fix. The last column names the bench run (``+test=...``) or flow run that
covers it.

First review
------------

=====  =========  ====================================================  ====================================================  ==================================
ID     Severity   Failing case                                          Fix                                                   Covered by
=====  =========  ====================================================  ====================================================  ==================================
R1     serious    A one-cycle swap at boundary B gives ``Y[B]`` the     Swap staggered along the chain, ``T_TAPS`` first and  ``swaps`` (sets at ``Eo - 37``
                  new ``T_1`` but old ``T_2`` to ``T_16``, because      ``T_1`` last. The set is copied to staging at the     and ``Eo - 36``, TRAIN to ACTIVE
                  the transposed sum formed them earlier. Old           decision point and a later set waits.                 with a new set)
                  ``T_16 = 0``, new 0.5, ``Y[B-16] = 8`` moves
                  ``Y[B]`` by 128 LSBs.
R2     serious    Padding at every ``tlast`` cuts 4,000-byte packets    Packing across packets. ``tlast`` ends a frame, and   ``workload`` (FIGURE
                  to 2,353 Mb/s, against 3,020.                         only closing a frame pads.                            ``payload_mbps``)
R3     serious    A lane waking with the source at full rate fills      Full flag per pair, set by the last write and         ``states`` (wake at full rate,
                  pair 0 at cycle 2,176 and pair 1 at 4,352, then       cleared by the last read. ``tready`` only in          TRAIN with the source ready)
                  overwrites pair 0 before it is sent.                  ``ACTIVE``.
R4     serious    After two control writes a toggle is back at 0, so    Control crosses as held levels accepted on two        ``reset_core`` (even and odd
                  a core-only reset leaves lane 0 asleep while          agreeing samples. No toggles, so the state after a    write counts, writes during the
                  ``CTRL`` reads ``ACTIVE``.                            reset does not depend on the write history.           reset)
R5     serious    A sleep requested in ``TRAIN`` waits for a last       A lane leaves ``ACTIVE`` only with empty buffers.     ``states`` (sleep from each
                  block that ``TRAIN`` never sends, so the gate never   ``TRAIN`` holds no data and changes at the next       state), ``sleep``
                  closes.                                               decision point.
R6     serious    The ``Y`` to ``D`` stage with a full 8x10 product,    ``T_2`` formed by selection of precomputed            Placed timing at SS, loop slack
                  fan-out of about 120 per bit and a three-input sum    multiples from the loop copy of ``Y``, ``D`` held in  of both stages in the run table
                  is about 1,160 ps against 1,080.                      carry-save form, later products pipelined.
R7     serious    The precoders put two thirds of the power into the    Straps sized for the precoder region and checked      IR drop at SS with feed points at
                  east third, near 3 W/mm2, and a grid sized for the    against the placed power map.                         a 40 um pitch, per rail
                  2 W/mm2 average drops 3.2% there.
R8     minor      The data-or-idle choice cannot be made at the         Decision at a fixed lead of 32 symbols. A block       ``lead``
                  boundary, and a block finishing during the prefetch   counts once its last word is written.
                  lets a write meet a read.
R9     minor      Three states that reach each other cannot be          Lane state returns as a level word accepted on two    ``states`` (status reads during
                  Gray-coded, so a status read can return a state the   agreeing samples.                                     every change)
                  lane never held.
R10    minor      ``core_rst_n`` falls just before an edge with a       Ready and acknowledge are registers that fall at the  ``reset_core``, ``reset_reg``,
                  transfer pending, and the framer loses an accepted    edge at which the synchronized reset asserts. The     ``reset_random``, four-state
                  word. ``reg_ack`` can stay high 10 ns into reset.     logic clears from the next edge.                      reset check
R11    minor      3% of 0.70 V was used, where every target is at SS    Power and IR judged at SS, 18.9 mV.                   IR drop check at SS
                  and 3% of 0.63 V is 18.9 mV.
R12    minor      ``scan_en`` was given a port budget that the limits   Held by case analysis in each mode, no budget.        Early sign-off run of both modes
                  do not hold.
R13    none       The cell ceiling of 96,000 allows three times the     None. The 48,000 is an estimate. ``TAPS`` is set to   Cell count at first synthesis in
                  estimate.                                             come nearest it.                                      the run table
=====  =========  ====================================================  ====================================================  ==================================

Second review
-------------

=====  =========  ====================================================  ====================================================  ==================================
ID     Severity   Failing case                                          Fix                                                   Covered by
=====  =========  ====================================================  ====================================================  ==================================
S1     serious    A sleep request after 100 words of a 300-word         The last data symbol of each block is a trailer,      ``states`` (sleep mid-packet),
                  packet pads the block, and nothing on the line        1,023 or the number of words ending in the block.     ``workload`` (3,022 Mb/s
                  marks the padding. A receiver takes 200 words of      Payload is 3,022.06 Mb/s.                             ceiling)
                  padding as packet data.
S2     serious    ``in0_tready`` falls through an asynchronous reset    Reset assertion is synchronized too. Ready and        ``reset_core``, SDC output
                  gate 10 ps before the neighbour's edge, so the        acknowledge change only after a clock edge, within    budgets
                  neighbour's state flops disagree.                     their output budgets.
S3     serious    Two lane-state changes within one ``reg_clk``         Lane state returns as a level with two-sample         ``states`` (two changes within
                  period cancel as toggles, and ``STATUS`` stays        agreement, so the last state is always seen.          one ``reg_clk`` period)
                  ``ACTIVE`` while the lane trains.
S4     serious    The forced capture after a core reset samples a       No forced capture. The receiver accepts a word only   ``reset_core``, ``reset_both``
                  ``CTRL`` word that software is changing, and takes    on two agreeing samples, and a word changes in at
                  a mixed value into lane control.                      most one sample.
S5     serious    An ``ACTIVE`` request reaching lane control 5 cycles  The next block is fixed at the decision point, 32     ``states`` (request just before
                  before a boundary starts a block whose ``T_16`` to    symbols (at least ``TAPS + 2``) ahead. A later        and after the decision point)
                  ``T_6`` products already used the old set.            request waits for the next boundary.
=====  =========  ====================================================  ====================================================  ==================================

1 GHz grade review
------------------

The grade's section of :doc:`plan` was read against the requirements and the
grade's limits, and the figures below were measured on release 1.1's routed
layout and on the grade's own placement, both timed at 1.0 ns.

=====  =========  ====================================================  ====================================================  ==================================
ID     Severity   Failing case                                          Fix                                                   Covered by
=====  =========  ====================================================  ====================================================  ==================================
T1     serious    Release 1.1's own static drop at SS is 1.76% on VSS   The grade keeps the mesh, so the LEF is the same,     ``pollux_thp_1ghz`` ir check
                  and 1.16% on VDD, so a top level built to it keeps    and its own drop is measured by the sign-off's IR     (block's own drop); the top's sum
                  1.24% and 1.84%. At 1 GHz the block's current rises   check. The integration notes give the grade its own   is covered by no run
                  about 1.25 times on the same mesh, so its own drop    shares for the top level and say that the grade is
                  becomes about 2.2% and 1.45%, and the sum with those  not a drop-in for the supply budget.
                  shares reaches 3.44% on VSS and 3.29% on VDD,
                  against 3%.
T2     serious    The idle-power check ran the netlist bench without    Both benches take the core period from the checked    ``make 1ghz-signoff`` (idle-power
                  ``+period_ns``, so the bench clocked at its default   design description (``+period_ns`` and a bench        and reset-check on the grade)
                  1.25 ns while the check took 1.0 ns from the grade's  parameter). The 800 MHz runs are unchanged.
                  description. The rate check then read 0.800 of the
                  clock's rate and stopped, so the grade's idle ratio
                  would never be measured. The four-state reset bench
                  was fixed at 1.25 ns too.
M1     minor      At 1.0 ns 22,218 of 45,516 LVT logic cells of         The plan counts 0.27 mW more in sleep and 0.21 mW at  idle-power on the grade
                  release 1.1's routed layout keep 325 ps, against      full load, for about 13.5% against 15%.
                  43,501 at 1.25 ns, so the RVT swap saves about half
                  as much leakage. The plan's first idle estimate
                  (12.5%) counted only 0.1 mW for that.
M2     minor      The trial's classes came from ideal clocks. With      The plan lists the classes with a built tree and      ``pollux_thp_1ghz`` slack, ``make
                  release 1.1's tree at 1.0 ns the loop misses by 52.9  says that SLVT may be needed beyond the loop cone     loop-slack``, ``make vt-mix`` on
                  ps, and 151 of 237 endpoints under 100 ps are the     and that synthesis gives release 1.1's netlist.       the grade
                  synchronous reset into the gated lanes, with 66 ps
                  of skew against it. The grade's synthesis at 1,000
                  ps gives release 1.1's netlist.
M3     minor      At 1.0 ns a synchronizer's first stage has about 250  None. The resolution time is stated and the MTBF is   nothing
                  ps less time to resolve than at 800 MHz (872.8 ps of  left open.
                  slack at SS on ``core_reset_sync``), and the ECO
                  stage moves the synchronizer flops to RVT. No
                  resolution time constant is in the kit's views, so
                  no MTBF is given.
M4     minor      The grade is built from release 1.1, so               The interface states that the grade counts as         ``taplink`` (wrap on the grade's
                  ``REVISION.METAL`` reads 0x0 and the ``TAP_EVENTS``   release 1.1 does.                                     RTL)
                  counters wrap, while metal revision 1 of the 800 MHz
                  grade holds them at 255. The interface said the
                  grades differ only in the clock.
M5     minor      The grade is placed afresh, so its scan chains and    The plan says the grade keeps the chain count,        ``make scan-sim`` and ``make
                  spare-island places differ from release 1.1's,        balance and rules and the island plan, and has its    spare-check`` on the grade
                  though the plan called them release 1.1's.            own stitch reports and island places.
=====  =========  ====================================================  ====================================================  ==================================
