Pollux-THP interface
====================

This document gives everything that can be seen at the ports and registers of
``pollux_thp``, fully enough to verify the block from. The function behind
the ports is defined in :doc:`plan`. Cycles are counted in rising edges of the
named clock, and an output "changes at edge E" when the register that drives
it loads at E.

Ports
-----

=====================  =====  ======  ===========  ==============================================
Port                   Dir    Width   Clock        Function
=====================  =====  ======  ===========  ==============================================
``core_clk``           in     1                    core clock, 800 MHz or 1 GHz by grade
``core_rst_n``         in     1       async        core reset, active low
``reg_clk``            in     1                    register clock, 100 MHz
``reg_rst_n``          in     1       async        register reset, active low
``in0_tdata``          in     32      core_clk     lane 0 ingress word
``in0_tvalid``         in     1       core_clk     lane 0 word valid
``in0_tlast``          in     1       core_clk     lane 0 last word of a frame
``in0_tready``         out    1       core_clk     lane 0 ready (a register)
``in1_*``              \-     \-      core_clk     lane 1, as lane 0
``tap_data``           in     32      core_clk     tap-link word
``tap_valid``          in     1       core_clk     tap-link word valid
``tap_last``           in     1       core_clk     last word of a tap set
``tap_ready``          out    1       core_clk     tap-link ready (a register)
``out0_sym``           out    10      core_clk     lane 0 precoded symbol, Q5.5
``out0_en``            out    1       core_clk     lane 0 symbol valid
``out1_sym``           out    10      core_clk     lane 1 precoded symbol
``out1_en``            out    1       core_clk     lane 1 symbol valid
``reg_req``            in     1       reg_clk      register request
``reg_write``          in     1       reg_clk      1 for a write
``reg_addr``           in     16      reg_clk      byte address
``reg_wdata``          in     32      reg_clk      write data
``reg_ack``            out    1       reg_clk      acknowledge (a register)
``reg_rdata``          out    32      reg_clk      read data (a register)
``scan_en``            in     1       \-           scan shift enable, 0 in functional use
``scan_in``            in     8       own chain    scan chain inputs
``scan_out``           out    8       own chain    scan chain outputs
=====================  =====  ======  ===========  ==============================================

In functional use ``scan_en`` is 0 and ``scan_in`` is ignored.

Speed grades
------------

The block is built in two speed grades with the same ports, pins, outline
and registers. They differ in the period of ``core_clk``. The 1 GHz grade is
built from release 1.1, so it reads ``REVISION.METAL`` as 0x0 and its
``TAP_EVENTS`` counters wrap, as release 1.1's do, while metal revision 1 of
the 800 MHz grade holds them at 255.

=======  ===========================  ==============  ============  =========  ====================
Grade    Sign-off configurations      ``core_clk``    ``reg_clk``   Line rate  Payload, slower lane
=======  ===========================  ==============  ============  =========  ====================
800 MHz  ``pollux_thp``,              1.25 ns         10 ns         3.2 Gb/s   at least 3,020 Mb/s
         ``pollux_thp_metal1``
1 GHz    ``pollux_thp_1ghz``          1.0 ns          10 ns         4.0 Gb/s   at least 3,775 Mb/s
=======  ===========================  ==============  ============  =========  ====================

Each grade is timed at its own period and simulated at it with ``reg_clk`` at
10.03 ns, so that the phase between the two clocks drifts. The cycle counts
in this document hold at any phase and drift between the two clocks, and at
any ``core_clk`` period from the grade's up to 12.5 ns: every figure counts
edges of the clock that acts, and every crossing takes a level on two agreeing
samples. A grade's setup timing also holds at any longer ``core_clk`` period,
and its hold timing does not depend on the period. The external delays of
every port are the same absolute figures in both grades.

Ingress streams
---------------

``inN_*`` is an AXI4-Stream without side-band signals. A word transfers at a
``core_clk`` edge that samples ``inN_tvalid`` and ``inN_tready`` both high.
``inN_tready`` is high only while lane N is ``ACTIVE``, its frame is not being
closed, the lane has not decided to leave ``ACTIVE`` at the next boundary, and
its buffers have room. It may fall without a transfer. The source
must hold a word until it transfers, as AXI4-Stream requires. ``tlast`` closes
the frame (see :doc:`plan`).

Symbol outputs
--------------

``outN_en`` is high while lane N is ``ACTIVE`` or ``TRAIN`` and low while it
sleeps. Every cycle with ``outN_en`` high carries one line symbol
``outN_sym``, a two's complement Q5.5 value. With ``outN_en`` low,
``outN_sym`` is zero. Blocks follow each other without a gap, so the first
symbol after ``outN_en`` rises is the first symbol of a block, and every
5,440th symbol after it starts another.

Tap link
--------

``tap_data``, ``tap_valid``, ``tap_last`` and ``tap_ready`` form one
valid/ready link for both lanes. A word transfers at a ``core_clk`` edge that
samples ``tap_valid`` and ``tap_ready`` high. ``tap_ready`` is high except in
core reset, so the link never stalls.

A tap set is ``1 + ceil(TAPS / 4)`` words, 5 for ``TAPS = 16``:

=========  ==============================================================
Word       Content
=========  ==============================================================
0          header: bit 0 is the lane, bits 31 to 1 are ignored
1 + w      taps ``T_(4w+1)`` to ``T_(4w+4)``, tap ``4w + 1 + j`` in bits
           ``8j + 7`` to ``8j``, two's complement; bytes past ``TAPS`` are
           ignored
=========  ==============================================================

``tap_last`` is high on the last word of a set. Outcomes:

================================================  ==============================================
Case                                              Outcome
================================================  ==============================================
``tap_last`` on word ``ceil(TAPS/4)``             the set is complete
``tap_last`` on an earlier word                   the set is dropped, ``TAP_EVENTS.DROPPED``
                                                  counts one
no ``tap_last`` on word ``ceil(TAPS/4)``          the set is dropped and counted, and words are
                                                  discarded up to and including the next word with
                                                  ``tap_last``
complete set, lane has no pending set             it becomes the lane's pending set
complete set, lane has a pending set              it replaces it, ``TAP_EVENTS.REPLACED`` counts one
================================================  ==============================================

A pending set is taken at the lane's next decision point whose next block is
``ACTIVE``, and is in effect from that block's first symbol on
(:doc:`plan`). At the ports: let edge ``Eo`` load the first symbol of an
``ACTIVE`` block into ``outN_sym``. A set whose last word transfers at or
before edge ``Eo - 37`` is in effect for that block, unless a later set for the
same lane also transferred by then. A set whose last word transfers at
``Eo - 36`` or later waits for the next ``ACTIVE`` block. A set for a sleeping
or training lane stays pending until the lane's first ``ACTIVE`` block. When a
set is taken in the same cycle as another completes for that lane, the taken
one goes into this block and the new one stays pending, with no count.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``. The requester
raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable,
waits for ``reg_ack``, drops ``reg_req`` and waits for ``reg_ack`` to fall.

1. ``reg_req`` is sampled high at edge E.
2. At edge E + 1 the access is made, ``reg_ack`` rises and, for a read,
   ``reg_rdata`` takes the register's value.
3. ``reg_req`` is sampled low at a later edge F.
4. ``reg_ack`` falls at edge F + 1.

An access therefore completes in a fixed number of cycles and never waits on
the core domain. ``reg_rdata`` holds its value until the next read or a
register reset. A write returns ``reg_rdata`` unchanged.

Registers
~~~~~~~~~

Addresses are byte addresses and every register is 32 bits. An address not
listed reads 0 and ignores writes, and is still acknowledged. Bits not listed
read 0.

==========  ==================  ======  ============  ============================================
Address     Name                Access  Reset         Fields
==========  ==================  ======  ============  ============================================
0x0000      ``ID``              RO      0x5448_01TT   [31:16] 0x5448, [15:8] version 1,
                                                      [7:0] ``TAPS``
0x0004      ``CTRL``            RW      0             [1:0] ``LANE0_REQ``, [5:4] ``LANE1_REQ``
0x0008      ``STATUS``          RO      0             [1:0] ``LANE0_STATE``, [5:4] ``LANE1_STATE``
0x000C      ``SCRATCH``         RW      0             [31:0] free for software
0x0010      ``LANE0_BLOCKS``    RO      0             [7:0] data blocks sent on lane 0, modulo 256
0x0014      ``LANE1_BLOCKS``    RO      0             [7:0] data blocks sent on lane 1, modulo 256
0x0018      ``TAP_EVENTS``      RO      0             [7:0] ``DROPPED``, [15:8] ``REPLACED``,
                                                      [23:16] ``APPLIED0``, [31:24] ``APPLIED1``,
                                                      each 8 bits, as given below
0x001C      ``REVISION``        RO      0x0; 0x1 in   [3:0] ``METAL``, the metal revision
                                        metal
                                        revision 1
==========  ==================  ======  ============  ============================================

State and request codes are 0 ``SLEEP``, 1 ``ACTIVE``, 2 ``TRAIN``. A request
of 3 is stored and read back but acts as ``SLEEP``. ``LANEN_STATE`` is the
state of the block at lane N's precoder input. ``LANEN_BLOCKS`` counts the
boundaries into data blocks. ``APPLIEDN`` counts the sets that lane N has
taken.

How ``DROPPED`` and ``REPLACED`` count depends on the metal revision, which
``REVISION.METAL`` gives:

==========================  ====================================  ==========================
``METAL``                   ``DROPPED`` and ``REPLACED``          ``APPLIED0``, ``APPLIED1``
==========================  ====================================  ==========================
0x0 (release 1.1)           modulo 256                            modulo 256
0x1 (metal revision 1)      up to 255, then held until a core     modulo 256
                            reset
==========================  ====================================  ==========================

A held count reads 0xFF. Software that polls seldom can therefore tell a
burst of bad tap sets from a few. The applied counts keep wrapping, because
software compares them with the sets that it sent. A core reset clears all
four counts in either revision.

``METAL`` is set in metal rather than held in flip-flops. Each bit is driven
by one of a tie-high and tie-low pair placed side by side, so a metal-only
stepping can change it. Release 1.1 reads 0x0 and metal revision 1 reads
0x1. Writes to ``REVISION`` are ignored.

Crossings
~~~~~~~~~

``CTRL`` reaches lane control through the level crossing of :doc:`plan`, and
``STATUS`` and the counters come back the same way. The crossing's output
takes a new value at the third edge of the receiving clock after the first edge
that samples it. A change that meets a sampling edge can be taken by that edge
or the next, so each figure below keeps one cycle for it. A request changes
nothing on its own.

In the table, ``R`` is the ``reg_clk`` edge at which ``reg_ack`` rises for an
access, where ``CTRL`` takes a written value and ``reg_rdata`` a read one.
``S`` is the first ``core_clk`` edge that samples a new ``CTRL`` value, within
one cycle after ``R``. ``Eo`` is the ``core_clk`` edge that loads the first
symbol of a block into ``outN_sym``, as for the tap link, and ``Es`` is the
edge at which ``outN_en`` falls at a boundary into ``SLEEP``. ``Rr`` is the
``reg_clk`` edge at which the synchronized register reset releases.

==================================  ============================================================
Case                                Figure
==================================  ============================================================
decision edge                       edge ``Eo - 36``, at which lane control reads the request
                                    for the block at ``Eo``
``CTRL`` write against the          read there if ``R`` is 5 or more ``core_clk`` cycles before
decision edge                       the decision edge, read at the next decision point if ``R``
                                    is less than 4 cycles before it, either in between
read of ``STATUS`` or a counter     a value that the core held at some time from 5 to 3
                                    ``reg_clk`` cycles before ``R``. Each lane state and each
                                    count crosses on its own, so the fields of one read can
                                    come from different cycles of that window.
core value that holds for less      may never be read, and while values change that fast a read
than 2 ``reg_clk`` cycles           may return the last one that held for 2 cycles
``LANEN_STATE``, ``LANEN_BLOCKS``   change in the core at edge ``Eo - 3``, the boundary of the
                                    block that they describe
``APPLIEDN``                        counts in the core at edge ``Eo - 35`` of the block that
                                    takes the set
``DROPPED``, ``REPLACED``           count in the core one edge after the tap word that causes
                                    the count transfers
core reset                          the core's values are 0 from the edge after the
                                    synchronized reset asserts
read after a register reset         0 up to ``R`` = ``Rr + 4``. The crossings restart from 0 and
                                    sample from ``Rr + 1`` on, so a later read follows the rows
                                    above but returns 0 until two of those samples in succession
                                    have agreed.
request to leave ``ACTIVE``         ``inN_tready`` falls at edge ``S + 5`` at the latest, at most
                                    6 cycles after ``R``. The last word of a frame that the
                                    request closes transfers at that edge or earlier.
request to leave ``SLEEP``          ``outN_en`` rises with the first symbol at edge ``S + 42``,
                                    42 to 43 cycles after ``R``. A wake waits until lane control
                                    has closed the clock gate at ``Es + 4``, so ``S`` counts as
                                    ``Es + 1`` at the earliest. A wake whose first block is
                                    decided ``SLEEP`` ends at a boundary into ``SLEEP``, and the
                                    edge that would have loaded its first symbol counts as
                                    ``Es``. After a core reset, ``S`` is the first edge after
                                    the synchronized reset releases, or later if ``R`` is
                                    later. Both lanes' codes cross as one word, so a change
                                    of ``CTRL`` that is first sampled at the second edge
                                    after the release moves ``S`` of both lanes to that
                                    edge, and the lanes act on the new value only.
``inN_tready`` into ``ACTIVE``      rises at edge ``Eo - 2`` of an ``ACTIVE`` block that follows
                                    a ``SLEEP`` or ``TRAIN`` block, and is low through every
                                    ``SLEEP`` and ``TRAIN`` block before it. It stays low when
                                    lane control has acted on a request other than ``ACTIVE``
                                    (edge ``S + 4``) at edge ``Eo - 3`` or earlier.
==================================  ============================================================

Lane control reads the crossing's output at the decision edge, so a new
``CTRL`` value counts there when it is first sampled at edge ``Eo - 40`` or
earlier. A write 5 cycles ahead is sampled in time even when the first sample
misses it, and a write less than 4 cycles ahead is first sampled after
``Eo - 40``.

Lane control acts on the crossing's output at the next edge, ``S + 4``, where
it stops accepting words or starts a wake. The framer's ready register follows
one edge later. A wake loads the block counter 38 edges ahead of the first
symbol, 2 edges before the decision edge.

The register block loads ``reg_rdata`` at ``R`` from the crossing's output,
which holds the newest value that two successive samples agreed on, the later
of them taken at edge ``R - 3`` at the latest. A value in place 5 cycles before
``R`` has been sampled twice by then, even when the first sample misses it, and
a value that arrives less than 3 cycles before ``R`` has not been sampled. The
core values change at the edges in the table, because the boundary, the take
and the tap words are registered in the core before they are counted.

Resets
------

Each reset asserts and releases through a synchronizer in its own domain.
The ready outputs of the domain fall, and its synchronized reset asserts, at
the third edge of its clock that samples the pin low. The logic is cleared
from the fourth edge on. Release takes the same three edges.

================================  ============================================================
Event                             Outcome
================================  ============================================================
``core_rst_n`` low, minimum       8 ``core_clk`` cycles, with ``core_clk`` running
``reg_rst_n`` low, minimum        4 ``reg_clk`` cycles, with ``reg_clk`` running
core reset asserts                ``inN_tready`` and ``tap_ready`` fall at the edge at which the
                                  synchronized reset asserts. Both lanes stop at the next edge,
                                  from which ``outN_en`` and ``outN_sym`` are 0. Every frame,
                                  block, pending tap set and tap is lost, taps are zero and
                                  counters are 0. A transfer at the asserting edge itself is
                                  accepted and then lost with the rest.
core reset alone                  The register domain keeps ``CTRL`` and ``SCRATCH``. ``STATUS``
                                  reads ``SLEEP`` and the counters read 0 while the core is in
                                  reset. After the release each lane follows ``CTRL`` as if it
                                  had just been written: a lane whose request is ``ACTIVE`` or
                                  ``TRAIN`` wakes.
register reset asserts            ``reg_ack`` falls at the edge ``Ra`` at which the synchronized
                                  reset asserts, and an access in progress is abandoned. A
                                  read or write whose request was first sampled at ``Ra - 1``
                                  is still made at ``Ra``, without ``reg_ack``. ``CTRL``,
                                  ``SCRATCH`` and ``reg_rdata`` return to 0 at edge
                                  ``Ra + 1``, the fourth edge that samples ``reg_rst_n`` low.
register reset alone              The lanes see the request ``SLEEP``, leave ``ACTIVE`` as
                                  described in :doc:`plan` and sleep. Tap sets, pending sets and
                                  counters in the core are kept.
reset released                    An access or transfer may start in the first cycle after the
                                  pin rises. It is accepted once the synchronized reset has
                                  released, since the port is not ready before. A register
                                  request that is high when the register reset releases is
                                  sampled at ``Rr + 1``, and ``reg_ack`` rises at ``Rr + 2``.
================================  ============================================================

Requests that meet
------------------

==============================================  ===============================================
Requests                                        Outcome
==============================================  ===============================================
register write against a status update          independent: ``STATUS`` and the counters are
                                                read-only, a write to them is ignored
two writes to ``CTRL`` before a decision point  the value present at the decision point counts
sleep request against the end of a frame        if the frame closed by ``tlast`` before the
                                                request reached lane control, nothing is padded
                                                beyond that frame's own padding; otherwise the
                                                request closes the frame after the last word
                                                accepted
request against a decision point                by the decision edge figure under Crossings
last word against a decision edge ``D``         the lane counts as empty at ``D`` when every
                                                word that transferred before ``D`` belongs to a
                                                block that has started on the line, no frame
                                                is open and ``inN_tready`` is sampled low at
                                                ``D``, and not otherwise. An open ``tready``
                                                counts as a word on its way, so no word
                                                transfers after a decision edge at which the
                                                lane was empty.
block of words against a decision edge ``D``    when a block's last word (the word with
                                                ``tlast``, or the word that fills slot 2,054)
                                                transfers at edge ``D - 2181`` or earlier, the
                                                block decided at ``D`` is a data block. For a
                                                frame that a leave request closes, edge
                                                ``S + 5`` counts as its last word. The
                                                longest case is a block whose symbols all
                                                follow its last word. That word reaches the
                                                framer's symbol register 3 edges after it
                                                transfers, the encoder sends the block's 2,176
                                                RS symbols from the next edge on, and the
                                                pair's full flag is set one edge after the
                                                last of them.
leave request after the last data block         the block after it takes the requested state,
                                                with no idle block between, when the request
                                                counts at its decision edge. The read side
                                                releases the data block's pair at edge
                                                ``Eo - 102`` of the next block, when it fetches
                                                the last group, so the lane is empty by the
                                                decision edge.
tap set against a swap                          by the ``Eo - 37`` rule above
tap set against another for the same lane       the later one replaces the earlier, counted
two lanes' sets on the link                     sets are independent, in the order sent
a reset against a transfer                      see Resets
==============================================  ===============================================
