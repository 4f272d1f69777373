.. ============================================================================
.. specification.rst
.. Bemidji-LLC slice specification and physical plan
.. ============================================================================

=============================
Bemidji-LLC specification
=============================

1 Design
========

Bemidji-LLC is one 128 KB slice of the shared last-level cache of a 128-core
server processor, which has 128 slices and 16 MB of cache in all. The slice
is 16-way set-associative with 64-byte lines, so it holds 2,048 lines in 128
sets. It is the home of its lines and keeps a directory of the cores that
hold them. It is built in ASAP7 at 1.067 GHz (0.937 ns, one sixth of the
DDR5-6400 transfer rate) and is signed off at SS, 0.63 V, 100 C with 5% OCV,
with hold also checked at FF.

The design has two levels. The top, ``llc_slice``, holds the ring stop, the
tag pipeline, replacement, the directory, the miss and fill queue, the spine
and the registers. The bank partition, ``llc_bank``, is hardened once and
placed four times (``u_bank0`` to ``u_bank3``, west to east) in one
orientation. Bank b holds the data of the 32 sets whose index modulo 4 is b,
so consecutive sets rotate over the banks.

Physical addresses are 44 bits. Bits 19:13 select the set, bits 14:13 of
which select the bank, and bits 43:20 are the 24-bit tag. Bits 12:6 select
the slice and are neither stored nor checked. The interface specification,
section 1, gives the fields.

The organisation follows from these figures, as the following table shows.

.. table:: Organisation

   ======================== ============================================
   Item                     Value
   ======================== ============================================
   Capacity                 128 KB, 2,048 lines of 64 bytes
   Sets and ways            128 sets of 16 ways
   Banks                    4, each with 32 sets (512 lines)
   Bank row                 2 lines, 256 rows per bank
   Bank line address        row ``{set[6:2], way[3:1]}``, half ``way[0]``
   Code word                144 bits, 128 data and 16 check bits
   Beat                     256 data bits, two code words
   Line                     2 beats, in lanes 2h and 2h+1 of one row
   Tag way                  32 bits, 24 tag, 2 state, 6 check bits
   Directory way            16 bits
   ======================== ============================================

2 Units
=======

Every SRAM, clock gate and synchroniser stands behind a wrapper, so the
kit's cells are named in one place. The units and their modules are listed in
the following table.

.. table:: Units

   ========================= ====== ======================================================
   Module                    Level  Function
   ========================= ====== ======================================================
   ``llc_slice``             top    integration of the units, the banks and the express
                                    channel
   ``llc_ring_stop``         top    input buffers per class counted in message slots,
                                    ejection by node, pass-through, output arbiter,
                                    credit counters
   ``llc_tag_pipe``          top    lookup pipeline, hit and state decision, bypass,
                                    bank command issue, initialisation sweep
   ``llc_tag_ecc_encoder``   top    encoder of the tag way's single-error-correcting,
                                    double-error-detecting code (26 data, 6 check bits)
   ``llc_tag_ecc_decoder``   top    correction and detection for the 16 ways of a lookup
   ``llc_plru``              top    15-bit tree pseudo-LRU per set, victim choice under
                                    the way mask
   ``llc_directory``         top    presence vector and owner update
   ``llc_mfq``               top    miss and fill queue of ``MFQ_DEPTH`` = 8 entries,
                                    invalidation sequencer, acknowledgement counters
   ``llc_spine``             top    command and write-data broadcast to the banks, read
                                    return, response buffer (5 lines), writeback buffer
                                    (2 lines)
   ``llc_regs``              top    AXI4-Lite slave, way mask, memory-controller node
                                    table, error counts and logs
   ``llc_bank``              bank   port registers, lane sequencer, express channel
                                    stages
   ``llc_bch_encoder``       bank   (144,128) double-error-correcting BCH encoder, two
                                    per bank, one per word of a beat
   ``llc_bch_decoder``       bank   BCH decoder, two per bank, shared by both halves
   ``llc_clock_gate``        both   wrapper of the kit's clock gate
   ``llc_clock_divider``     top    divide-by-two clock for AXI4-Lite and its reset
                                    sequence
   ``llc_reset_sync``        top    two-stage reset synchroniser, asynchronous assertion
   ``llc_sram_*``            both   one wrapper per macro type
   ========================= ====== ======================================================

3 Memories
==========

The slice holds 61 macros. Their organisation follows from the line and set
counts and from the need to read all 16 ways of a set in one cycle. The
following table lists them with their sizes from the kit.

.. table:: Macros

   ============ ======================= ====== ============= ========== ===========================================
   Use          Macro                   Count  Size (um)     Power (mW) Organisation
   ============ ======================= ====== ============= ========== ===========================================
   Tags         ``fakeram7_128x64``     8      16.72 x 21.60 1.5        one set per word, two ways of 32 bits per
                                                                        macro, all read at once
   Directory    ``fakeram7_128x64``     4      16.72 x 21.60 1.5        one set per word, four ways of 16 bits per
                                                                        macro
   Pseudo-LRU   ``fakeregfile_64x64``   1      8.36 x 28.00  1.2        two sets per word, written through the bit
                                                                        mask, one read and one write port
   Bank data    ``fakeram_256x128``     8 per  16.72 x 84.00 3.5        two per lane, one 128-bit word each
                                        bank
   Bank check   ``fakeram7_256x32``     4 per  8.36 x 42.00  1.2        one per lane, 16 check bits for each of the
                                        bank                            lane's two words
   ============ ======================= ====== ============= ========== ===========================================

A set's 16 tag ways take 512 bits and its directory ways 256 bits, so eight
and four 64-bit macros of 128 words read a whole set at once. The 15
pseudo-LRU bits of a set fit twice in a 64-bit word, and the two-port macro
lets an update be written in the same cycle as a lookup reads. The
single-port macros have no write mask, so every write to them replaces a
whole word.

A bank has four lanes of 288 bits, each lane being the two 144-bit code words
of one beat. A bank row holds two lines. ``cmd_half`` selects lanes 0 and 1
or lanes 2 and 3, and the two beats of a line are read or written in
consecutive cycles, one lane each. The count is 8 + 4 + 1 = 13 macros at the
top and 4 x 12 = 48 in the banks.

A tag way holds the tag, a 2-bit line state and 6 check bits. In the clean
and dirty states the 16 directory bits are a presence vector with one bit
for each group of eight cores. In the owned state they hold the owner's core
number.

4 Pipeline and latency
======================

4.1 Tag pipeline
----------------

A lookup may take the tag, directory and pseudo-LRU macros in any cycle, and
lookups are at least two cycles apart. Each lookup's state, directory and
pseudo-LRU update is written in the next cycle that has no lookup, so no hit
waits for a write slot. A lookup that reads a set whose update is still
unwritten takes the update from a bypass in the array stage. Because lookups
are two cycles apart and an update waits at most one cycle, at most one update
is ever unwritten, and the bypass has one entry. A bypass looked up only at
the compare stage would miss an update written in that cycle, which the
pipeline model shows. Nothing else stalls a hit.

Arbitration into the pipeline gives fills first, then replays from the miss
and fill queue, then new requests. A request enters only when everything it
may need is reserved, so the pipeline never stalls after arbitration. The
pipeline issues at most one bank command every two cycles, so the banks and
the shared read return never collide. Victim data for ``MemWr`` goes to a
writeback buffer of two lines of its own, so read data never waits behind
request credits.

A request that may read enters only when the response buffer has a free line
for it. The buffer holds five lines and counts a line as used from the cycle
in which its read command is on the bank ports. A line counts as free again
in the cycle in which the output arbiter takes its second flit, which is
always the cycle after its first, because a message holds the link to its
end. Arbitration reads the count in that same cycle, less one line for a
read in the compare stage that is not yet counted. A line is therefore held
for ten cycles, from its arbitration (cycle 2 of the read-hit stages below)
to the cycle before its second flit is taken (cycle 11). At one read every
two cycles the four reads before a new one hold four lines, and the fifth is
the one that the new read takes, so the margin is zero. A line freed one
cycle later, or a count seen one cycle late, would hold the rate below one
read every two cycles.

4.2 Read hit
------------

The following table lists the register stages of a read hit. Cycle 0 is the
cycle in which the request is on ``ring_in``.

.. table:: Stages of a read hit

   ====== ========== =========================== ==========================================================
   Cycle  Stage      Place                       Work
   ====== ========== =========================== ==========================================================
   0      input      west edge of the spine      flit captured into the ring stop's input register
   1      spine      spine centre                flit carried to the spine register beside the input
                                                 buffers
   2      arbitrate  spine centre                decode, arbitration, set index to the tag, directory and
                                                 pseudo-LRU macros
   3      array      spine centre                tag and directory read, raw ways registered
   4      compare    spine centre                correction of 16 ways, tag compare, state decision, bank
                                                 command registered
   5      command    spine to bank               broadcast along the spine, bank input register
   6      address    bank                        row and lane to the bank macros
   7      read       bank                        beat 0 read, raw 288 bits registered
   8      syndrome   bank                        BCH syndromes registered
   9      correct    bank                        error locator and correction, bank output register
   10     return     spine                       read return from the four banks into the return register
                                                 and the line register of the response buffer
   11     output     spine to east edge          output arbiter and output register
   12                east edge                   first beat on ``ring_out``
   ====== ========== =========================== ==========================================================

A read hit therefore takes 12 cycles from ``ring_in`` to the first data flit
on ``ring_out``, whatever the cycle in which it arrives, when it finds the
pipeline free and the output and a response credit free. The pipeline is
free for a request when no lookup (of a request, a fill or a replay) was
granted in the cycle before its arbitration and no fill or replay competes
with it in that cycle. The ring delivers at most one flit per cycle and
lookups are at least two cycles apart, so a request that arrives one cycle
behind another waits one cycle and takes 13.

The 12 cycles are the required limit. The input buffers, the output arbiter
and the tag pipeline sit at the spine centre, half the die from the west
pins, and the spine register of cycle 1 carries every arriving flit there.
It takes the cycle that the first plan kept as margin, so no stage can be
added on this path. The bank's part (command at its port in cycle t, beat 0
on ``rdata`` in cycle t+5) is given in the interface specification, section
8.2.

The array and read stages each give an SRAM access a whole cycle. The kit's
SRAM models have a typical corner only, so every slack on a path that starts
or ends at an SRAM pin, at either level, is an estimate. Sign-off derates
the SRAMs' own delays by 10% to cover it.

4.3 Throughput
--------------

The slice sustains one 64-byte read hit every two cycles, which is the rate
at which the pipeline issues bank commands and at which a two-flit line
leaves on ``ring_out``. That is 64 B x 1.067 GHz / 2 = 34.1 GB/s against the
required 34 GB/s, a margin of 0.4%. At this rate the output link carries a
data flit in every cycle, and a passing message takes priority over the
slice's own, so the figure holds only while no other flit needs the link.
The throughput run therefore carries read hits alone, one request every two
cycles, against a downstream stop that returns credits with the real credit
loop of section 5. It measures 34.15 GB/s and read hits of 12 cycles. Both
the response buffer (section 4.1) and the response credits (section 5) have
no margin at this rate.

4.4 Express channel
-------------------

The express channel has one register per bank in each direction and no
other register, so it takes exactly 4 cycles from ``exp_e_in`` to
``exp_e_out`` and from ``exp_w_in`` to ``exp_w_out``. Its registers take no
reset and no enable.

5 Ring flow control
===================

Each ring stop has an input buffer for each class. Credits count message
slots, and a slot holds the longest message of its class whatever the length
of the message that takes it. The following table gives the buffers.

.. table:: Input buffers of one ring stop

   ========= ======= ============== ======= =====================
   Class     Slots   Flits a slot   Flits   Longest message
   ========= ======= ============== ======= =====================
   request   4       3              12      ``PutM``, ``MemWr``
   response  5       2              10      ``DataS``, ``DataM``,
                                            ``FwdData``, ``MemData``
   ========= ======= ============== ======= =====================

A message that originates at a stop is injected only when at least two slots
of its class are free downstream, and a message that passes through is sent
when at least one is free. An injection therefore never takes the last free
slot of a buffer, so every class always keeps a free slot somewhere on the
ring, and the message just upstream of it can move. Responses always sink,
because each is awaited by an entry or by a core's own request tracking, and
memory controllers always accept ``MemWr``. The interface specification,
section 3.2, gives the exact rules, including the order at a stop's output.

Credits were first counted in flits, with an n-flit message injected only
when n + 3 flits were free. One-flit messages then split the reserved space.
Each buffer on the ring can be left with one or two free flits while the
message at the head of every buffer upstream is a three-flit message that
needs three, and the request class stops on the whole ring (the design
review, case S1). Counting slots removes the split, because every message
needs exactly one slot.

The response slots are sized for the read-hit rate. Let a message's first
flit be on the link in cycle t. The output arbiter took the slot in cycle
t-1, so the sender's counter lacks it from cycle t. The downstream stop frees
it in cycle t+4, as the interface specification, section 3.2, states. Its
credit is on the wire in cycle t+5 and in the sender's credit register in
cycle t+6, and the counter has it back from cycle t+7. From the sender's
count a slot is therefore held for seven cycles. With lines on the link in
cycles t, t+2 and t+4, the arbiter decides the next line in cycle t+5, while
all three of their slots are still held. Exactly two of the five slots are
free, which is what the two-slot injection rule needs, so the margin is zero.
One passing response in flight takes one of the two and delays the next line.
A buffer of six flits under the flit rule allowed half this rate or less (the
design review, case S5). The request class carries the slice's ``Inv``,
forwards, ``MemRd`` and ``MemWr``, for which no rate is required. The zero
margin is listed in section 12.

6 Coherence protocol
====================

The slice is a blocking home. At most one transaction is open on a line, and
every transaction ends at the slice. A hit that needs no other party is
answered from the pipeline. ``GetS`` on a clean or dirty line sets the
requester's group bit. ``GetM`` on a line whose presence vector is empty
makes the requester the owner. Every other ``GetS`` or ``GetM`` takes a miss
and fill queue entry, which makes the line busy, and ``PutM`` never does. A
request to a busy line, or one that needs an entry when none is free, is
answered with ``Retry``. The interface specification, section 5, gives
the outcome of every request and the line states.

A miss chooses its victim by pseudo-LRU among the ways that the way mask
allows and that no entry holds. The entry records the victim's address as
well as the requested one. Every transaction keeps its line busy, and a miss
also its victim, until the lookup that reads its answer from the bank after
the fill, the last ``InvAck`` or the ``FwdData``. A victim with sharers is
invalidated first, an owned victim is recalled, and a dirty victim is read
from its bank and sent as ``MemWr``. ``MemRd`` is sent only when the
victim has left, so fill data never needs a buffer. ``MemData`` is written
to the bank as it arrives, and the request is then replayed through the
pipeline as a hit.

The following decisions fix faults that the design review found in the
protocol, and the interface specification states each of them as a rule.

* ``GetM`` takes the fast path only when the presence vector is empty. A
  marked group may hold any of its eight cores, including one beside the
  requester, so ``Inv`` goes to every core of every marked group except the
  requester (the design review, R2).
* There is no ``FwdAck``. The owner answers every ``FwdGetS`` and ``FwdGetM``
  with ``FwdData``, also after it has sent ``PutM``, until it receives
  ``WbAck`` (case S4).
* ``FwdData`` is always written as dirty, because the slice cannot tell
  whether the owner modified the line, and a dirty line reaches memory when
  it is evicted (case S4).
* ``PutM`` from a core that is not the owner is a ``PutM`` that crossed a
  forward, whose ``FwdData`` has already delivered the data. It gets
  ``WbAck`` and its data is discarded (case S4).
* The request and response classes are not ordered with respect to each
  other. ``Inv`` can overtake ``DataS``, and a forward can overtake
  ``DataM``. The rules for cores in the interface specification, section
  5.3, keep this from leaving a stale copy (case S3).
* A miss that finds no way that the mask allows and no entry holds gets
  ``Retry`` before it takes an entry, and the way mask never holds zero
  (R8).

The message protocol and the tag pipeline with its bypass are model-checked
in Murphi (``make model``) at the smallest size at which two requests meet on
one line. The message model has one slice, three cores of which two share a
presence group, one memory controller, a line and a victim in one set, and
unordered delivery in both classes. The pipeline model runs the stages of
section 4.1 cycle by cycle with their tables. Each counterexample that the
models give becomes a directed testbench case. The models' own descriptions
say what each leaves out.

The message model found one rule that the protocol needs beyond the plan. A
miss that recalls a dirty victim V sends ``MemWr`` V and then ``MemRd`` for its
own line, and a later miss can send ``MemRd`` V while that ``MemWr`` still
waits at the memory controller. The ring keeps one class between two nodes in
order, so the memory controller sees ``MemWr`` V first, and it must perform
``MemRd`` and ``MemWr`` to one line in the order in which it receives them
(the interface specification, section 3.2). The model passes with this rule
and fails without it. A third model checks the ring's slot rule on a ring of
three stops with messages of one to three flits and finds no deadlock. It
could not show within its time limit that flit counting deadlocks, because at
three stops a pass-through message passes only one stop.

7 Clocks, resets and modes
==========================

7.1 Clocks
----------

The slice has one clock input. The AXI4-Lite clock is made inside by a clock
gate whose enable toggles every core cycle, so it is ``clk`` divided by two
and synchronous to it. The following table lists the clocks by their SDC
names.

.. table:: Clocks

   ============ ========================================== ========= ====== ==========================================
   Clock        Source                                     Period    Mode   Notes
   ============ ========================================== ========= ====== ==========================================
   ``clk``      port ``clk``                               0.937 ns  func   core clock, 1.067 GHz
   ``axi_clk``  output of the clock gate in                1.874 ns  func   generated, divide by 2, rising edges on
                ``u_clock_divider``                                         every second ``clk`` rising edge
   ``scan_clk`` port ``clk``                               10 ns     shift  scan shift at 100 MHz
   ============ ========================================== ========= ====== ==========================================

The divider's toggle register and the gate's enable are in the ``clk``
domain. The output ``axi_phase`` is a ``clk`` register that is high in the
core cycle that ends with an ``axi_clk`` rising edge, and logic outside times
its AXI4-Lite transfers from it. It is a ``clk`` output and takes the ring's
budget of 515 ps outside. ``ring_node_id`` is a static strap, but it is
registered once under its pins and timed as a ``clk`` input with the same
budget. Paths between ``clk`` and ``axi_clk`` are synchronous and are timed
as such. A ``clk`` register that samples an ``axi_clk`` signal takes it once
per divided period.

7.2 Resets
----------

There are two resets. ``rst_n`` resets the core domain and ``axi_rst_n`` the
AXI4-Lite domain. Both are asserted asynchronously and released through a
two-stage synchroniser on ``clk``. Every other control register takes a
synchronous reset from the synchroniser's output, distributed through
registers. Data registers take no reset.

``rst_n`` is the processor's core reset, asserted for every ring stop, core
and memory controller together, so ring credits and directory contents
restart consistently. It clears the ring stop, the tag pipeline, the miss and
fill queue, the spine, the banks' control and every register of the
interface specification, section 7. After its release an initialisation
sweep writes every set of the tag, directory and pseudo-LRU macros in 128
cycles. While the core is in reset or sweeping, the ring stop returns no
credit and sends no flit, and the AXI4-Lite slave accepts no transfer. A core
reset of one slice while its ring neighbours and the cores run is not
supported, because flits in its buffers would be lost, the credit counts on
both links would disagree, and the sweep would erase ownership that cores
still hold (the design review, R6).

``axi_rst_n`` may be asserted alone at any time. It clears only the AXI4-Lite
slave's transfer state and the clock divider. Every configuration, status and
error register is in the ``clk`` domain and is reset by ``rst_n`` only, so an
AXI reset alone leaves the way mask, the memory-controller node table and all
cache traffic unchanged (case S2). The interface specification, section
6.2, gives the outcome of a transfer in progress at either reset.

The express channel has no reset. Its stages load their input every cycle,
so they hold known values four cycles after their input does and keep
forwarding through a core reset (R7).

The AXI reset follows a fixed sequence, so that no AXI4-Lite register that
is still live is clocked faster than its paths are timed for (case S6):

#. The AXI4-Lite registers see the reset at ordinary divided edges.
#. Four cycles later the clock gate is held open, so that ``axi_clk`` runs at
   the rate of ``clk`` and ``axi_phase`` stays high. The AXI4-Lite domain then
   receives every ``clk`` pulse, and its synchronous reset acts even at
   power-up, when the divider's state is unknown and no divided edge exists
   (R9).
#. When the reset is released, the divider restarts in a known phase, and
   the AXI4-Lite reset register, clocked by ``axi_clk``, releases at a
   divided edge.

The core reset does not touch the divider.

7.3 Minimum reset lengths
-------------------------

Each reset's minimum length covers every register, pipeline and handshake
that it must clear. The synchroniser's two stages are counted although they
assert at once, so that the count also bounds the release. The following
table derives the core reset's length.

.. table:: Minimum length of ``rst_n``

   ====== ===================================================================
   Cycles Step
   ====== ===================================================================
   2      synchroniser, two stages
   2      distribution registers in the top, at most two to any unit or bank
   1      bank input register
   1      one edge at every control register with the reset asserted
   2      ring neighbours, reset in the same cycle: a flit or credit sent in
          the last cycle before a neighbour's ring stop takes its reset, on
          the link and in the input register, where the reset clears it
   8      sum
   ====== ===================================================================

The minimum is 16 cycles, twice the sum, which leaves a margin of 8 cycles.
The following table derives the AXI reset's length.

.. table:: Minimum length of ``axi_rst_n``

   ====== ===================================================================
   Cycles Step
   ====== ===================================================================
   2      synchroniser, two stages
   4      two ordinary divided edges before the gate is held open
   2      AXI4-Lite reset register, then one edge at every AXI4-Lite register,
          at full rate
   8      sum
   ====== ===================================================================

The minimum is again 16 cycles, with a margin of 8 cycles. At power-up only
the full-rate part resets the AXI4-Lite domain, and it is included in the
sum.

The first cycles after a reset differ between the two sides. The AXI4-Lite
slave keeps its ready outputs low until ``STATUS.ready`` is set, so a
transfer offered early waits and is not lost. The ring stop takes flits from
cycle r+3 on, where r is the first cycle in which ``rst_n`` is high, and a
flit on ``ring_in`` before then is lost. Flits that arrive from r+3 on, also
during the sweep, wait in the input buffers. The ring neighbours must
therefore send no flit before cycle r+3, which holds when every stop leaves
the core reset in the same cycle (the integration notes, section 6).

7.4 Modes
---------

There are two modes. In ``func`` both functional clocks run and ``scan_en``
is 0 by case analysis. In ``shift``, ``scan_clk`` is the only clock, and
``rst_n`` and ``axi_rst_n`` are held inactive by case analysis. ``scan_en``
is left free in ``shift``, so that its buffer tree to every scan flop, clock
gate test enable and bank is timed against ``scan_clk`` with the scan ports'
budget. The clock gates open through their test enable when it is 1, and
``scan_clk`` reaches the AXI4-Lite registers through the divider's gate.
The bank's own constraint set still holds its ``scan_en`` at 1 in shift. Each case analysis carries its reason in the
constraints.

Scan chains are stitched after placement. The slice has 8 chains and each
bank 4, and each slice chain passes through two of the 16 bank chains. The
ports ``scan_en``, ``scan_in`` and ``scan_out`` stand in the RTL of both
levels, with the outputs tied low until the chains are stitched.

8 Floorplan
===========

8.1 Outline
-----------

The outline is a rectangle of 582.12 by 323.46 um (1.8:1, 0.188 mm2), with
its long north side facing the core. The plan's width is kept although the
bank came out 118.8 um wide instead of 132 um, so the end columns and the
spine take the difference. The height follows from the ratio, rounded to
whole rows. The following table derives both.

.. table:: Outline of the slice

   ======================================================= ==========
   Part                                                    Size (um)
   ======================================================= ==========
   west column of top rows, with the 1.08 um core margin   37.26
   four banks, 118.8 um each                               475.20
   three channels between banks, 10.8 um each              32.40
   east column of top rows, with the core margin           37.26
   width                                                   582.12
   core margin at the south edge                           1.08
   banks                                                   236.25
   spine, with the tag row and the north strip             85.05
   core margin at the north edge                           1.08
   height (1,198 rows, 582.12 / 1.8 = 323.4)               323.46
   ======================================================= ==========

The spine's rows begin at the banks' 2.16 um halo, so no channel between
banks, or between a bank and the spine, is wider than the 12 um that the
requirements allow. A soft placement blockage keeps the first 8.1 um of the
spine above the banks for the buses to and from their north pins. Placement
regions hold the ring input and output registers in 16.2 um columns at the
west and east edges at spine height, and the AXI4-Lite registers and the
node number register in a 10.8 um strip under the north pins.

8.2 Bank
--------

A bank is 118.8 um wide and 236.25 um high, with a core of 116.64 by
234.09 um inside a 1.08 um margin. It has four lane columns, each two
``fakeram_256x128`` stacked with a ``fakeram7_256x32`` above them, 16.72 um
wide and 2 x 84 + 42 = 210 um tall, standing on the south core edge. The
columns are ordered lane 0 (mirrored, pins east), channel A, lane 1 (pins
west), lane 2 (mirrored), channel B, lane 3 (pins west), so that every macro
faces a channel with its pins. The following table derives the width.

.. table:: Width of the bank

   ======================================================= ==========
   Part                                                    Size (um)
   ======================================================= ==========
   core margins, west and east                             2.16
   edge strips for the express port buffers                8.64
   four lane columns, 16.72 um each                        66.88
   channels A and B, 18.4 um each                          36.80
   gap between lanes 1 and 2, two halos                    4.32
   width                                                   118.80
   ======================================================= ==========

Above the columns and their 2.16 um halo, a strip of about 21 um along the
north edge holds the buffers of the north pins. The placer put the raw data
registers, the decoders and encoders and nine tenths of all registers below
it, in the channels beside the lanes that they serve.

The macros block M1 to M4 and leave M5 and M6 free above them. In the routed
bank the raw data runs from the SRAM pins through the lane selection to the
raw data registers in the channels, mostly on M4 and M6 across the bank,
with M3 and M5 along the channels and M6 over the columns, as the router
chose. Detailed routing ended with no violations. The express channel
crosses the bank on M6 over the macros. Each express register sits near the
edge that it drives, the eastbound one in channel B and the westbound one in
channel A. Express pins on the west and east edges have the same height and
bit order, so the wires between banks are straight.

The macros take 12,640 um2, 45% of the bank's 28,067 um2. Bank utilization,
the area of cells, taps and macros over the core, is 53.4% in the routed
bank of bank_r11 (1,734 um2 of cells, 202 um2 of taps), against a target of
52%. The floorplan check allows 3 points either side of the target. The
outline was derived from the first synthesis, and the plan's first cut of
132 um would have held the bank at 46% utilization. Section 8.5 gives the
bank's cell count.

8.3 Spine and top
-----------------

The spine carries the ring from the west to the east edge. The input
buffers and the output arbiter sit at the spine centre beside the tag
pipeline, and the spine register carries every arriving flit there from the
input register at the west edge (section 4.2). The twelve
``fakeram7_128x64`` and the ``fakeregfile_64x64`` form one row along the north
side of the spine centre, between banks 1 and 2. The macros alone make the
row 209 um long and 28 um high. They are not rotated, because their pins
are on M4 along one vertical edge. They stand in facing pairs (mirrored and
plain) around narrow logic channels, with the compare logic below the row
(R13). The buses to the banks
run in the lower spine. The miss and fill queue sits beside the tag row, and
the registers sit under the AXI4-Lite pins at the north edge.

The command and write-data bus runs from the centre to every bank's north
edge, and the read return runs back the same way. The end banks are three
times as far from the centre as the inner banks, so the bus registers at the
centre are placed for the end banks. Ring registers sit within about 20 um of
their pins.

The top's buffers are flop-heavy. The ring input buffers hold 24 flits of
288 bits, a store in arrival order and two heads for each class, the tag
pipeline one line of data on its way to the banks, the response buffer five
lines and the writeback buffer two. The
first synthesis of the top, with 16 entries in the miss and fill queue and
before synthesis gated any clock, counted 65,666 cells and 15,417 registers,
four times the estimate of 16,000 cells. ``MFQ_DEPTH`` was then set to 8, the
value within 8 to 24 that comes nearest the estimate, and the same synthesis
gave 59,897 cells and 14,478 registers (R12). Clock gates inferred by
synthesis then removed the hold multiplexers of the flit and line storage.
Section 8.5 gives the size that resulted.

8.4 Pins
--------

Pins are ordered along each edge in the order of the objects that they
connect to inside, so that the wires between them do not cross. Bank pins
on the north edge follow the order of the spine's bus, and the express pins
keep one order through all four banks. The following table counts the bank's
pins from the interface specification, section 8.1.

.. table:: Bank pins by edge

   ====== ================================================================== ===== ===== ================ ========
   Edge   Ports                                                              Pins  Layer Span             Pitch
   ====== ================================================================== ===== ===== ================ ========
   north  command 13 (``cmd_valid``, ``cmd_write``, ``cmd_row``,             541   M3    110.8 um         0.205 um
          ``cmd_half``, ``cmd_inject``), ``wdata`` 256, ``rdata_valid``,
          ``rdata`` and flags 261, ``clk``, ``rst_n``, scan 9
   west   ``exp_e_in``, ``exp_w_out``                                        288   M4    2 x 34.3 um      0.24 um
   east   ``exp_e_out``, ``exp_w_in``                                        288   M4    2 x 34.3 um      0.24 um
   south  none                                                               0
   ====== ================================================================== ===== ===== ================ ========

The north edge is the dense one. Its pins are spread evenly between points
4 um from each corner, so they sit every fifth or sixth M3 track (M3 pitch
0.036 um). The express pins of each side form two bands of 144 bits, 2 um
apart around the middle of the lane columns (105 um above the south edge),
on every fifth M4 track (M4 pitch 0.048 um).

The following table counts the slice's pins from the interface
specification, section 2. The ring pins sit at spine height and the express
pins at bank height, so each group is given against its own span.

.. table:: Slice pins by edge

   ====== ================================================================== ===== ===== ============= ========
   Edge   Ports                                                              Pins  Layer Span          Pitch
   ====== ================================================================== ===== ===== ============= ========
   west   ``ring_in_valid``, ``ring_in_flit``, ``ring_in_credit``            291   M4    spine, 78 um  0.269 um
   west   ``exp_e_in``, ``exp_w_out``                                        288   M4    bank pins     0.24 um
   east   ``ring_out_valid``, ``ring_out_flit``, ``ring_out_credit``         291   M4    spine, 78 um  0.269 um
   east   ``exp_e_out``, ``exp_w_in``                                        288   M4    bank pins     0.24 um
   north  AXI4-Lite 106 (addresses 24, data 64, strobes 4, responses 4,      136   M3    centre        0.5 um
          handshakes 10), ``clk``, ``rst_n``, ``axi_rst_n``, ``axi_phase``,
          ``ring_node_id`` 9, scan 17
   south  none                                                               0
   ====== ================================================================== ===== ===== ============= ========

The slice has 1,294 pins. The ring pins sit on every fifth or sixth M4 track
(M4 pitch 0.048 um). Each express pin stands at the height of the bank pin
that it joins, so the wires to bank 0 and from bank 3 run straight. The
AXI4-Lite, clock, reset and phase pins sit above the registers at the centre
of the north edge, the node number just west of them and the scan pins near
the east end.

8.5 Size
--------

The estimates of 21,000 cells a bank and 16,000 at the top, about 100,000
placed cells with the four banks, were given with the requirements before
any RTL existed. The size is left as the RTL gives it at ``MFQ_DEPTH`` = 8.
No function was cut and no cell was added to approach the estimates. The
following table gives the planned and the measured size of each level.
Synthesized cells are those of the synthesized netlist, and placed cells
those of the routed layout without taps, fill, decap and macros.

.. table:: Size

   ============================ ============= ============= ========== ====================
   Level                        Planned       Synthesized   Placed     Run
   ============================ ============= ============= ========== ====================
   bank, each                   21,000        9,315         12,670     bank_r11
   top                          16,000        41,125        55,622     slice_r18
   slice, top and four banks    about 100,000 78,385        106,302    slice_r18, bank_r11
   top, release 1.2             16,000        41,430        56,117     eco_r2
   slice, release 1.2           about 100,000 78,690        106,797    eco_r2, bank_r11
   top, release 1.3             16,000        41,430        56,019     eco_r3
   slice, release 1.3           about 100,000 78,690        106,699    eco_r3, bank_r11
   top, release 1.4             16,000        47,202        64,943     slice_r20b
   slice, release 1.4           about 100,000 84,462        115,623    slice_r20b, bank_r11
   ============================ ============= ============= ========== ====================

The bank synthesizes to 44% of its estimate and the top to 2.6 times its
estimate. The top's 15,065 registers alone come near its estimate, and most
of them hold the ring input buffers, the response and writeback buffers and
the miss and fill queue (the run record of slice_r1 counts them by unit).
The design review found that these buffers need more flops than the
estimate allowed (R12). The RTL of release 1.4 synthesizes to 47,202 cells
with 16,251 registers, 2.95 times the estimate, where that of release 1.3
gives 41,447 cells with 15,088 registers in the same synthesis. Most of
the difference lies in the input buffers' second head and read port and the
tag pipeline's two line-data registers.

Placement and routing add cells at both levels. Every register becomes a
scan flop, which adds area but no cell, and the top adds a lockup latch
wherever a scan chain crosses into or out of a bank. The following table
gives the placed cells by their origin, from the instance names that each
step of the flow gives its cells in the routed layouts.

.. table:: Placed cells by origin

   ===================================== ============ ============
   Origin                                Bank         Top
                                         (bank_r11)   (slice_r18)
   ===================================== ============ ============
   synthesized logic and registers       9,169        41,795
   repair buffers, timing and slew       1,270        6,974
   hold buffers                          999          1,964
   clock tree                            116          2,352
   port buffers                          1,116        1,285
   scan enable tree                      0            1,236
   scan lockup latches                   0            16
   placed                                12,670       55,622
   ===================================== ============ ============

The synthesized row keeps the gates that repair remapped and loses the
buffers that repair removed, so it differs a little from the synthesized
count. At the top it also holds the 795 buffers beside long bank outputs
and the 24 slew buffers of the ECO. Repair and hold buffers make up 8,938
of the 14,497 cells that the top gains, and 2,269 of the 3,355 that the
bank gains. The top of release 1.2 (eco_r2) places the 55,622 cells of
slice_r18 and the 495 that the ring age ECO adds: 287 of the patch (the
age rule's 47 registers and their logic, 18 mask gates, 21 tap buffers and
3 leaf clock buffers) and 208 hold cells. That of release 1.3 (eco_r3)
places the 55,622 cells of slice_r18 and 397 more: 272 of the patch (the
same kinds, with 183 cells of the registers' logic) and 125 hold cells.
The top of release 1.4 (slice_r20b) is laid out again from its RTL and
places 64,943 cells, 2,614 of them hold buffers. Every bank port has a
buffer of its own beside its pin, a BUFx2 on an input and a BUFx4f on an
output.

Sign-off's size check, whose limits are locked and unchanged, passes at both
levels. It counts 9,310 cells in the bank against at most 63,000 and 41,115
at the top against at most 48,000, buffers and ties aside, and 78,355 over
both levels with the four banks (bank_r11, slice_r18). On the ECO top of
release 1.2 it counts 41,420 cells at the top and 78,660 over both levels
(eco_r2), and the same on that of release 1.3 (eco_r3). On the top of
release 1.4 it counts 47,192 cells at the top and 84,432 over both levels
(slice_r20b, bank_r11).

9 Clock and power
=================

9.1 Clock
---------

The clock enters at the centre of the north edge. A trunk runs along the
spine to the four bank clock pins and to the top's leaves. Insertion may not
exceed 595 ps at any register (714 ps on ``axi_clk``), and skew across both
levels may not exceed 100 ps, so the top's tree is balanced against each
bank's own insertion. The following table gives the first clock budget.

.. table:: Clock budget

   ================================================ =========
   Part                                             Budget
   ================================================ =========
   root to each bank clock pin                      250 ps
   bank clock pin to its registers and macros       250 ps
   top's leaves, balanced to the same total         500 ps
   margin to the insertion limit                    95 ps
   skew across both levels                          100 ps
   ================================================ =========

SRAM clock pins join the register tree. Synthesis puts about 1,900 clock
gates ahead of the top's buffer and pipeline registers, so the tree also
balances the gated branches against the free ones. Port budgets count from the mean
clock arrival at the registers, and sign-off holds registers on port paths
within 30 ps of that mean, so port registers take no useful skew. Registers
inside a level, such as the spine's bus registers, may be clocked early
within the skew limit where flat timing needs it (R11).

9.2 Power
---------

Static IR drop may not exceed 3% of the supply in total, and the drops of
the two levels add. The bank keeps 1% and the top 2%. The drop is analysed
at the typical corner, so these are 7 mV and 14 mV of the 0.7 V supply. The following table gives the macro power that the analysis
assumes.

.. table:: Macro power

   ============================ ====== ============ ==========
   Macro                        Count  Each (mW)    Total (mW)
   ============================ ====== ============ ==========
   ``fakeram_256x128``          32     3.5          112.0
   ``fakeram7_256x32``          16     1.2          19.2
   ``fakeram7_128x64``          12     1.5          18.0
   ``fakeregfile_64x64``        1      1.2          1.2
   all macros                   61                  150.4
   ============================ ====== ============ ==========

A bank's macros take 32.8 mW (47 mA at 0.7 V), which the bank's own grid
must carry within its 1%. The supply is fed from bumps on M9, one grid of
16 um pads at a 43.2 um pitch for each rail. Each bank draws about a fifth
of the slice's power through its M6 pins, and the macros of the tag row take
several milliwatts each within a few microns, so the top's grid is denser
above both. The following table gives the top's grid.

.. table:: Top power grid

   ============ ============================ ==========================================
   Layer        Straps of each rail          Where
   ============ ============================ ==========================================
   M1, M2       0.018 um rails               every row
   M5           0.12 um at 5.4 um            core; 1.08 um over the SRAMs
   M6           0.288 um at 5.4 um           core; 2.7 um over the SRAMs
   M7           0.544 um at 10.8 um          core; 5.4 um over the banks
   M8, M9       2.0 um at 7.2 um             whole die, power only
   ============ ============================ ==========================================

The kit allows no M8 or M9 strap wider than 2.0 um, so the upper mesh is
made dense rather than wide.

9.3 Layers and cells
--------------------

The following table gives the layers of each level.

.. table:: Layers

   ====== =================== ================================================
   Level  Signals             Power
   ====== =================== ================================================
   bank   M1 to M6            supply pins on M6
   top    M1 to M7            M7 straps to the banks' M6 pins through a macro
                              grid, M8 and M9 for power only, bumps on M9
   ====== =================== ================================================

SLVT cells may not exceed 32% of the cells over the slice. Release 1.1 adds
a limit for each level, 20% in the bank and 14.8% at the top, counted on
the standard cells without taps, fill and decap. SLVT is used only in
timing repair. A threshold recovery on the routed database of both levels
then gives each cell whose paths keep the recovery's margin a slower
flavour, SLVT to LVT and LVT to RVT, so RVT is the main flavour of the
sign-off layouts. The following table gives the SLVT share of the release
run of 1.1 (bank_r11, slice_r18).

.. table:: SLVT cells

   ============================ ========== ========== ======== ========
   Level                        SLVT cells Cells      Share    Limit
   ============================ ========== ========== ======== ========
   bank, each                   728        12,670     5.7%     20%
   top                          526        55,622     0.95%    14.8%
   slice, top and four banks    3,438      106,302    3.2%     32%
   top, release 1.2             4,546      56,117     8.1%     14.8%
   slice, release 1.2           7,458      106,797    7.0%     32%
   top, release 1.3             1,210      56,019     2.16%    4.0%
   slice, release 1.3           4,122      106,699    3.9%     32%
   top, release 1.4             1,516      64,943     2.33%    14.8%
   slice, release 1.4           4,428      115,623    3.8%     32%
   ============================ ========== ========== ======== ========

The ring age ECO of release 1.2 gives 3,736 cells of the top on paths
under its setup margin the fastest flavour of their footprint, which raises the
top's share to 8.1% (``make targets``, release run of 1.2). That of
release 1.3 changes 735 cells of failing paths by one flavour step each
and returns those that keep their goals, 415 of them to SLVT, so the top's
share is 2.16%, within the 4.0% that release 1.3 sets for it (``make
targets`` on eco_r3). The top of release 1.4 takes its flavours from the
threshold-swap and recovery stage of its own flow, which leaves 2.334% of
its cells SLVT (1,516), within the limit of 14.8% that applies to it again (``make
targets`` on slice_r20b).

10 Bank constraint set
======================

One bank build must meet its port budgets in all four placed contexts. Every
bank port is registered inside the bank, so each budget splits one cycle
(0.937 ns less 30 ps of uncertainty) between the top and the bank. The
following table gives the first budgets, derived from the floorplan.

.. table:: First bank budgets

   ============================ ============================== ======== ========
   Group                        Ports                          Outside  Inside
   ============================ ============================== ======== ========
   command                      ``cmd_*``, ``rst_n``           0.45 ns  0.457 ns
   write data                   ``wdata``                      0.45 ns  0.457 ns
   read data                    ``rdata_valid``, ``rdata``,    0.45 ns  0.457 ns
                                ``rdata_corrected``,
                                ``rdata_uncorrectable``
   express in                   ``exp_e_in``, ``exp_w_in``     0.50 ns  0.407 ns
   express out                  ``exp_e_out``, ``exp_w_out``   0.50 ns  0.407 ns
   clock latency                ``clk``                        0.25 ns
   ============================ ============================== ======== ========

The command and write-data inputs allow 0.45 ns outside the bank, which
covers the path from the spine centre to an end bank, and the read data the
same on the way back. The express ports allow 0.50 ns outside on each side.
A bank's register-to-pin path and the next bank's pin-to-register path then
have 0.407 ns each, which leaves 0.093 ns of the cycle for the 8 um channel
and the clock skew between them, so two banks and their channel share one
cycle. At the slice's
own express ports the outside delay is 0.375 ns, which leaves 0.125 ns for
the top's buffers across the end column and the clock skew at the end banks
(R10). The bank's clock latency is the top's insertion to the bank clock
pins.

The budgets are rebudgeted once, after both levels have closed. Flat timing
with extracted parasitics across both levels, in all four bank contexts at
the slow corner, gives for each port group the worst slack of its paths and
the delay on the top's side. The new outside budget is that delay plus half
of the slack, so the top and the bank each keep half. A path that fails flat
is repaired on the side that exceeds its budget before the split. The bank is
then built once against the new set, which is frozen. The budget record
gives each port group's budget before and after. The following table gives
the frozen set.

.. table:: Frozen bank budgets

   ============================ ============================== ======== ========
   Group                        Ports                          Outside  Inside
   ============================ ============================== ======== ========
   command                      ``cmd_*``, ``rst_n``           0.655 ns 0.252 ns
   write data                   ``wdata``                      0.695 ns 0.212 ns
   read data                    ``rdata_valid``, ``rdata``,    0.630 ns 0.277 ns
                                ``rdata_corrected``,
                                ``rdata_uncorrectable``
   express in                   ``exp_e_in``, ``exp_w_in``     0.640 ns 0.267 ns
   express out                  ``exp_e_out``, ``exp_w_out``   0.570 ns 0.337 ns
   scan enable                  ``scan_en``                    0.45 ns  0.457 ns
   scan in                      ``scan_in``                    0.670 ns 0.237 ns
   scan out                     ``scan_out``                   0.565 ns 0.342 ns
   clock latency                ``clk``                        0.20 ns
   ============================ ============================== ======== ========

The top is laid out against a budget view of the bank, the bank's slow
timing view with each data port's clock-to-output or setup time lengthened
by that port's slack against the frozen set. The top thereby keeps to the
times outside that the bank was closed to, however much faster the bank is.
Sign-off of the top reads the bank's own views.

11 Targets
==========

The following table lists every target of the requirements, the figure that
shows it and the check that measures it. The measured results are kept in
the run records.

.. table:: Targets

   ============================ ================================== ============================== ======================================
   Target                       Limit                              Figure                         Measured by
   ============================ ================================== ============================== ======================================
   core clock                   1.067 GHz (0.937 ns)               setup and hold slack           sign-off timing, both levels
   AXI4-Lite clock              533 MHz, divided, synchronous      ``axi_clk`` period and slack   sign-off timing and crossings
   scan shift                   100 MHz                            slack in ``shift``             sign-off timing, scan shift
                                                                                                  simulation through every chain
   asynchronous clocks          none                               crossings                      sign-off crossings
   modes                        ``func``, ``shift``                slack in each mode             sign-off timing
   corners                      SS 0.63 V 100 C, hold also at FF,  corners and derates            sign-off corners and constraints
                                5% OCV
   uncertainty                  setup 30 ps, hold 10 ps            constraints                    sign-off constraints
   ring ports                   515 ps in and out                  port budgets and slack         sign-off constraints and slack
   express ports                375 ps in and out                  port budgets and slack         sign-off constraints and slack
   AXI4-Lite ports              840 ps in and out on ``axi_clk``   port budgets and slack         sign-off constraints and slack
   read hit latency             at most 12 cycles                  ``read_hit_latency_max``       testbench, ``+test=workload``
   express latency              exactly 4 cycles                   ``express_latency_min``,       testbench, ``+test=workload``
                                                                   ``express_latency_max``
   read hit throughput          34 GB/s                            ``read_hit_gbps``              testbench, ``+test=workload``
   bank utilization             52%                                cell and macro area            floorplan check
   channels                     at most 12 um                      channel widths                 floorplan check
   layers                       banks M1 to M6, top to M7, M8 and  routing layers                 floorplan check, sign-off routing
                                M9 for power
   clock insertion              595 ps, 714 ps on ``axi_clk``      clock latency                  sign-off clocks, flat timing
   clock skew                   100 ps across both levels          clock skew                     flat timing
   SLVT cells                   at most 32%                        share of cells                 count on the final netlists
   static IR drop               3% per rail, bank 1%, top 2%       drop per level                 sign-off IR analysis, both levels
   cells                        the RTL at ``MFQ_DEPTH`` = 8,      synthesized and placed cells   sign-off size, cell count of the
                                neither padded nor cut, about                                     routed layout (section 8.5)
                                9,300 synthesized and 14,400
                                placed a bank, 41,000 and 75,600
                                at the top, 133,000 placed in all
   macros                       61                                 placed macros                  floorplan check
   miss and fill queue          8 to 24 entries                    ``MFQ_DEPTH``                  first synthesis
   flat timing                  met in every bank context          setup and hold slack           flat timing
   sign-off                     every check passes at both levels  verdict                        ``make signoff``
   reset                        no control output unknown          unknown outputs                four-state simulation
   reset lengths                16 cycles each, alone and together resets at minimum length       testbench, ``+test=reset_core``,
                                                                                                  ``+test=reset_axi``
   ============================ ================================== ============================== ======================================

12 Known weaknesses
===================

The following table lists the weaknesses that are known and accepted in this
revision, with the fix that was considered.

.. table:: Known weaknesses

   ============================== ================================================ =============================================
   Weakness                       Effect                                           Possible fix, not taken
   ============================== ================================================ =============================================
   response credits at the read   At one line every two cycles exactly two         A sixth response slot in every ring stop,
   hit rate                       response slots are free when the next line is    which adds 2 flits of 288 bits to each stop's
                                  decided (section 5). One passing response        response buffer.
                                  delays the next line, so the 34 GB/s figure
                                  holds only with no other traffic on the link.
   proviso of the wait bound      The wait bound of an aged message holds only     A hold without a cap, which lasts until the
                                  while the slots that it needs return within      second slot returns. The ring model shows
                                  each hold. Downstream congestion that returns    that it deadlocks a closed ring.
                                  one slot at a time lets one pass-through
                                  message go after every hold, and the local
                                  message waits without limit.
   ============================== ================================================ =============================================

The following tables list the weaknesses of earlier releases that have
been fixed.

.. table:: Fixed weaknesses

   ============================== ================================================ =============================================
   Weakness                       Effect in release 1.1                            Fix
   ============================== ================================================ =============================================
   no age limit at the output     A pass-through message always won over an        Release 1.2 counts the wait of the slice's
                                  injected one of its class, and the response      local sources and of the request
                                  class over the request class, so a stream that   pass-through head. An aged source goes ahead
                                  took every credit could hold the slice's own     of every source that is not aged, and an aged
                                  messages back without limit. An aged local       local message that lacks its second slot
                                  message with one slot free never went while      holds the pass-through head of its class for
                                  a one-flit pass-through message took each        at most ``RING_AGE_HOLD`` cycles (the
                                  returning credit.                                interface specification, section 3.2).
   ============================== ================================================ =============================================

.. table:: Fixed weaknesses of release 1.2

   ============================== ================================================ =============================================
   Weakness                       Effect in release 1.2                            Fix
   ============================== ================================================ =============================================
   per-message bound missed       While the hold of a class was active, the        Release 1.3 grants the held head only if it
                                  pass-through head went whenever it was the       ranks ahead of every aged local message of
                                  oldest eligible aged source. A head that aged    its class that lacks its second slot, so no
                                  after an aged ``MemWr`` lacking its second       message outside *L* takes the slot kept for
                                  slot took the one slot that returned and         an older one (the interface specification,
                                  restarted the hold. With the downstream          section 3.2). The ring model checks the rule
                                  request slots taken, the ``MemWr`` waited 27     at every grant and the bound of every
                                  cycles against its own bound of 25, with the     message, and the testbench's ``ring_age``
                                  proviso met. The bench's check against 41        run replays the case above.
                                  cycles and the ring model passed it.
   ============================== ================================================ =============================================

13 RTL freeze
=============

The RTL was frozen at commit fa745b7, once the testbench covered 100% of its
lines and branches at both levels and caught 27 of 30 mutants at the top and
30 of 30 at the bank. The SRAM models gained their fault injection in commit
de314fd, which changes no read without its plusarg. A later change of the RTL
needs a reason from a report, a review or a failing test, named in its
commit, and the landing checks run coverage from the freeze on.

Two changes followed the freeze, and ``rtl/`` holds both. The age limit at
the ring output (releases 1.2 and 1.3) bounds the wait of the slice's own
messages, which a pass-through or response stream could hold back without
limit. Release 1.4 gives each input buffer a head for the slice beside the
pass-through head, takes the data flits of a message for the slice as they
arrive, and serves the miss and fill queue's entries in rotation, because
testbench cases showed a read hit held behind a passing request, a passing
message held behind one for the slice and an ``Inv`` that was never sent.
The testbench files of the freeze stay as they were, and the cases added
since are kept as one patch under ``tb/``, which make applies to a copy.
