Mutant 102 proved equivalent
============================

Mutant 102 drops the one-cycle clear that lane control raises when it wakes
a sleeping lane, so the lane's framer, RS encoder, interleaver, mapper and
precoder keep the state they had when the gate closed. Run 15 proved the
lane control, mapper and precoder steps of its equivalence and left the
framer, encoder and interleaver open. Run 17 closes them, so no input
sequence can make the mutant change an output of ``pollux_thp``. Every run
below is part of ``make mutant-checks``, which ran at ``41270f1`` with
``BUILD_DIR=/var/cache/pollux_build/mutchk``: 35 proofs and 4 testbench
runs reached their verdicts in 163 s, four runs at a time.

The argument has two halves that meet on one idle predicate P. In P the
framer's port, queue, bit buffer and block state are empty (``bits`` and
``count`` 0, ``slot`` and ``word_count`` 0, no frame open or closing), the
encoder is at position 0 with a zero remainder, the interleaver's write side
is at rest with ``full`` 0, its read side is empty (no fetch, no next group,
``current_pairs`` 0) and its three pair pointers (``fill_pair``,
``write_pair``, ``read_pair``) hold one common value X, and the mapper is in
``SLEEP`` without data or take. Port and queue words, ``word``,
``current_word``, the bank addresses, the SRAM wrappers and the macro
contents are free.

* Every wake of the mutant finds its lane in P (``wake_drain``).
* From P, with X free, the mutant's units give the same outputs as units
  cleared at the wake, until the next wake (``wake_idle_miter``).

Before the first wake the two designs are the same, and at each later wake
the first half applies again, so the two halves cover every cycle. Equal
busy flags and ``data_ready`` keep lane control equal in both designs, and
equal mapper outputs let run 15's precoder proofs close the chain.

Runs
----

All proofs are k-induction with ``smtbmc yices``. A pass logs
``successful proof by k-induction`` and ``DONE (PASS, rc=0)``.

==========================  ================================================================  =====  ====
Run                         Claim                                                             Depth  Time
==========================  ================================================================  =====  ====
``wake_drain``              mutant lane: P holds in every cycle with the gate closed and the  3      4 s
                            core out of reset, and every check of the interleaver, lane
                            control and mapper holds
``wake_drain``              the same on the design as it is                                   3      4 s
``wake_drain_lane0``        the mutant's lane 0, on request bits [1:0]                        3      4 s
``wake_drain_encoder``      the remainder is 0 at position 0                                  2      1 s
``wake_drain_framer``       the bit buffer is 0 above its fill level                          2      1 s
``wake_idle_miter``         idle units from P match cleared units at every edge after the     3      41 s
                            wake
``wake_idle_same``          the miter with both copies cleared and X = 0                      3      42 s
``wake_idle_written``       every macro read after the wake finds a location written after    6      1 s
                            it, and the bank check holds
``wake_idle_fill``          the fill side writes only a free pair                             4      1 s
``wake_idle_read``          lane control, interleaver and mapper from reset: the read side    4      2 s
                            keeps pace and the mapper maps data only from a current group
``wake_idle_read``          the same on the mutant                                            4      2 s
``wake_idle_lane``          lane control's outputs are low in the clear cycle, and the gate   4      0 s
                            closes only with ``accept`` low
``wake_idle_mapper``        the mapper stays quiet after a block start without data           3      0 s
==========================  ================================================================  =====  ====

The lane harness of ``wake_drain`` wires lane 1 as the top does: the
request through ``thp_sync``, the core reset through ``thp_reset_sync`` and
the units on a gated clock. The gate is modelled from the clock gate's
state table (a latch open while the clock is low) and turned into a clock
enable by ``formalff -declockgate``, and the script stops if a latch or a
second clock is left. The macros are cut out and their read words are free,
so the data registers drop out of the model. The harness's own counter
relations (the read side as a function of lane control's count, the
mapper's phase, and the data symbols seen by framer, encoder and
interleaver) are proved with the rest. ``abc pdr`` was tried first on this
harness and did not close within 30 minutes.

The miter runs both copies on the gated clock, with lane control's outputs
as free inputs. The kept copy's bank pins are compared with the cleared
copy's under the pair swap (bank b against bank b xor 2X), and a read of
the cleared copy after the wake shares its macro word with the kept copy's
twin bank. That sharing is sound because ``wake_idle_written`` shows that
each such read finds a word the cleared copy wrote after the wake, and the
miter shows that the kept copy wrote the same word to the twin location in
the same cycle.

Assumptions
-----------

=====================================================  ===========================================
Assumption                                             Discharged by
=====================================================  ===========================================
the kept copy meets P at the wake (miter)              ``wake_drain`` with the two unit proofs
lane control's outputs are low in the clear cycle      ``wake_idle_lane``
(miter)
the cleared copy's bank check (miter)                  ``wake_idle_written``
the cleared mapper maps data only from a current       ``wake_idle_read``
group (miter)
shared macro words (miter)                             ``wake_idle_written`` and the miter's pin
                                                       comparison
fill and read checks (``wake_idle_written``)           ``wake_idle_fill`` and ``wake_idle_read``
a pending trailer is taken at once (framer proof)      an assertion of ``wake_drain``
``scan_en`` is 0                                       functional use, as the interface states,
                                                       not proved
``core_rst_n`` is low for two samples or more          the interface asks for 8 cycles, not proved
the run starts in core reset                           power-up reset
=====================================================  ===========================================

A core reset of a single sample is outside the interface and can leave an
SRAM wrapper's read flag set until the next wake. The clear does not touch
that flag in either design, so it does not tell them apart.

``wake_drain`` and ``wake_idle_read`` also prove, on the design as it is,
the four interleaver checks that the proofs of mutants 0 and 107 take as
assumptions (run 15), under the first two assumptions of the last three
rows. Those assumptions are now discharged at the lane, not only by the
bench's simulations.

Faults
------

Each proof was seen to refute a fault patch from ``tests/cases``, and
``make mutant-checks`` fails unless each fault run ends with a failed
assertion.

===============================  ==================================================  ==========================================
Run                              Fault                                               First failed assertion
===============================  ==================================================  ==========================================
``wake_drain``                   lane leaves ACTIVE with the interleaver busy        write side at rest (line 425), induction
``wake_drain``                   last group one pair longer than the mapper takes    ``current_pairs`` (line 362), induction
``wake_drain_encoder``           remainder kept through the parity                   line 46, induction
``wake_drain_framer``            a symbol leaves the buffer by a 9-bit shift         line 55, induction
``wake_idle_miter``              framer keeps ``fill_pair`` through reset            line 313, base case step 1
``wake_idle_miter``              interleaver keeps ``reading`` through reset         line 357, base case step 1
``wake_idle_miter``              ``data_ready`` reads pair 0                         ``data_ready`` output (line 286), induction
``wake_idle_written``            ``full`` kept through reset                         line 107, base case step 1
``wake_idle_fill``               framer ignores ``full`` at a block start            line 119, induction
``wake_idle_read``               promote only after the group is empty               lines 199 and 206, induction
``wake_idle_lane``               ``accept`` follows the request alone                line 50, base case step 2
``wake_idle_mapper``             block start keeps the data flag                     line 43, base case step 1
===============================  ==================================================  ==========================================

Lane testbench
--------------

``wake_idle_diff_tb.sv`` runs the original lane and the mutant's side by
side through 8 wakes, with the macros' simulation model filled with random words,
and compares the port ready, the mapper's outputs, the gate and the state
in every cycle. It is not a proof, and it is kept because it exercises the
pair offset with real macros::

    wake_idle_diff: 185730 cycles, 439 words, 8 wakes, 1 with the mutant's pairs offset, 43520 data symbols mapped
    wake_idle_diff: 0 differences, 0 wakes outside the idle predicate, 0 requests for SLEEP not met
    wake_idle_diff: PASS

With ``wake_idle_ready_fault.patch`` on both designs it reports 431,192
differences and fails.

What was not done
-----------------

``wake_drain`` runs on lane 1's wiring, and ``wake_drain_lane0`` runs the
same harness on lane 0's request bits ([1:0]) on the mutant, with the busy
fault refuted there too. Both were added at ``0ec92d1``, where the whole
check gave 37 proofs and 4 testbench runs in 140 s. The other runs take no
lane wiring. No proof
covers scan mode, and none includes the precoder, which rests on run 15's
proofs.
