Mutant survivors of the port-level bench
========================================

The sign-off's mutant check of run 13 left four survivors that the port-level
bench does not catch. Run 15 answers three of them with a check of their own
under ``tests/mutants`` and leaves one open. You run every check with::

    make mutant-checks

which writes its log to ``$(BUILD_DIR)/mutant_checks.log`` and exits non-zero
when any run misses its verdict. The runs below were made on db24b9c with
``BUILD_DIR=/var/cache/pollux_build/h2/build`` and took 15 s together.

=======  ====================================================  ===================  ==================================
Mutant   Change                                                Can change outputs   Answer
=======  ====================================================  ===================  ==================================
0        ``bank[0].memory.read_pending`` stuck at 1            no                   proved equivalent
107      ``write`` stuck at 0 in ``bank[2]``'s load flag        no                   proved equivalent
106      two-sample agreement of ``lane1_state_crossing`` off  yes                  killed by the skew testbench
102      no clear of lane 1's units at wake                    not settled          open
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
``pollux_thp`` is unchanged. Note that the input rules are not proved at the
block level. They are the interleaver's own assertions, which every run of
the port-level bench checks.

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

This mutant is open. Without the clear at wake, lane 1's framer, encoder,
interleaver, mapper and precoder keep the state they had when the gate
closed. A lane leaves ACTIVE only when the framer, encoder and interleaver
report idle, so at sleep the encoder's remainder is zero, the fill side is
empty and the read side has handed out its last pair. The differences that
remain are the pair pointers (which may both be 1 instead of 0, and the pairs
are symmetric), stale data registers that are written before they are used,
and the precoder's transposed chain, which still holds products of the last
symbols when the gate closes six symbols into the SLEEP block. After a wake
the lane runs some 35 quiet symbols before the next block starts, and in
QUIET the chain drains in 17 edges while ``out1_sym`` stays 0.

This reading suggests that the mutant changes no output, but no formal run
confirms it, and the sign-off's own proof of it stopped undecided at 8 frames.
A proof needs the whole lane in context, with invariants that tie the framer's
slot count to the encoder and interleaver counters and hold the lane idle
whenever its gate is closed. That proof was not attempted in this run.
