Design review
=============

The plan was reviewed against the requirements before design work started,
and a second review followed later. Each finding below was worked through on a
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
