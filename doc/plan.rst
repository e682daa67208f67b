Pollux-THP specification
========================

Pollux-THP is the forward-channel transmit datapath of an automotive camera
serializer. It takes two 32-bit AXI4-Stream packet streams, protects each with
an RS(544,514) code over GF(2^10), interleaves four codewords at a time through
SRAM, maps the result onto PAM-16 line symbols and precodes them with a
Tomlinson-Harashima precoder whose taps come from the back-channel receiver.
You harden it as one flat ASAP7 block, ``pollux_thp``, at 800 MHz, with about
48,000 cells and eight ``fakeram_256x64`` macros.

Ports, registers and the outcome of every request are given in
:doc:`interface`. This document defines the function bit for bit, then the
clocking, floorplan and budgets.

Lanes
-----

The block has two identical, independent lanes. Each lane contains these units,
in data-flow order.

================  ======================  ==========================================  ===============================
Unit              Module                  Function                                    Rate
================  ======================  ==========================================  ===============================
Ingress framer    ``thp_framer``          AXI4-Stream to 10-bit symbols, padding,     up to one word in per cycle,
                                          block trailer                               one symbol out per cycle
RS encoder        ``thp_rs_encoder``      systematic RS(544,514), 30 parity symbols   one symbol per cycle
Interleaver       ``thp_interleaver``     four codewords through four SRAM banks      0.4 symbols per cycle out
Mapper            ``thp_mapper``          10-to-4 gearbox, Gray map, idle and         one line symbol per cycle
                                          training patterns, block counter
Precoder          ``thp_precoder``        feedback sum of ``TAPS`` past outputs,      one line symbol per cycle
                                          fold into [-16, +16)
Lane control      ``thp_lane_ctrl``       link state, block decision, clock gate,     always clocked
                                          sleep and wake
================  ======================  ==========================================  ===============================

Shared units are the tap-link receiver ``thp_tap_rx`` with the pending tap
sets, the register block ``thp_regs`` on ``reg_clk``, and the wrappers
``thp_sync``, ``thp_reset_sync``, ``thp_clock_gate`` and ``thp_sram_256x64``.

``TAPS`` is the only sizing parameter of the top. It is 20, chosen at the
first synthesis to bring the block nearest 48,000 cells (see the run table),
and it is never overridden below the top.

Sizes and rates
---------------

================================  =====================================================
Quantity                          Value
================================  =====================================================
RS symbol                         10 bits, GF(2^10)
Codeword                          544 symbols (514 data, 30 parity), 5,440 bits
Block                             4 codewords, 2,176 RS symbols, 21,760 bits
Line symbol                       4 bits, one PAM-16 level
Block on the line                 5,440 line symbols, 6.8 us at 800 MHz
Payload slots in a block          2,055 symbols (the 2,056th data symbol is the trailer)
Payload bits in a block           20,550
Line rate per lane                3,200 Mb/s
Payload rate per lane             20,550 / 5,440 x 800 MHz = 3,022.06 Mb/s
Fill rate                         one RS symbol per cycle, a block in 2,176 cycles
================================  =====================================================

The fill side runs 2.5 times faster than the line, so at full load the framer
accepts 642.2 words per block and ``tready`` is high about 12% of the time.

Framer
------

Bit order
~~~~~~~~~

The payload of a frame is one bit stream. Bit ``i`` of an accepted word
(``tdata[i]``) is stream bit ``32w + i`` for the frame's ``w``-th word, so bit 0
goes first. Stream bits fill payload slots in order, and bit ``j`` of a slot's
symbol is the ``j``-th stream bit that it takes. Words are packed straight
across packet and codeword boundaries, and across blocks.

Payload slots and the trailer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A block has 2,056 data symbols, the 514 data symbols of codeword 0, then of
codewords 1, 2 and 3. Data symbols 0 to 2,054 are payload slots. Data symbol
2,055 (symbol 513 of codeword 3) is the trailer:

* 1,023 when no frame ends in the block,
* otherwise the number of words whose last bit lies in the block (0 to 643).

A receiver therefore finds the end of a frame, and every bit after it up to
the trailer is padding.

Frames and padding
~~~~~~~~~~~~~~~~~~

``tlast`` marks the last word of a frame, which is a burst of packets between
link sleeps (for example one video frame), not each packet. A frame is closed
by the word with ``tlast``, or by lane control when software asks the lane to
leave ``ACTIVE`` while the frame is open. A frame is open when at least one of
its words has been accepted and it has not been closed. Closing a frame pads
the rest of its block:

1. The bits of the symbol that holds the frame's last bit, after that bit, are
   zero.
2. Every later payload slot of the block holds a pad symbol.
3. The trailer holds the word count.

Pad symbols are taken from the pattern generator (below), restarted with the
seed at the first pad symbol of each block, ten bits per symbol, first bit to
symbol bit 0. A frame that ends exactly at the end of slot 2,054 has no pad
symbol. A close request while no frame is open does nothing. The next frame
starts at payload slot 0 of a new block.

A block is finished as soon as slot 2,054 is filled, so the trailer never
waits for the next word. When a frame's words fill slot 2,054 exactly without
``tlast`` and a close request follows, the frame is still open with no bits
in the new block. The close then sends a block of pad symbols with trailer 0,
which tells a receiver that the frame ended with the previous block.

The framer never stalls the line. It stops accepting while its downstream path
is full, with ``tready`` low.

RS encoder
----------

The field is GF(2^10) with the primitive polynomial x^10 + x^3 + 1, and alpha
is the root x. The generator is

    g(x) = (x - alpha^0)(x - alpha^1) ... (x - alpha^29).

A codeword's data symbols ``m_0 .. m_513`` (in the order the framer delivers
them) form m(x) = sum of m_j x^(543 - j). The parity is
p(x) = m(x) mod g(x) = sum of p_i x^i for i = 0 to 29, and the codeword is
m(x) + p(x). Symbols go out highest degree first, so codeword symbol ``k`` is
``m_k`` for k < 514 and ``p_(543 - k)`` after. Every codeword has zero
syndromes c(alpha^i) for i = 0 to 29, which the model's self-test checks.

Interleaver
-----------

Each lane has four banks of 256 words of 64 bits. Banks 0 and 1 are pair 0,
banks 2 and 3 pair 1. Block ``b`` after a wake is written into pair
``b mod 2``. Codeword ``c`` of a block in pair ``p`` goes into bank
``2p + (c >> 1)`` at word ``128 (c & 1) + w`` for w = 0 to 90. Word ``w``
holds codeword symbols ``6w`` to ``6w + 5``, symbol ``6w + j`` in bits
``10j + 9`` to ``10j``. Bits 63 to 60 of every word, and the two slots after
symbol 543 in word 90, are written as zero.

The read side sends ``cw0[k], cw1[k], cw2[k], cw3[k]`` for k = 0 to 543, so a
block is 2,176 RS symbols. It fetches a group (word ``k / 6`` of each
codeword, two reads from each bank of the pair) and holds the 24 symbols while
the next group is fetched.

Each pair has a full flag. The fill side sets it when it writes the pair's
last word. The read side clears it when it has fetched the pair's last group.
The fill side waits, with ``tready`` low, while the next pair in order is full.
A pair is read only while it is full, so no bank is read and written in the
same cycle.

Mapper
------

The RS symbols of a data block form one bit stream, bit 0 of each symbol
first. Each line symbol takes the next four bits as a group ``G``, first bit
to ``G`` bit 0. The level index ``i`` (0 to 15) is the number whose Gray code
is ``G``, that is ``i ^ (i >> 1) = G``, and the level is ``x = 2i - 15``.
Adjacent levels therefore differ in one bit of ``G``. A data block is exactly
5,440 line symbols.

Pattern generator
~~~~~~~~~~~~~~~~~

Idle blocks, training blocks and padding use PRBS-11, x^11 + x^9 + 1. The
state ``s[10:0]`` starts at all ones. Each step produces
``b = s[10] ^ s[8]`` and shifts ``s = {s[9:0], b}``. The generator restarts
from the seed at the start of each block (each block's first pad symbol for
padding).

* Idle block: line symbol ``n`` takes the four bits ``4n`` to ``4n + 3`` as
  ``G`` (first bit to ``G`` bit 0), mapped as data.
* Training block: line symbol ``n`` is +15 when bit ``n`` is 1 and -15 when it
  is 0.
* Pad symbol: ten bits each, as in the framer.

The longest run of one level is three symbols in an idle block and eleven in a
training block.

Block cadence and link states
-----------------------------

While a lane runs, the line is a continuous sequence of 5,440-symbol blocks.
The mapper's block counter ``c`` (0 to 5,439) numbers the symbol at the
precoder input. A boundary is the cycle with ``c = 0``. Every state change and
tap swap happens at a boundary.

==========  ================================  ====================================  ===========
State       Line                              Precoder                              Lane clock
==========  ================================  ====================================  ===========
``SLEEP``   ``outN_en`` low, ``outN_sym`` 0   output 0, history zero                gated
``ACTIVE``  data and idle blocks              feedback on                           running
``TRAIN``   training blocks                   feedback off, output is ``32x``       running
==========  ================================  ====================================  ===========

Decision point
~~~~~~~~~~~~~~

Everything about the next block is fixed at the decision point, the cycle with
``c = 5440 - L`` where the decision lead ``L`` is 32 symbols. ``L`` is at
least ``TAPS + 2`` for every allowed ``TAPS``, which the staggered tap swap
needs, and it covers the read side's fetch of the first group. At the decision
point lane control takes the synchronized request (see :doc:`interface`) and
sets the next block:

==============  ===========================================  =====================================
Current state   Condition at the decision point              Next block
==============  ===========================================  =====================================
``ACTIVE``      request ``ACTIVE``                           ``ACTIVE``, data if the next pair is
                                                             full, else idle
``ACTIVE``      other request, lane not empty                ``ACTIVE``, data or idle as above
``ACTIVE``      other request, lane empty                    the requested state
``TRAIN``       any request                                  the requested state
``SLEEP``       any request (lane awake)                     the requested state
==============  ===========================================  =====================================

A lane is empty when no frame is open, no symbol is between the framer and the
SRAM, and neither pair is full. ``ACTIVE`` with an empty lane and an
``ACTIVE`` request gives an idle block. Request code 3 counts as ``SLEEP``.

A request that reaches lane control after the decision point waits for the
next one. A block's state and content therefore never depend on a request
that came less than ``L`` symbols before its boundary.

Leaving ACTIVE
~~~~~~~~~~~~~~

When the synchronized request is not ``ACTIVE`` while the lane is ``ACTIVE``,
``tready`` falls and lane control closes the open frame. The lane keeps
sending data blocks until it is empty, then changes state at the next decision
point. The cost is at most one padded block per frame.

Sleep and wake
~~~~~~~~~~~~~~

At a boundary into ``SLEEP`` the precoder outputs zero with ``outN_en`` low.
Lane control closes the lane's clock gate once the quiet symbol has reached
the output register, 7 cycles after the boundary. While the lane
sleeps, only its lane control keeps running.

When the request leaves ``SLEEP``, lane control opens the gate, clears the
lane's framer, encoder, interleaver pointers and flags, mapper and precoder
history, and starts the block counter so that the first boundary comes 35
cycles later (``L`` plus 3), with the first symbol at the output 38 cycles
after the wake (:doc:`interface`, Crossings). Until that boundary the lane is still in
``SLEEP`` and its outputs stay quiet. The first block after a wake uses pair 0
for its data. In practice it is idle, since ``tready`` rises only with the
first ``ACTIVE`` block.

Precoder
--------

Formats
~~~~~~~

Taps ``t_k`` (k = 1 to ``TAPS``) are Q1.7, signed 8-bit integers ``T_k`` with
value ``T_k / 128``. Precoded symbols are Q5.5, signed 10-bit integers ``Y``
with value ``Y / 32``. A mapped level ``x`` is an odd integer from -15 to +15.

Output
~~~~~~

The feedback sum of output ``n`` is exact:

    S[n] = sum over k = 1 .. TAPS of T_k * Y[n - k]

with 12 fraction bits. In an ``ACTIVE`` block,

    Y[n] = wrap( 32 x[n] - floor((S[n] + 64) / 128) )

where wrap reduces modulo 1,024 into -512 to 511 (values -16 to +16, the
upper end open). Rounding is half up. Because
``-floor((S + 64)/128) = floor((63 - S)/128)``, the same output is

    Y[n] = bits 16 to 7 of (4096 x[n] + 63 - S[n])

in two's complement modulo 2^17. Only bits 16 to 0 of the products and of the
sum reach the output, so the hardware keeps them 17 bits wide, while the model
keeps S exact. In a ``TRAIN`` block ``Y[n] = 32 x[n]``. In a ``SLEEP`` block
``Y[n] = 0``. Every output, of every state, enters the history. A wake clears
the history to zero.

Because ``32x`` lies in -480 to 480, a receiver recovers ``x`` exactly from
``Y`` and the past outputs: ``(Y[n] + floor((S[n] + 64)/128))`` reduced modulo
1,024 into -512 to 511 is ``32 x[n]``.

Transposed sum
~~~~~~~~~~~~~~

The direct form, with all products in one cycle, does not close at 800 MHz.
The sum is built in transposed form. Register ``a_k`` for k = 3 to ``TAPS``
adds ``T_k * Y`` to the previous value of ``a_(k+1)``, so each older product
has a cycle of its own. The last stage folds in the input and registers, in
carry-save form,

    D = 4096 x + 63 - a_3 - T_2 * Y

which is everything but the newest product of the next output. The loop that
remains is the first tap alone:

    Y[n+1] = bits 16 to 7 of (D[n] - T_1 * Y[n])

``T_1 * Y`` and ``T_2 * Y`` are selections of precomputed multiples of the
tap by the radix-4 recoded bits of ``Y``, reduced with the carry-save ``D`` and
one 17-bit carry-propagate add. The multiples change only at a tap swap, so
they are registers loaded with the taps. The products of ``T_3`` to
``T_TAPS`` have ``k - 1`` cycles of slack and are pipelined within it. The
``Y`` register is duplicated, one copy for the ``T_1`` and ``T_2`` selections
and one that fans out to the other products and the output register, and the
copies keep their names through synthesis.

This is the state-space rewriting of recursive filters in *Parallel Image
Processing with the Block Data Parallel Architecture* (Section IV-A). The same
paper shows that a feedback cycle bounds the sample period and cannot be split
(Section IV-D). The one-tap loop is that bound here, and no multicycle or
false path touches it.

A mapped symbol registered at the precoder input at cycle ``c`` produces ``D``
at ``c + 1``, ``Y`` at ``c + 2`` and the output register at ``c + 3``, inside
the 4-cycle limit.

Tap swap
~~~~~~~~

A complete tap set for a lane (see :doc:`interface`) becomes the lane's
pending set. At a decision point whose next block is ``ACTIVE``, a pending set
is taken: it is copied into the precoder's staging registers and the lane has
no pending set until another arrives. The taken set is in effect for every
output of that block and of later blocks until the next swap, for every tap,
so ``Y[B]`` of the block's first symbol ``B`` uses the new ``T_1`` to
``T_TAPS``. Outputs before ``B`` use the old set. ``TRAIN`` and ``SLEEP``
blocks take no set. After a reset the taps are all zero.

In the transposed sum the product of ``T_k`` with ``Y[B - k]`` is formed
``k - 1`` cycles before ``B`` needs it, so the swap is staggered along the
chain. ``T_TAPS`` switches first and ``T_1`` last, each in the cycle that forms
its product with ``Y[B - k]``. Since the set is copied at the decision point,
``L`` cycles before ``B``, a set that completes later waits in the pending
registers for the next boundary into an ``ACTIVE`` block.

Timing budgets
--------------

Loop
~~~~

At SS, 0.63 V and 100 C the period of 1,250 ps, less 40 ps of setup
uncertainty, about 75 ps of clock-to-output and setup, and 5% late derate,
leaves about 1,080 ps of logic and wire for each loop stage. The ``T_1`` loop
(Booth selection, 7-input carry-save reduction, 17-bit add) is estimated at
600 to 700 ps. The ``Y`` to ``D`` stage has the same selection plus the
three-input carry-save step. The lane clock gate delays both ends of the loop
alike, so it adds no skew there.

Ports
~~~~~

==========================================  ======  ============  ==================
Interface                                   Edge    Clock         External delay
==========================================  ======  ============  ==================
``inN_tdata/tvalid/tlast``, ``inN_tready``  west    core_clk      500 ps in and out
``tap_*``                                   west    core_clk      625 ps in and out
``outN_sym``, ``outN_en``                   east    core_clk      560 ps out
``reg_*``                                   north   reg_clk       5 ns in and out
``scan_in``, ``scan_out``                   south   own chain     30% of the period
==========================================  ======  ============  ==================

Every input goes into a register beside its pin, and every output comes from
one, so each port path has the rest of the period (750 ps for the ingress,
625 ps for the tap link, 690 ps for the symbols) less uncertainty and the
port register's skew against the clock's mean arrival. The tree keeps every
port register within 62.5 ps (5%) of the mean arrival of ``core_clk`` in
``func``.

Clocks and modes
----------------

==============  =============  ============  ===========  ===================
Clock           Pin            ``func``      ``shift``    Uncertainty setup /
                                                          hold
==============  =============  ============  ===========  ===================
``core_clk``    south edge     1.25 ns       10 ns        40 / 8 ps
``reg_clk``     north edge     10 ns         10 ns        300 / 8 ps
==============  =============  ============  ===========  ===================

``reg_clk`` is asynchronous to ``core_clk``. The modes are ``func`` and
``shift``. ``scan_en`` is held by case analysis in each mode (0 in ``func``,
1 in ``shift``) and has no port budget. One ``thp_clock_gate`` per lane sits
near the ``core_clk`` root for sleep, and synthesis infers further gates on
enabled register groups. Every gate's test enable is ``scan_en``.

Eight scan chains are balanced within 10% and cross clocks only through a
lockup latch. No chain ends on a synchronizer's first stage. The reset
synchronizers stay out of the chains, so that shifting never moves a reset.
With the reset pins held high they hold their value through a shift.

Resets
~~~~~~

Each reset input passes through ``thp_reset_sync`` in its own domain, a
two-stage synchronizer followed by the register that drives the domain's
synchronous reset. Assertion and release are both synchronized, so no output changes
except after a clock edge. ``tready``, ``tap_ready`` and ``reg_ack`` are
registers that fall at the edge at which their domain's synchronized reset
asserts, and the logic behind them is cleared at the next edge. No port
therefore accepts a transfer while the logic behind it is in reset. Every
register resets synchronously, because ASAP7 scan flip-flops have no
asynchronous reset. The lane gates are forced open during core reset so that
the reset reaches every lane register. What each reset alone does, and its
minimum length, is in :doc:`interface`.

Crossings
~~~~~~~~~

Every value that crosses between ``reg_clk`` and ``core_clk`` is a level held
in a register of the sending domain. Each bit passes through a two-stage
``thp_sync``, and the receiving side accepts a word only when two successive
synchronized samples agree. A word that changes is sampled mixed in at most
one cycle, so no mixed value is ever accepted, and the last value written is
always accepted within four cycles of the receiving clock. Counters cross in
Gray code, so that a sample taken while one counts is the old or the new
value. There are no toggles and no forced captures, so the state after either
reset does not depend on the history of writes.

Floorplan
---------

The outline was fixed at RTL freeze. It is a 1.5:1 rectangle at 54% starting
utilization, derived once from the frozen synthesis (47,450 cells, 6,247.8
um2 of cells and 5,617.9 um2 of macros, as the floorplan stage reads them):

* core area at 54%: (6,247.8 + 5,617.9) / 0.54 = 21,973.5 um2;
* core height: the square root of 21,973.5 / 1.5 is 121.03 um, rounded to a
  multiple of 2.16 um (whole rows and M4 tracks at both SRAM rows): 120.96 um;
* core width: 21,973.5 / 120.96 = 181.66 um, rounded to a multiple of
  0.432 um (the site and the M5 pitch): 181.872 um;
* die: the core with a 2.16 um margin all round, 186.192 x 125.28 um,
  23,326.1 um2, inside the specification's outline goal of 23,330 um2.

The floorplan stage draws this outline whatever the synthesis, prints the
starting utilization that results (53.94% for the frozen synthesis) and stops
with a plain message when a netlist needs more than 54.5% of the core, the
floorplan rule's tolerance, rather than draw a larger die. Data flows west to
east in two horizontal halves, lane 0 on top.

* Each lane's four SRAMs stand in a row flush with its own edge (lane 0 north,
  lane 1 south), near the west edge but clear of the ingress registers.
* Each bank pair faces across a 15 um vertical channel, bank ``2p`` mirrored
  and bank ``2p + 1`` not, so that both banks' pins face the channel, which
  holds that pair's interleaver logic and the hold buffers of its pins.
  Channels under 14 um get no tap cells.
* The band between the SRAM rows holds the framers, encoders, tap receiver and
  lane control.
* The mappers and precoders fill the core east of the SRAM rows, about a third
  of its width over its full height, each lane's precoder beside its own output
  pins.
* The register block sits at the north-east corner under the register pins.
* ``core_clk`` enters on the south edge below the channel between lane 1's
  banks 2 and 3. Its trunk runs up that channel to the die centre, where the
  two lane clock gates stand and the always-clocked branch (lane control, tap
  receiver, synchronizers) begins.

Signals route on M1 to M7. M8 and M9 carry the supply mesh that forms the
block's supply pins for the top level. Their straps are 1.6 um wide at a
5.4 um pitch for each net, because M9 is thin and most of the static drop
lies in that mesh.

Power
-----

Power and static IR drop are judged at SS, so 3% is 18.9 mV of 0.63 V. Feed
points lie on M9 at a 40 um bump pitch for each rail, an assumption about the
top level that the integration notes state. Each SRAM counts as 1.2 mW
(estimate, abstract model). The precoders put about two thirds of the cell
power into the east third of the core, near 3 W/mm2, so the straps are sized
for that region and checked against the placed power map.

In sleep only the clock root, the lane control, the tap receiver, the
synchronizers and the register block stay clocked. The idle power is
estimated at a few percent of full load, against the 15% limit, and a script
measures it from the sleep and sustained bench runs at the power check's
corner.

Synthesis maps in LVT. The ECO stage moves cells that keep 325 ps of slack at
SS to RVT, the synchronizers' flip-flops included. Clock gates, clock-tree
cells and spares stay LVT. SLVT is used only where the loop needs it, within
25% of cells.

Spare cells
-----------

The base layers carry spare-cell islands, so that a logic fix after tape-out
can be made in metal alone. Each island holds the gates and flip-flops for a
small fix of the logic around it. The fixes that the spares must serve, and
what each costs, are these.

==============================================  =========================  =====  =====
Fix                                             Clock                      Gates  Flops
==============================================  =========================  =====  =====
an 8-bit counter saturates instead of wrapping  ``core_clk``, ``reg_clk``  7      0
a register field's reset value changed          ``reg_clk``                2      0
a register's address decode changed             ``reg_clk``                3      0
a control level inverted or gated               any                        1      0
one register stage added on a control path      any                        1      1
an output held by an added term                 lane's gated branch        11     1
==============================================  =========================  =====  =====

The counter fix is a match on the count and a gate on its enable, in the tap
receiver or the register block. The match on an 8-bit value takes five
gates, and the gate on the enable one more, with an inverter where synthesis
forms the enable in both polarities. The table gave five gates for this fix
until metal revision 1 used it, which took six and seven. The reset value takes an OR with the reset
for each bit, and the decode takes inverters and one XOR on the compare. The
added stage is the flip-flop and the gate that resets it. The held output
covers ``outN_en`` and the ten ``outN_sym`` bits, with the term registered.

Every island has the same mix, so that any of these fixes can be made from
the nearest one. It holds 19 gates: three NAND2 and three NOR2, two INVx1 and
one INVx2, one each of NAND3, NOR3, XOR2, XNOR2, AOI21, OAI21, AOI22 and
AO22, and one each of BUFx2 and BUFx4. The kit has no multiplexer cell, so
AO22 with an inverter on its select serves as one. The island also holds two
scan flip-flops (SDFHx1), four tie-low cells and one tie-high cell, 26 cells
in all. The gates are of drive x1 (x2 and x4 for one inverter and one buffer,
to drive a longer wire), like most of the logic that they would patch. Every
spare is LVT, the threshold that synthesis maps to, so that a spare on a
fixed path is at least as fast as the cells around it. A threshold is a base
layer and cannot be changed by a metal fix.

Islands are placed after global placement, 27 of them, with 702 spare cells
in all (1.5% of the 47,504 cells of synthesis) and 80.3 um2:

* A six by four grid covers the core at a pitch of 30.3 um by 30.2 um. Each
  grid point gets an island at the nearest free place within 25 um. The four
  points over the inner banks of the bank pairs have no room that near and
  get none.
* The register block has two islands in its fence, at a quarter and three
  quarters of its width.
* The tap receiver and each lane control have an island at the centre of
  their cells, and each lane has one beside the registers that drive its
  output ports.

An island is never placed in a bank channel or over a macro's halo, nor
within 2 um of a precoder loop cell (the fan-in of the loop registers back to
the registers that start it) as global placement leaves them, so that it
never lengthens a loop wire. Legalization may later set a loop cell beside an
island. With this plan every cell outside the bank pairs lies within 24 um of
an island, a cell of the register block in its fence within 12 um, and a
cell in a bank channel within 50 um. The hold buffers that the repair adds
to the register block outside its fence count under the first bound. Each centre island lies within 10 um of the centre it
serves.

Each island's two flip-flops are clocked from the branch of the logic around
it. A grid island has both on the gated branch of the lane whose half it lies
in. The register islands have two on ``reg_clk``, the tap receiver and lane
control islands two on the free ``core_clk`` branch, and each output island
two on its lane's gated branch. The free branch's spare flip-flops stay
beside the free branch's own registers, because one in a corner island makes
a clock leaf that spans half the core. The clock
tree is built without them, as without the SRAMs, and each is then hung on
the nearest leaf of its own branch, so that it arrives with the registers of
that leaf. Left to the tree builder, a spare far from the other sinks of its
branch made a leaf that spanned half the core. Their data, scan enable and scan input are tied low. They stay
out of the scan chains, so that their outputs stay unloaded and the eight
chains keep their lengths, within 10% of each other. A fix that uses one
can join it to a chain in the same metal change, because it is a scan
flip-flop.

Every spare input is tied to a tie-low cell of its own island, never to a
rail, so that a metal change can free it. A tie cell holds at most 12
inputs. The tie-high cell is left unloaded for a fix that needs a 1. Spare
outputs drive nothing. The flow places the islands as fixed cells and marks
their gates, tie cells and tie nets dont_touch when it adds them, and the
flip-flops once the clock tree is built, because the tree builder stops on a
dont_touch flip-flop. No later repair, buffering or threshold swap touches
them. A typical fix changes the signal wires on M2 to M5 and the vias V1 to
V4, where the signal routing of the block lies. A spare's pins are on M1, so
the router's M1 access patches at those pins may change too. The layers below
M1 never change.

The register block's ``REVISION`` register gives the metal revision
(:doc:`interface`). Each of its bits has its own tie-high and tie-low cell,
placed side by side in the register block, and is wired to one of them, so a
stepping moves the bit's connection from one cell to the other in metal.

The spare check of the sign-off holds the final database to this plan: the
islands and their mix, each island's place and each unit's reach, the ties,
the unloaded outputs, the clock branch of each flip-flop, the revision pairs
and their value against the RTL, and every spare unchanged from placement
on. It fails on a removed, resized or swapped spare, an input tied to a rail,
a loaded output and a revision bit moved in metal alone.

Metal revision 1
----------------

Metal revision 1 is release 1.1 with one fix in metal: ``TAP_EVENTS.DROPPED``
and ``TAP_EVENTS.REPLACED`` count up to 255 and hold there until a core
reset, and ``REVISION.METAL`` reads 0x1 (:doc:`interface`). The RTL of the
fix is ``eco/metal1_rtl.patch``, and ``flow/metal1_eco.tcl`` makes it on
release 1.1's final database with spare cells alone.

Synthesis put no clock gate or enable net on the counters. Each count bit's
next state takes the enable inside its own logic, and two gates form the
enable, one in each polarity. For ``DROPPED`` a NOR3 and an OR3 form it, and
both take the inverted accept term (a word is valid and not discarded) on
one pin. For ``REPLACED`` an AND4 takes the true accept term and an OR4 the
inverted one. The enable is the accept term and terms that do not depend on
it, so the fix gates the accept term at those pins. Every other input of
these gates is independent of the accept term, and their outputs reach the
counter's own bits alone. The ECO finds both by query and stops otherwise.

The stop value 255 is 8'h80 in Gray code. Its match takes the inverted
outputs of the count flip-flops: a NAND3 on bits 6 to 4, a NAND2 on bits 3
and 2 and one on bits 1 and 0, a NOR3 of the three for bits 6 to 0 low, and
a NAND2 of that with bit 7 for "not full". A NAND2 of the true accept term
and "not full" then replaces the inverted accept term, and for ``REPLACED``
an inverter of it replaces the true one.

Synthesis placed the count flip-flops beside the register block's
synchronizers, 45 to 60 um from the gates that form the enables, so the
matches come from the islands nearest the count bits and the gates on the
enables from the island nearest the forming gates. One island holds one
NAND3, one NOR3 and three NAND2, which is one match, so no island serves
both counters.

=========  ========================  ==========================================  ========
Counter    Island                    Spares                                      Distance
=========  ========================  ==========================================  ========
DROPPED    ``spare_grid_5_3``        NAND3, three NAND2, NOR3 (match)            4.1 um
REPLACED   ``spare_registers_west``  NAND3, three NAND2, NOR3 (match)            13.6 um
DROPPED    ``spare_grid_4_2``        NAND2 (gate on the accept term)             14.6 um
REPLACED   ``spare_grid_4_2``        NAND2 and INVx1 (gate on the accept term)   12.9 um
=========  ========================  ==========================================  ========

The fix uses 13 of the 702 spare gates, and no flip-flop. Revision bit 0
moves its one load from its tie-low to its tie-high cell. The ECO routes 39
nets again, on M1 to M5 and V1 to V4 as the spare plan expects: the 13 new
nets of the spare outputs, the 16 count-bit nets that feed the matches, the
two nets of the accept term, the six tie-low nets that lose spare inputs and
the two nets of revision bit 0. No cell is added, removed, moved or resized,
fill included. The sign-off configuration ``pollux_thp_metal1`` holds the
stepping to release 1.1's database with its frozen check, and its spare
check to the list ``eco/metal1_spares.txt``.

1 GHz speed grade
-----------------

The 1 GHz grade is release 1.1 with ``core_clk`` at 1.0 ns: 4.0 Gb/s on each
line and about 3,780 Mb/s of payload. Its function, ports, pin placement and
order, outline, SRAM places and supply mesh are release 1.1's, so the grade
drops into the 800 MHz grade's place. It counts as release 1.1 does
(``REVISION.METAL`` is 0x0 and the error counters wrap), not as metal revision
1. The cells are placed afresh at the new period, so the grade has its own
scan chains, eight of them within 10% as at 800 MHz, and its own places for
the 27 spare islands with the revision tie pairs, which keep its metal-fix
capability. Its sign-off configuration is ``pollux_thp_1ghz``, which includes
the grade's limits.

Targets
~~~~~~~

The grade's limits differ from the 800 MHz limits in three places. Every
other target, the register and scan clocks, the corners and OCV, and every
port budget are as at 800 MHz. The port budgets are the neighbours' absolute
delays and do not scale with the core clock.

=====================================  ==================  ==================
Target                                 800 MHz grade       1 GHz grade
=====================================  ==================  ==================
``core_clk`` period in ``func``        1.25 ns             1.0 ns
SRAM power at full rate (estimate)     1.2 mW each         1.5 mW each
Payload rate of the slower lane        3,020 Mb/s          3,775 Mb/s
Port registers from the mean arrival   62.5 ps             50 ps (5%)
Idle to full-load cell power           15%, at 1.25 ns     15%, at 1.0 ns
SLVT share of cells                    25%                 25%
=====================================  ==================  ==================

The locked testbench holds every port cycle for cycle, so the grade keeps
release 1.1's port timing exactly. The own checks take the period from the
design description of the configuration that they check
(``design_1ghz.json`` for the grade).

Timing budget
~~~~~~~~~~~~~

At SS with 5% OCV, a period of 1,000 ps less 40 ps of setup uncertainty,
about 108 ps of clock-to-output of the loaded scan flop and 29 ps of setup
leaves about 820 ps of logic and wire for a stage, against about 1,070 ps at
800 MHz. Speed comes from the threshold alone. Measured from the kit's SS
tables at 20 ps of input slew, SLVT is 15 to 19% faster than LVT and RVT 24
to 32% slower:

===========================  ========  ========  ========
Delay at SS, ps              RVT       LVT       SLVT
===========================  ========  ========  ========
NAND2x1                      34.5      27.9      23.7
XOR2x1                       44.7      34.3      27.8
MAJx2                        52.5      40.8      33.9
DFFHQNx1, clock to output    94.5      71.4      57.9
===========================  ========  ========  ========

A trial synthesized and placed release 1.1's RTL at 1.0 ns with scan flops,
clock gates, OCV and uncertainty in and ideal clocks (run 19, trial). Every
endpoint met setup at SS, and only 16 had less than 100 ps:

=====================================================  =========  =====  =========
Class                                                  Slack      Depth  Under 100
=====================================================  =========  =====  =========
``T_1`` loop, ``y_loop`` to ``y_loop``/``y_fanout``    +30.6 ps   21     12
Transposed chain, ``chain[k+1]`` to ``chain[k]``       +76.4 ps   18     2
Chain input, ``product_sum[k]`` to ``chain[k]``        +90.8 ps   18     2
``Y`` to ``D``                                         +239.3 ps  14     none
=====================================================  =========  =====  =========

The ``T_1`` loop is 793 ps of LVT logic after the clock-to-output. In SLVT
the same cells take about 650 ps, which leaves about 140 ps more, so the loop
closes without a multicycle or false path and without touching the
recursion.

Ideal clocks hide the skew of the lane gates. Timed on release 1.1's routed
layout with its own clock tree and the grade's constraints (LVT, before the
ECO stage), the loop misses by 52.9 ps on lane 0 and 22.1 ps on lane 1, and
237 endpoints have less than 100 ps. Of those, 151 are the synchronous reset
from ``core_reset_sync`` through lane control into the gated lanes, launched
on the free branch and captured behind a lane gate (worst +29.8 ps, with
66 ps of skew against it). The next classes are ``product_sum`` to ``chain``
(+49.4 ps) and ``y_fanout`` to ``product_sum`` (+59.8 ps). Moving the loop
cone's 1,416 LVT logic cells to SLVT in the same session gives the loop
+107.0 ps and moves its hold at FF only from +44.0 to +40.4 ps, so SLVT is
the lever. Timing repair may also need SLVT outside the loop cone, on the
reset fan-out and the chain.

A synchronizer's first stage has about 250 ps less time to resolve than at
800 MHz (872.8 ps of slack at SS from the first to the second stage of
``core_reset_sync`` on the same layout at 1.0 ns). The kit's views give no
resolution time constant, so no MTBF is stated for either grade. The chain stages met in LVT, so the grade needs no RTL
restructuring. A carry-save chain would have cost 17 more flops a stage (578
in all) and a compressor level in ``D``, and no report called for it.

Threshold voltage
~~~~~~~~~~~~~~~~~

Synthesis maps in LVT as at 800 MHz. Timing repair after the clock tree and
at global route swaps to SLVT only on failing paths. The cells that the
placement stage counts as the loop cone of both lanes (3,166, kept out of the
spare islands) bound the SLVT need, and they are 6.6% of the placed cells,
well inside the 25% cap. The ECO stage then moves cells on paths with more
than 325 ps of slack to RVT and takes back any swap on a path left under
60 ps, as at 800 MHz. At 1.0 ns fewer paths qualify, so more cells stay on
LVT.

At SS an SLVT cell leaks about 6.4 times as much as its LVT twin and about 45
times as much as its RVT one (NAND2x1: 23.1, 3.6 and 0.51 nW). Release 1.1's
cells leak 0.16 mW at full load and 0.21 mW in link sleep, against 11.82 and
1.35 mW of cell power. The dynamic parts scale with the clock by 1.25, and
the leakage does not.

At 1.0 ns about half as many cells qualify for RVT. On release 1.1's routed
layout before the ECO stage, 43,501 of 45,516 LVT logic cells keep 325 ps at
1.25 ns and 22,218 at 1.0 ns. Release 1.1's swap of 42,342 cells cut the
cells' leakage in sleep from about 0.76 to 0.21 mW, about 13 nW a cell, so
losing half of it adds about 0.27 mW in sleep and 0.21 mW at full load. With
all 3,166 loop cells on SLVT as well (about 0.13 mW more), the idle ratio
would be about (1.43 + 0.21 + 0.13 + 0.27) / (14.58 + 0.16 + 0.13 + 0.21), or
13.5%, against the limit of 15%. The loop cones are in the lanes, which keep
their supply in sleep, so their leakage counts in both figures.

Floorplan and power grid
~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan stage draws release 1.1's outline, rows, pins, macro places and
supply mesh unchanged, so the LEF is the same. The cell placement, the spare
islands, the scan chains, the clock tree and the routing are the grade's
own. The trial placed
44,587 cells at 55.7% utilization, against 44,447 at 55.6% for release 1.1.

The grade draws about 1.25 times release 1.1's current at full load, since
the cells' switching and the SRAM allowance (1.2 to 1.5 mW) both scale with
the clock. The block's own static drop scales with it, from 1.76% to about
2.2% on ``VSS`` and from 1.16% to about 1.45% on ``VDD``, inside the 3%
limit, so the M8/M9 mesh at a 5.4 um pitch stays as it is and the LEF is the
same. The top level then has less of the 3% left than with release 1.1
(about 0.8% rather than 1.24% on ``VSS``), so the grade is a drop-in for pins
and outline but not for the supply shares, and the integration notes give its
own.

Flow and make
~~~~~~~~~~~~~

The grade's flow is release 1.1's with its own functional constraints
(``flow/pollux_thp_1ghz_func.sdc``), synthesis for 1,000 ps and its own
design description. The synthesis script's mapping does not depend on its
delay target here, so the grade's synthesized netlist is release 1.1's, byte
for byte. The grade builds in the folder ``build/pollux_thp/1ghz``. The make
targets ``1ghz-STAGE`` run any stage of the main flow there, and
``1ghz-signoff`` runs the sign-off command, the own checks and the scan
simulation on it. The grade runs at 6 threads beside release 1.1's flow at
8, so that each repeats exactly and the two detailed routes fit in memory
together (release 1.1 peaked at 20.6 GB). The frozen check of
``pollux_thp_1ghz`` starts from release 1.1's final database and holds the
ports, pins, pin order and outline.

RTL freeze
----------

The RTL is frozen at the state of commit ``db24b9c``, the last change to
``rtl/``. Its only change since the frozen state of release 1.0 (commit
``7798cfa``) is the metal revision field. A later change to ``rtl/`` needs a
reason from a report, a review or a failing test, named in its commit message
and in the run table.
