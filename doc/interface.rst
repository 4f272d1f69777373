.. ============================================================================
.. interface.rst
.. Bemidji-LLC ports, messages and registers
.. ============================================================================

====================================
Bemidji-LLC interface specification
====================================

Bemidji-LLC is one 128 KB slice of the shared last-level cache of a 128-core
server processor. It is 16-way set-associative with 64-byte lines (128 sets,
2,048 lines) and is the home of its lines. This document gives what is seen
at the slice's ports and registers, and at the ports of its bank partition,
in enough detail to verify the design from it. Sizes, floorplan and clocking
are derived in the specification.

1 Conventions
=============

All ports are active high unless the name ends in ``_n``. Every port is
synchronous to the rising edge of ``clk``, except the AXI4-Lite ports, which
are synchronous to ``axi_clk`` (section 6), and the two reset inputs, which
are asserted asynchronously. A cycle is one period of ``clk`` (0.937 ns).
"Cycle t" means the ``clk`` period in which a value is present on a port.

Physical addresses are 44 bits wide.

.. table:: Address fields

   ======== ======= ==========================================
   Bits     Name    Use
   ======== ======= ==========================================
   43:20    tag     stored in the tag array (24 bits)
   19:13    set     one of 128 sets
   14:13    bank    set modulo 4, selects ``u_bank0`` to ``u_bank3``
   12:6     slice   selects the slice, neither checked nor stored
   5:0      offset  byte in the line, ignored
   ======== ======= ==========================================

Every line that a slice holds has the same slice field, so the slice takes
bits 12:6 of the addresses that it sends (a victim's too) from the request
that caused them.

Cores are ring nodes 0 to 127, and core c belongs to presence group c / 8.
Other node numbers (slices, memory controllers) are set by the processor and
are not interpreted by the slice beyond its own ``ring_node_id`` and the
memory-controller node table (section 7).

2 Slice ports
=============

The slice ports are listed by group in the following table.

.. table:: Slice ports (``llc_slice``)

   ========================= ===== ====== =======================================================
   Port                      Dir   Width  Function
   ========================= ===== ====== =======================================================
   ``clk``                   in    1      core clock, 1.067 GHz
   ``rst_n``                 in    1      core reset, asserted low, asynchronous assertion
   ``axi_rst_n``             in    1      AXI4-Lite reset, asserted low, asynchronous assertion
   ``axi_phase``             out   1      high in each cycle that ends with an ``axi_clk`` rising edge
   ``ring_in_valid``         in    1      a flit is on ``ring_in_flit``
   ``ring_in_flit``          in    288    flit from the upstream (west) ring stop
   ``ring_in_credit``        out   2      one message slot freed in this stop's input buffer (bit 0 request, bit 1 response)
   ``ring_out_valid``        out   1      a flit is on ``ring_out_flit``
   ``ring_out_flit``         out   288    flit to the downstream (east) ring stop
   ``ring_out_credit``       in    2      one message slot freed downstream (bit 0 request, bit 1 response)
   ``ring_node_id``          in    9      this slice's node number, static
   ``exp_e_in``              in    144    express channel, eastbound, entering on the west edge
   ``exp_e_out``             out   144    express channel, eastbound, leaving on the east edge
   ``exp_w_in``              in    144    express channel, westbound, entering on the east edge
   ``exp_w_out``             out   144    express channel, westbound, leaving on the west edge
   ``s_axi_awvalid``         in    1      AXI4-Lite write address valid
   ``s_axi_awready``         out   1      write address ready
   ``s_axi_awaddr``          in    12     write byte address
   ``s_axi_wvalid``          in    1      write data valid
   ``s_axi_wready``          out   1      write data ready
   ``s_axi_wdata``           in    32     write data
   ``s_axi_wstrb``           in    4      write byte strobes
   ``s_axi_bvalid``          out   1      write response valid
   ``s_axi_bready``          in    1      write response ready
   ``s_axi_bresp``           out   2      write response (OKAY, SLVERR, DECERR)
   ``s_axi_arvalid``         in    1      read address valid
   ``s_axi_arready``         out   1      read address ready
   ``s_axi_araddr``          in    12     read byte address
   ``s_axi_rvalid``          out   1      read data valid
   ``s_axi_rready``          in    1      read data ready
   ``s_axi_rdata``           out   32     read data
   ``s_axi_rresp``           out   2      read response
   ``scan_en``               in    1      scan shift enable
   ``scan_in``               in    8      scan chain inputs
   ``scan_out``              out   8      scan chain outputs, low until the chains are stitched
   ========================= ===== ====== =======================================================

3 Ring
======

3.1 Flits
---------

A flit is 288 bits: a 32-bit header in bits 287:256 and a 256-bit payload in
bits 255:0. Every flit of a message carries the same header, except that
``last`` is set only in its final flit.

.. table:: Flit header (bits of the header, add 256 for the flit bit)

   ====== ========== ==================================================
   Bits   Field      Meaning
   ====== ========== ==================================================
   8:0    ``dest``   destination node
   17:9   ``src``    source node
   18     ``class``  0 request, 1 response
   22:19  ``opcode`` message type within the class (section 4)
   30:23  ``tag``    transaction tag
   31     ``last``   last flit of the message
   ====== ========== ==================================================

In a message that carries an address, the first flit holds it in payload
bits 43:0. A line is carried in two flits, bytes 0 to 31 in the first data
flit (byte k in payload bits 8k+7:8k) and bytes 32 to 63 in the second.

3.2 Buffers and credits
-----------------------

Each ring stop has an input buffer for each class. Credits count message
slots, and a slot holds the longest message of its class (three flits for a
request, two for a response) whatever the length of the message that takes
it.

.. table:: Input buffers of one ring stop

   ========= ======= ============== ===========
   Class     Slots   Flits a slot   Flits
   ========= ======= ============== ===========
   request   4       3              12
   response  5       2              10
   ========= ======= ============== ===========

A stop's credit counter for the downstream buffer of each class starts at the
slot count when the core reset ends. Sending the first flit of a message
takes one slot. The downstream stop pulses ``ring_out_credit`` for one cycle
for each slot that it frees, which it does when the last flit of the message
has left its buffer. A message that originates at a stop (injection) is sent
only when at least two slots of its class are free downstream, and a message
passing through is sent when at least one is free. The flits of a message
travel in consecutive cycles, and messages never interleave on a link.

The output of a stop gives a pass-through message priority over an injected
message of the same class, and the response class priority over the request
class, until a message has waited too long (below). Within the slice's own
responses, line data and one-flit responses take turns, and within its own
requests, ``MemWr`` and one-flit requests take turns. Messages of one class
that pass through leave in the order in which they arrived.

The ring stop limits the wait at its output (release 1.2, with the hold
rule changed in release 1.3). Release 1.1 had no age limit, so a
pass-through or response stream could hold the slice's own messages back
without limit. Five sources are counted: line data,
one-flit responses, ``MemWr``, one-flit requests and the request
pass-through head. The response pass-through head is not counted. The
constants are given in the following table.

.. table:: Age limit constants (``llc_pkg``)

   ==================  ======  ==============================================
   Constant            Value   Use
   ==================  ======  ==============================================
   ``RING_AGE_LIMIT``  16      cycles of waiting after which a source is aged
   ``RING_AGE_HOLD``   7       cycles for which a pass-through head is held
   ==================  ======  ==============================================

A source's count is zero at reset. It rises by one in every cycle in which
the source holds a message that is not granted, stops at ``RING_AGE_LIMIT``
and returns to zero in every cycle in which the source is granted a flit.
A source whose count is at the limit is aged, so a message that waits from
cycle 0 is aged in cycle 16. Aged sources are served in the order in which
they became aged. Sources that age in the same cycle are ranked line data,
one-flit responses, request pass-through, ``MemWr``, one-flit requests,
whatever the turn bits say.

An aged local message is eligible when two slots of its class are free
downstream, and an aged request pass-through head when one is free. When
the link is free, the oldest eligible aged source is granted, whatever its
class. An aged request therefore goes ahead of every response that is not
aged and older. With no eligible aged source, the order of release 1.1
applies.

An aged local message that lacks its second slot holds the pass-through
head of its class. While the hold is active the pass-through head is
granted only if it ranks ahead, in the order of aged sources, of every aged
local message of its class that lacks its second slot, so the slot that
returns next is kept for the oldest of them. The response pass-through head
is not counted and ranks behind every aged source. The hold of a
class counts the cycles in which it is active, locked cycles included, and
ends after ``RING_AGE_HOLD`` of them. Its count is cleared in every cycle
in which the pass-through head of the class is granted a flit, continuation
flits included, or an aged local message of the class is granted, or when
no aged local message of the class lacks its second slot.
A locked message continues as in release 1.1, and the counts keep running
while it does. The stop decides which sources may be granted one cycle
ahead, from registers, and the result is the same in every cycle as the
rule above.

A slice message, or the request pass-through head, waits at most

   ``RING_AGE_LIMIT`` + 2 + *L* + (``RING_AGE_HOLD`` + 2) x *n*

cycles from the first cycle in which it is valid at the output to the cycle
in which its first flit is granted. Its first flit is on ``ring_out`` one
cycle later. The pass-through head is valid at the output from the cycle in
which its first flit reaches the head of its input buffer, two cycles after
it was on ``ring_in`` at the earliest. *L* is the sum of the lengths of the
messages that rank ahead of it when it ages, and *n* is one more than the
number of those that are of its class. The bound holds while no hold of its
class runs out after the message ages, that is, while the second slot
returns within each hold, and, for the request head, while a slot returns
within ``RING_AGE_HOLD`` cycles whenever none is free. A hold that a grant
clears counts again from zero.

The bound follows from the rule at any value of the constants. The message
is aged ``RING_AGE_LIMIT`` cycles after it became valid. In each later
cycle in which it is not granted, one of the following holds.

* The link carries the rest of a message granted before it aged, at most 2
  cycles.
* A message that ranks ahead of it is granted a flit, at most *L* cycles,
  since a source that is granted drops out of the order and its next
  message ranks behind.
* It is not eligible: it lacks its slots, or it is the request head and an
  aged local request that ranks ahead lacks its second slot. While no hold
  runs out, each such stretch lasts at most ``RING_AGE_HOLD`` cycles, and
  during it the hold keeps every message of its class that ranks behind
  from taking a slot. A message of the other class granted in the
  stretch's last cycle can hold the link for at most 2 more cycles.
* It is eligible and the link is free, which cannot happen, since the
  oldest eligible aged source is granted.

A new stretch starts only when a message of its class that ranks ahead
takes a slot, so there are at most *n* of them. *L* is at most
2 + 1 + 3 + 3 = 9 flits, and *n* at most 3 for a request and 2 for a
response, so with the constants above no message waits more than
16 + 2 + 9 + 9 x 3 = 54 cycles. If the slots do not return, the local
message waits and the pass-through head goes once the hold ends. The
two-slot rule then keeps the ring free of deadlock, as without the age
limit. Pass-through traffic loses
at most one message for each aged local message. With no pass-through
traffic, as under the read-hit workload, no count reaches the limit, so
the read-hit rate and latency are those of release 1.1. The ring therefore delivers the messages of one class from one
node to another in the order in which they were sent. No other order holds
between messages, and the two classes are not ordered with respect to each
other.

A memory controller must perform MemRd and MemWr to one line in the order in
which it receives them. The slice relies on it: a MemRd for a line that it
has just written back is sent after that MemWr, and would otherwise return
the old data.

A slot is freed in the cycle after the last flit of its message leaves the
buffer, and its credit is on ``ring_in_credit`` one cycle later, so a
passing message of *n* flits with a free output gives its credit *n* + 3
cycles after its first flit arrived. A message that the slice takes frees
its slot as a passing message of its length does. When the last flits of
two messages of one class leave in the same cycle, the second credit
follows one cycle after the first. A flit that passes through is on
``ring_out`` three cycles after it was on ``ring_in`` when the output is
free and a slot downstream allows it. Five response slots therefore let the
slice send one line every two cycles against a stop of its own kind, with
exactly the two free slots that an injection needs and none to spare.

3.3 Ejection
------------

A flit whose ``dest`` equals ``ring_node_id`` is taken off the ring by the
slice. Every other flit passes through. Each input buffer keeps the flits
for the slice and the passing flits of its class in arrival order, and each
kind leaves from a head of its own, so a message for the slice never waits
behind a passing message, nor a passing message behind one for the slice.
Once the slice has taken a message, its data flits leave the buffer as they
arrive. A message for the slice that it does
not expect (an unknown opcode, an opcode of the wrong class, or an
acknowledgement or data message that no entry awaits) is dropped and counted
in ``PROTO_ERR_CNT``.

4 Messages
==========

The following table lists the messages. Tags of messages from a core are the
core's own; the slice's answer carries the same tag. Messages that the slice
starts carry the index of its miss and fill queue entry as tag, and the
answer to them carries the same tag.

.. table:: Messages

   ========= ===== ====== ============================ ===== =====================
   Message   Class Opcode From, to                     Flits Payload
   ========= ===== ====== ============================ ===== =====================
   GetS      req   0      core to slice                1     address
   GetM      req   1      core to slice                1     address
   PutM      req   2      core to slice                3     address, line
   Inv       req   3      slice to core                1     address
   FwdGetS   req   4      slice to owner               1     address
   FwdGetM   req   5      slice to owner               1     address
   MemRd     req   6      slice to memory controller   1     address
   MemWr     req   7      slice to memory controller   3     address, line
   DataS     rsp   0      slice to core                2     line
   DataM     rsp   1      slice to core                2     line
   WbAck     rsp   2      slice to core                1     none
   Retry     rsp   3      slice to core                1     none
   InvAck    rsp   4      core to slice                1     none
   FwdData   rsp   5      owner to slice               2     line
   MemData   rsp   6      memory controller to slice   2     line
   ========= ===== ====== ============================ ===== =====================

Payload bits that the table does not name are zero in messages that the slice
sends, and so are bits 5:0 of the addresses that it sends. Unnamed payload
bits are ignored in the messages that it receives.

5 Coherence
===========

5.1 Line states
---------------

Each line in the slice is invalid, clean, dirty or owned. In the clean and
dirty states the 16-bit directory field is a presence vector with one bit for
each group of eight cores. In the owned state it holds the owner's core
number, and the slice's copy may be stale.

5.2 Requests
------------

The slice is a blocking home. At most one transaction is open on a line, and
a line with an open transaction is busy. The outcome of each request is given
below.

.. table:: Outcome of a request

   ======================================== ==========================================================
   Request and line                         Outcome
   ======================================== ==========================================================
   any request, line busy                   Retry (but PutM from a core that is not the owner, below)
   GetS, clean or dirty                     requester's group bit set, DataS
   GetM, clean or dirty, no group marked    requester becomes owner, DataM
   GetM, clean or dirty, any group marked   Inv to every core of every marked group except the
                                            requester, one InvAck each; then owner, DataM
   GetS, owned                              FwdGetS to the owner; FwdData is written, the line is
                                            dirty with the old owner's and requester's groups; DataS
   GetM, owned                              FwdGetM to the owner; FwdData is written; the requester
                                            becomes owner, DataM
   GetS or GetM, not present                miss: victim evicted, MemRd, MemData written, the line is
                                            clean with no group marked, and the request is then
                                            handled as a hit
   PutM from the owner, line not busy       line written, dirty, no group marked; WbAck
   PutM from a core that is not the owner   data discarded; WbAck; a core stops being the owner when
                                            its FwdData is written, so a PutM that crossed the forward
                                            gets WbAck even while the line is busy
   ======================================== ==========================================================

A request that needs a miss and fill queue entry when none is free gets
Retry. PutM never needs one. A miss whose set has no way that the way mask
allows and that no entry holds gets Retry before it takes an entry. A miss
records its victim's address. Every transaction keeps its line busy, and a
miss also its victim, until the lookup that reads its answer from the bank
after the fill, the last InvAck or the FwdData. A victim with sharers is
invalidated first, and an owned victim is recalled with FwdGetM. A dirty
victim, or a recalled one, is sent to its memory controller as MemWr. MemRd
is sent once the victim has left: after its MemWr has been sent if it is
dirty or recalled, after its last InvAck if it is clean with sharers, and at
once if it is clean without sharers or invalid. The slice's data answer
for a request that needed a transaction is read again from the bank after the
fill or the forward has written it.

Requests enter the tag pipeline in the order fills, replays from the miss and
fill queue, new requests. The miss and fill queue serves its entries in
rotation after the last one served, in the choice among replays and
writebacks, in sending forwards and MemRd, and in sending each entry's Inv,
and the sending of Inv and of forwards and MemRd take turns when both have a
message. An entry therefore waits for at most ``MFQ_DEPTH`` - 1 others at
each of these steps. New requests from different cores are handled in
the order in which their first flits arrived on ``ring_in``. Two requests to
one line from different cores: the first that reaches the pipeline is served,
and the second is served after it or gets Retry while the line is busy.

5.3 Rules for cores
-------------------

The two classes are not ordered with respect to each other, so a core must
follow these rules. A core with a GetS pending that receives Inv for the line
answers InvAck, and uses the DataS that follows once, without caching it. A
core with a GetM pending that receives a forward for the line holds the
forward until its DataM has arrived, and then answers it. An owner answers
every FwdGetS or FwdGetM with FwdData, also after sending PutM, until it
receives WbAck. After FwdGetS it keeps a shared copy; after FwdGetM it keeps
none. A core that receives Retry sends its request again. A core never sends
GetS or GetM for a line that it owns. While its PutM for a line awaits WbAck
or Retry, a core sends no GetS or GetM for that line, because a PutM sent
again after Retry would otherwise overwrite the line that the core has taken
again.

5.4 Errors
----------

Tag entries carry a single-error-correcting, double-error-detecting code. A
single error is corrected for the lookup and counted. The stored entry is
rewritten only if the lookup changes that way's tag or state, so a GetS that
only adds a group leaves a corrected error in place. A way with a double
error is taken as invalid and counted as uncorrectable. Line data carries a
double-error-correcting code in each 128-bit word. Corrected and
uncorrectable words are counted and logged, and an uncorrectable word is sent
as read.

6 Clocks and resets
===================

6.1 Clocks
----------

``axi_clk`` is ``clk`` divided by two inside the slice. Its rising edges
coincide with every second rising edge of ``clk``, and ``axi_phase`` is high
in the ``clk`` cycle that ends with an ``axi_clk`` rising edge. AXI4-Lite
inputs are sampled, and AXI4-Lite outputs change, only at those edges. An
outside master registers its AXI4-Lite signals on ``clk`` edges that end a
cycle with ``axi_phase`` high.

6.2 Resets
----------

``rst_n`` is the processor's core reset. It is asserted for every ring stop,
core and memory controller together. A core reset of one slice while the
ring runs is not supported. ``axi_rst_n`` may be asserted alone at any time.
Both are asserted asynchronously and released synchronously inside the
slice.

.. table:: Resets

   ============= ============ ===================================================================
   Reset         Minimum      What it clears
   ============= ============ ===================================================================
   ``rst_n``     16 cycles    ring stop, tag pipeline, miss and fill queue, spine, banks' control,
                              registers of section 7; after release, 128 cycles of tag, directory
                              and pseudo-LRU initialisation
   ``axi_rst_n`` 16 cycles    the AXI4-Lite slave's transfer state and the clock divider
   ============= ============ ===================================================================

The specification, section 7.3, derives both minimum lengths.

The core reset ends inside the slice three cycles after it ends at the port,
through the two synchroniser stages and the register that carries it to each
unit. If r is the first cycle in which ``rst_n`` is high, the ring stop takes
flits from cycle r+3 on, and its credit counters start at the slot count in
that cycle. Every ring stop of the same kind leaves the reset in the same
cycle, so a neighbour's first flit arrives in cycle r+4 at the earliest. A
flit on ``ring_in`` before cycle r+3 is lost.

While the core is in reset or initialising, the ring stop neither takes flits
off its input buffers nor returns credits, ``ring_out_valid`` is low, and the
AXI4-Lite slave accepts no transfer. Flits that arrive in that time wait in
the input buffers. ``STATUS.ready`` is set when the initialisation ends. The
express channel has no reset and keeps forwarding through a core reset. An
AXI reset alone leaves the registers of section 7 and all cache traffic
unchanged.

The outcome of an AXI4-Lite transfer in progress at a reset is given in the
following table. Where the table allows two outcomes, either is correct.

.. table:: Transfers in progress at a reset

   =========================== ===================================================================
   Reset                       Outcome
   =========================== ===================================================================
   ``rst_n``                   The registers of section 7 take their reset values, also when a
                               write to them was accepted before or during the reset, and the B
                               response of such a write may or may not be sent. A read accepted
                               before or during the reset is answered, with the register's value
                               from before or after the reset. A transfer that is not yet
                               accepted waits until ``STATUS.ready`` is set.
   ``axi_rst_n`` alone         The transfer is abandoned without a response. A write whose data
                               has reached its register takes effect and one that has not is
                               lost. Which of the two happens depends on where the reset falls
                               against the transfer's last divided edges and is not defined.
   =========================== ===================================================================

When ``axi_rst_n`` is asserted, the AXI4-Lite registers first see the reset
at ordinary divided edges. Four cycles later the clock gate is held open, so
that ``axi_clk`` runs at the rate of ``clk`` and ``axi_phase`` stays high.
An AXI4-Lite master that uses ``axi_phase`` as its enable must therefore be
held in reset by the same ``axi_rst_n``, or must ignore ``axi_phase`` while
``axi_rst_n`` is low. When the reset is released, the divider restarts in a
known phase, and the AXI4-Lite reset ends at a divided edge. Transfers may
start at the first divided edge at which ``s_axi_awready`` or
``s_axi_arready`` is high.

7 Registers
===========

The registers are 32 bits wide and are reached through AXI4-Lite. Address bits
1:0 are ignored. The slave handles one write and one read at a time; it takes
a write's address and data in either order and answers on B once it has both.
Write strobes select the bytes written. Bits that the table does not name
read as zero, and writes to them are ignored. Reads of a write-only register
return zero. An address that no register uses answers DECERR, and a write to a
read-only register answers SLVERR and changes nothing. All registers belong
to the core clock and are reset by ``rst_n`` only.

.. table:: Register map

   ======= ================= ==== ============ ====================================================
   Offset  Name              Type Reset        Fields
   ======= ================= ==== ============ ====================================================
   0x000   ``ID``            RO   0x4C4C4331   identification
   0x004   ``WAY_MASK``      RW   0x0000FFFF   [15:0] ways that misses may evict; a write that
                                               would make it zero answers SLVERR and keeps the value
   0x008   ``STATUS``        RO   0            [0] ready: initialisation after the core reset done
   0x00C   ``ERR_CLEAR``     WO   0            [0] clears the tag counts and log, [1] the data ones
   0x010   ``TAG_ERR_CNT``   RO   0            [15:0] corrected, [31:16] uncorrectable, saturating
   0x014   ``TAG_ERR_LOG``   RO   0            last tag error: [6:0] set, [10:7] way,
                                               [11] uncorrectable, [31] valid
   0x018   ``DATA_ERR_CNT``  RO   0            [15:0] corrected words, [31:16] uncorrectable
                                               words, saturating
   0x01C   ``DATA_ERR_LOG``  RO   0            last data error: [1:0] bank, [9:2] row, [10] half,
                                               [11] beat, [12] word, [13] uncorrectable, [31] valid
   0x020   ``TAG_INJECT``    RW   0            XOR mask for the next tag way written, then cleared
   0x024   ``DATA_INJECT``   RW   0            [1:0] errors for the next line written to a bank,
                                               then cleared (section 8.3)
   0x028   ``PROTO_ERR_CNT`` RO   0            [15:0] unexpected messages dropped, saturating
   0x040   ``MC_NODE0``      RW   0x00000100   [8:0] memory controller of addresses with bits
   ...                                         22:20 equal to n, at 0x040 + 4n; reset 0x100 + n
   0x05C   ``MC_NODE7``      RW   0x00000107
   ======= ================= ==== ============ ====================================================

When several tag errors, or several data errors, happen in one cycle, all
are counted, and the log holds an uncorrectable one ahead of a corrected
one, and then the one in the lower way or word. A clear in the same cycle
as an event wins.

An ``MC_NODE`` entry may be changed only while no memory traffic for its
addresses is in flight, because the order of ``MemWr`` and ``MemRd`` to one
line (section 3.2) holds only at one memory controller. A ``WAY_MASK`` write
in the same cycle as a victim choice may or may not apply to that choice, and
either is correct. It applies to every later one.

8 Bank partition
================

8.1 Ports
---------

The bank partition, ``llc_bank``, is placed four times. Every bank port is
registered inside the bank.

.. table:: Bank ports (``llc_bank``)

   ========================== ===== ====== ===============================================
   Port                       Dir   Width  Function
   ========================== ===== ====== ===============================================
   ``clk``                    in    1      core clock
   ``rst_n``                  in    1      core reset, synchronous, from a register of the top
   ``cmd_valid``              in    1      command in this cycle
   ``cmd_write``              in    1      1 write, 0 read
   ``cmd_row``                in    8      row
   ``cmd_half``               in    1      0 lanes 0 and 1, 1 lanes 2 and 3
   ``cmd_inject``             in    2      errors to plant in a write (section 8.3)
   ``wdata``                  in    256    beat 0 in the command's cycle, beat 1 in the next
   ``rdata_valid``            out   1      a beat of read data
   ``rdata``                  out   256    read data, beat 0 then beat 1
   ``rdata_corrected``        out   2      word 1 and word 0 of the beat were corrected
   ``rdata_uncorrectable``    out   2      word 1 and word 0 of the beat are uncorrectable
   ``exp_e_in``               in    144    eastbound express channel, west edge
   ``exp_e_out``              out   144    eastbound express channel, east edge
   ``exp_w_in``               in    144    westbound express channel, east edge
   ``exp_w_out``              out   144    westbound express channel, west edge
   ``scan_en``                in    1      scan shift enable
   ``scan_in``                in    4      scan chain inputs
   ``scan_out``               out   4      scan chain outputs
   ========================== ===== ====== ===============================================

8.2 Timing at the bank ports
----------------------------

Commands are at least two cycles apart. A line is addressed by row and half;
beat 0 is lane 2h and beat 1 lane 2h+1. A read command in cycle t gives beat 0
on ``rdata`` with ``rdata_valid`` in cycle t+5 and beat 1 in cycle t+6. A
write takes beat 0 of ``wdata`` in cycle t and beat 1 in t+1. A read issued
two or more cycles after a write to the same row and half returns the written
data. ``rdata_valid`` is low in every other cycle, and ``rdata`` and its
flags are then zero, with one exception. A beat that a core reset cancels,
one due in cycles a+2 to a+4 when ``rst_n`` falls in cycle a, keeps
``rdata_valid`` low but may leave its data and flags on the outputs. The top
takes read data only with ``rdata_valid``. Bit 1 of ``rdata_corrected`` and
``rdata_uncorrectable`` belongs to ``rdata[255:128]`` and bit 0 to
``rdata[127:0]``. The bank registers ``rst_n`` once more, so a command in the
first cycle in which ``rst_n`` is high is ignored, and one in the next cycle
is taken. The top addresses line
``{set[6:2], way}`` of bank ``set[1:0]`` as row ``{set[6:2], way[3:1]}`` and
half ``way[0]``.

Each express channel direction has one register in each bank. A word on
``exp_e_in`` in cycle t is on ``exp_e_out`` in cycle t+1, and likewise
westbound, so the slice's express channel takes exactly four cycles. The
express registers take no reset.

8.3 Error code and injection
----------------------------

Each 128-bit word d is stored with 16 check bits r as a shortened (144,128)
BCH code over GF(2^8) with primitive polynomial x^8+x^4+x^3+x^2+1 and
generator polynomial g(x) = 0x16F63, the product of the minimal polynomials
of alpha and alpha^3. Data bit i is the coefficient of x^(16+i), and r(x) is
d(x) x^16 modulo g(x). The decoder corrects every error of one or two bits in
the 144 and flags as uncorrectable every pattern whose error locator does not
have as many distinct roots in positions 0 to 143 as its degree, and every
pattern with a zero first syndrome and a non-zero second one. An error in the
check bits alone is corrected and flagged like any other. An uncorrectable
word leaves the bank as it was read.

``cmd_inject`` on a write flips stored bits of word 0 of beat 0 after
encoding: 1 flips data bit 0, 2 flips data bits 0 and 1, and 3 flips data
bits 0, 1 and 3, a triple error that the decoder flags as uncorrectable.

8.4 Tag entry
-------------

A tag way is 32 bits: tag in bits 23:0, state in 25:24 (0 invalid, 1 clean,
2 dirty, 3 owned) and check bits in 31:26. Check bit k is the parity of the
data bits whose column has bit k set. The 26 data columns are the 6-bit values
of weight three in increasing order (7, 11, 13, 14, 19, 21, 22, 25, 26, 28, 35,
37, 38, 41, 42, 44, 49, 50, 52, 56) followed by those of weight five (31, 47,
55, 59, 61, 62); check bit k has column 2^k. A syndrome equal to a column
corrects that bit, and any other non-zero syndrome is a double error.
