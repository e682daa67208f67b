Mutant survivors of the port-level bench
========================================

The sign-off's mutant check of run 13 left four survivors that the port-level
bench does not catch. Run 15 answers three of them with a check of their own
under ``tests/mutants`` and leaves one open, mutant 102, which run 17
(``runs/17-mutant-102.rst``) settles. You run every check with::

    make mutant-checks

which writes its log to ``$(BUILD_DIR)/mutant_checks.log`` and exits non-zero
when any run misses its verdict. The runs below were made on db24b9c with
``BUILD_DIR=/var/cache/pollux_build/h2/build`` and took 15 s together. The
wake proofs of mutant 102 were added on 4937b07 and run with
``BUILD_DIR=/var/cache/pollux_build/h4/build``, where the whole check took
94 s.

=======  ====================================================  ===================  ==================================
Mutant   Change                                                Can change outputs   Answer
=======  ====================================================  ===================  ==================================
0        ``bank[0].memory.read_pending`` stuck at 1            no                   proved equivalent
107      ``write`` stuck at 0 in ``bank[2]``'s load flag        no                   proved equivalent
106      two-sample agreement of ``lane1_state_crossing`` off  yes                  killed by the skew testbench
102      no clear of lane 1's units at wake                    no                   proved equivalent in run 17
=======  ====================================================  ===================  ==================================

Each mutated source is a patch in ``tests/cases`` and is applied by the check
to a copy of ``rtl/`` in the work folder, never to the work tree.

=======  ========================================  ==========================================
Mutant   Patch                                     Scope of the patch
=======  ========================================  ==========================================
0        ``mutant_0_read_pending.patch``           every bank, the proof takes bank 0 alone
107      ``mutant_107_read_write.patch``           every bank, the proof takes bank 2 alone
106      ``mutant_106_sync_agreement.patch``       every ``thp_sync`` instance
102      ``mutant_102_wake_clear.patch``           both lanes
fault    ``interleaver_read_fault.patch``          every bank, the proof takes bank 0 alone
fault    ``lane_wake_fault.patch``                 a wake starts 8 symbols before the boundary
fault    ``mapper_seed_fault.patch``               a block start keeps the mapper's pattern
fault    ``precoder_drain_fault.patch``            the chain reaches D in every mode
=======  ========================================  ==========================================

Interleaver load flag (mutants 0 and 107)
-----------------------------------------

Both mutants make the SRAM wrapper load ``read_data`` in cycles without a
read. The interleaver samples ``bank_data`` only two edges after it selects a
bank for a read, and the wrapper loads the macro's word at the edge before
that sample in both designs, so the word it samples is the same. The two
designs differ only when a bank is read and written in the same cycle, which
the interleaver's own check ``(write_hit & read_hit) == '0`` rules out.

``tests/mutants/interleaver_equiv.sby`` proves this by k-induction (depth 8,
yices) on a miter of the original ``thp_interleaver`` and a copy in which one
bank instance is retyped to the mutated wrapper. The proof has these
properties:

* Every register of the two copies is compared in every cycle, with the
  interleaver's outputs and the pins of every macro. The changed bank's
  ``read_data`` and ``read_pending`` are left out.
* The macros are cut out. Each bank's read word is a free input shared by
  both copies, so the proof holds for any word the RAM returns, and sharing it
  is sound because the macro pins are compared.
* Both copies start from zeros, as in the sign-off, and ``reset`` is a free
  input.
* The original's checks on its inputs are taken as assumptions:
  ``!code_valid | !full[write_pair]``, ``!take | (current_pairs != '0)``,
  ``!start_read | (!reading & !fetching & !next_valid)`` and
  ``!issue_first | full[read_pair]``. The last of these stands for the lane
  control's rule that a read starts only on a full pair. The checks on bank
  conflicts and on the fetch stay assertions and are proved with the rest.

Because every output of the interleaver is equal under these input rules,
the rest of the block sees the same values and every output of
``pollux_thp`` is unchanged. The input rules are the interleaver's own
assertions, which every run of the port-level bench checks. They were not
proved at the lane in this run. Run 17 proves them there, on the lane
harness of its wake proofs.

Results of the proofs::

    mutant 0, bank 0 load flag stuck at 1
      summary: engine_0 (smtbmc yices) returned pass for basecase
      summary: engine_0 (smtbmc yices) returned pass for induction
      summary: successful proof by k-induction.
      DONE (PASS, rc=0)
    mutant 107, bank 2 loads on a write
      summary: engine_0 (smtbmc yices) returned pass for basecase
      summary: engine_0 (smtbmc yices) returned pass for induction
      summary: successful proof by k-induction.
      DONE (PASS, rc=0)

The same proof with ``interleaver_read_fault.patch``, whose bank 0 never
loads ``read_data``, does not close::

    summary: engine_0 (smtbmc yices) returned pass for basecase
    summary: engine_0 (smtbmc yices) returned FAIL for induction
    summary:   failed assertion miter._witness_.assert_auto_miter_cc_273_create_miter_equiv_669 at
    DONE (UNKNOWN, rc=4)

``make mutant-checks`` requires this run to end with a failed assertion. The
base case passes here because a pair is full only some 2,200 cycles after
reset, far beyond depth 8, so the fault run shows that the miter compares the
changed bank and not that it finds the first failing cycle.

Lane state crossing (mutant 106)
--------------------------------

Without the two-sample agreement, ``q`` follows ``stage2`` in every cycle.
In zero-delay simulation the core's state changes all its bits at once, and
the bench reads STATUS too seldom to see the one cycle of earlier latency. On
silicon, the bits of ``lane1_state`` reach the register clock with skew, and a
change between ACTIVE (1) and TRAIN (2) can be sampled as 3 at one edge. The
original holds ``q`` until two samples agree and never shows that code.

``tests/mutants/regs_state_skew_tb.sv`` drives ``thp_regs`` (TAPS 20) at the
bench's 10 ns register clock. It swaps lane 1 between ACTIVE and TRAIN 16
times, with the leading bit 0.2 ns before an edge and the trailing bit 0.2 ns
after it, and reads STATUS every second cycle, shifting the read phase by one
cycle on every other swap. Every read of the lane 1 field must be 1 or 2, and
the lane 0 field must stay 0. The testbench is built with Icarus
(``iverilog -g2012``) and uses plain models of the two tie cells of
``thp_metal_revision``.

====================  ======  =====  ======  =======
Run                   Reads   Torn   Lane 0  Verdict
====================  ======  =====  ======  =======
design as it is       96      0      0       PASS
mutant 106 patch      96      8      0       FAIL
====================  ======  =====  ======  =======

The run on the mutant reports each torn read, for example::

    regs_state_skew: read 92 at  2945.0 ns shows lane 1 state 3, which the core never held
    regs_state_skew: 96 reads, 8 torn, 0 wrong on lane 0
    regs_state_skew: FAIL

Wake clear (mutant 102)
-----------------------

Without the clear at wake, the lane's framer, encoder, interleaver, mapper and
precoder keep the state they had when the gate closed. The tap registers of
the precoder are reset by the core reset alone, so the wake does not touch
them in either design. The mutant stays open, but the lane control, the
mapper and the precoder steps of the argument are now proved, and no input
sequence was found that changes an output.

Search for a killing sequence
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane leaves ``ACTIVE`` only when the framer, encoder and interleaver report
idle in the decision cycle. A word could still enter after that decision only
if ``accept`` were high while ``in_tready`` was low in the decision cycle,
which needs a synchronized request that is ``ACTIVE`` for a single core cycle.
``thp_sync`` holds every new request for at least two cycles, so this cannot
happen. ``TRAIN`` and ``SLEEP`` blocks never raise ``accept``, pending tap sets
are not cleared by a wake, a core reset acts on both designs alike, and the
earliest wake comes at symbol 6 of the ``SLEEP`` block, after the gate has
closed. No port-level test was written, because none of these cases leads to a
difference.

Proofs
~~~~~~

Each proof instantiates the unit twice. The ``cleared`` copy is reset at the
wake, as the design does, and the ``kept`` copy is not, as in the mutant. Both
copies share every input. The runs are part of ``make mutant-checks``.

=========================  ==========================  =====================  =======================================
Proof                      Unit                        Kind                   Claim
=========================  ==========================  =====================  =======================================
``lane_ctrl_wake.sby``     ``thp_lane_ctrl``           k-induction, depth 4   wake and close timing (single copy)
``mapper_wake.sby``        ``thp_mapper``              bounded, 44 edges      copies equal through the next block
``precoder_quiet.sby``     ``thp_precoder``            bounded, 5 edges       three quiet edges settle the loop
``precoder_wake.sby``      ``thp_precoder``            bounded, 19 edges      copies equal once the chain has drained
=========================  ==========================  =====================  =======================================

The bounded proofs start from a free state, so they cover every state that
meets their start conditions, and each of them ends when the two copies are
equal in every register. From then on both copies run the same logic on the
same inputs until the next wake. Note that ``sby`` checks a clocked assertion
one step late, so the depth is two more than the last edge that is checked.

The lane control proof has no assumptions. Every input of ``thp_lane_ctrl``
is free and the run starts from zeros. It shows these properties:

* In the wake cycle and the 33 cycles after it, the gate is open and
  ``block_start`` is low.
* At a wake the lane is in ``SLEEP``, and the last block start loaded
  ``SLEEP`` without data.
* The gate closes only six or more gated cycles after a block start that
  loaded ``SLEEP`` without data, so the mapper and precoder see at least seven
  quiet edges before it closes.
* ``block_data`` is high only with ``block_mode`` ``ACTIVE``.

The other proofs take these assumptions:

==========================================================  ==========================================================
Assumption                                                  Discharged by
==========================================================  ==========================================================
both copies hold the same state before the wake             the designs are the same until the first wake, each proof
                                                            ends with equal copies, and the next wake comes at least
                                                            a block later (lane control proof)
mapper: a ``SLEEP`` block start, six quiet edges, the       lane control proof, with more quiet edges covered because
wake, 33 edges without a block start, a block start         they only step the mapper's pattern, an invertible LFSR
                                                            whose start value is free
mapper: data only in ``ACTIVE`` blocks                      lane control proof
precoder: three quiet edges before the wake                 lane control proof and the mapper proof, which shows
                                                            ``map_mode`` at ``SLEEP`` from that block start on
precoder: quiet loop state at the wake                      ``precoder_quiet.sby``
precoder: ``map_mode`` quiet for 18 edges from the wake     lane control proof and the mapper proof (34 quiet edges)
mapper: the same ``pair`` input in both designs             not discharged, needs the interleaver step
the same lane control outputs in both designs               not discharged, needs the busy flags and ``data_ready``
(block inputs of the mapper, ``tap_take``)                  of the framer, encoder and interleaver
==========================================================  ==========================================================

The core reset is a free input of the mapper and precoder proofs, so a reset
during the drain is covered.

Results of the runs::

    wake, lane control keeps the lane quiet
      summary: engine_0 (smtbmc yices) returned pass for basecase
      summary: engine_0 (smtbmc yices) returned pass for induction
      summary: successful proof by k-induction.
      DONE (PASS, rc=0)                                      1 s
    wake, mapper matches its cleared copy
      summary: engine_0 (smtbmc yices) returned pass
      DONE (PASS, rc=0)                                      1 s
    wake, precoder settles in three quiet edges
      summary: engine_0 (smtbmc yices) returned pass
      DONE (PASS, rc=0)                                      5 s
    wake, precoder drains to its cleared copy
      summary: engine_0 (smtbmc yices) returned pass
      DONE (PASS, rc=0)                                      44 s

Each proof fails on a fault patch applied to a copy of ``rtl/``::

    lane_wake_fault.patch on lane_ctrl_wake.sby
      summary: engine_0 (smtbmc yices) returned FAIL for basecase
      summary:   failed assertion lane_ctrl_wake._witness_.check_223 at lane_ctrl_wake.sv:113.9-113.100 step 3
      DONE (FAIL, rc=2)                                      1 s
    mapper_seed_fault.patch on mapper_wake.sby
      summary: engine_0 (smtbmc yices) returned FAIL
      summary:   failed assertion mapper_wake._witness_.check_196 at mapper_wake.sv:82.7-82.48 step 43
      DONE (FAIL, rc=2)                                      1 s
    precoder_drain_fault.patch on precoder_quiet.sby
      summary: engine_0 (smtbmc yices) returned FAIL
      summary:   failed assertion precoder_quiet._witness_.check_2947 at precoder_quiet.sv:41.7-41.110 step 4
      DONE (FAIL, rc=2)                                      6 s
    precoder_drain_fault.patch on precoder_wake.sby
      summary: engine_0 (smtbmc yices) returned FAIL
      summary:   failed assertion precoder_wake._witness_.check_6597 at precoder_wake.sv:104.7-104.94 step 2
      DONE (FAIL, rc=2)                                      12 s

The lane control fault fails a supporting property of the induction, the
count after the wake, at step 3 of the base case, before the gate property
itself is reached. The drain fault fails the kept copy's zero ``D`` register
on the first edge after the wake, before any output differs.

What remained open
~~~~~~~~~~~~~~~~~~

The framer, encoder and interleaver were not covered here. Two steps were
missing for them: a proof that they are idle when the gate closes, and a
proof that an idle unit matches its cleared copy. Run 17 adds both, with the
interleaver's pair offset, and settles mutant 102 as equivalent.
