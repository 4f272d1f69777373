.. ============================================================================
.. integration.rst
.. Integration notes for the chip team
.. ============================================================================

=============================
Bemidji-LLC integration notes
=============================

Bemidji-LLC is one 128 KB slice of the shared last-level cache, placed 128
times on the processor die. Each slice is a stop on the processor's ring and
carries the express channel between the memory controllers across its width.
The top, ``llc_slice``, holds four copies of the hardened bank partition
``llc_bank``. The interface specification gives every port and its
behaviour, and the specification gives the floorplan and clocking. These
notes give what the chip team needs to place, supply, clock and connect the
slice.

Measured figures name the run that made them, slice_r20b for the top and
bank_r11 for the bank, unless a table names another. The top of release
1.4 is laid out from the committed RTL by the top's flow on the build of
commit 957b8a5. Run slice_r20 routes it, and slice_r20b redoes its
threshold-swap, recovery and slew buffer stage with the scan enable's slew
checked. The bank's rebuild in the same build, bank_r14, gives every figure
of bank_r11. The geometry comes from the routed DEFs through
``scripts/doc/def_outline.py``, the top's from slice_r18, whose outline,
ports and pins the flow places unchanged, and the bank's pins from
bank_r10. The sign-off layout of each level is the one its
threshold-swap stage writes,
``build/llc_slice/results/asap7/llc_slice/eco/6_final.*`` for the top and
``build/llc_bank/results/asap7/llc_bank/eco/6_final.*`` for the bank.

1 Outline
=========

The slice is a rectangle with its long north side facing the core. The
following table gives the outline of each level, as sign-off reports it
for slice_r18 and bank_r11. Both agree with the flow settings of their
level.

.. table:: Outlines

   =============== ================= ================= ============ ===========
   Level           Die (um)          Core (um)         Core inset   Area (um2)
   =============== ================= ================= ============ ===========
   ``llc_slice``   582.12 x 323.46   579.96 x 321.30   1.08 um      188,293
   ``llc_bank``    118.80 x 236.25   116.64 x 234.09   1.08 um      28,067
   =============== ================= ================= ============ ===========

The four banks stand in one row along the south edge in one orientation,
with 10.8 um channels between them and a column of 37.26 um from each side
edge of the die. The following table gives their placement in the slice
(slice_r18), with the lower left corner in um from the die's origin.

.. table:: Bank placement

   ============ ================ ================= ============
   Instance     Lower left       x span            Orientation
   ============ ================ ================= ============
   ``u_bank0``  37.260, 1.104    37.26 to 156.06   R0
   ``u_bank1``  166.860, 1.104   166.86 to 285.66  R0
   ``u_bank2``  296.460, 1.104   296.46 to 415.26  R0
   ``u_bank3``  426.060, 1.104   426.06 to 544.86  R0
   ============ ================ ================= ============

The banks stand 0.024 um above the core's south edge, so their north edges
lie at y = 237.354 um. The spine, with the tag row of 13 SRAM macros,
fills the height above them. The slice routes its signals on M2 to M7 and
carries its supply straps on M8 and M9 across the whole die, with the bumps
on M9.

2 Pins
======

Every pin of the slice lies on the west, east or north edge, and the south
edge has none. The following table gives the pin groups of the routed DEF of
slice_r18. A position is the pin's centre along its edge in um from the die's
origin, y on the west and east edges and x on the north edge.

.. table:: Slice pins (slice_r18)

   ================= ========================================= ===== ===== ===== ========= =========
   Group             Ports                                     Pins  Edge  Layer First     Last
   ================= ========================================= ===== ===== ===== ========= =========
   ring in           ``ring_in_flit``, ``ring_in_valid``,      291   west  M4    241.500   319.452
                     ``ring_in_credit``
   ring out          ``ring_out_flit``, ``ring_out_valid``,    291   east  M4    241.500   319.452
                     ``ring_out_credit``
   express, west in  ``exp_e_in``                              144   west  M4    107.100   141.420
   express, west out ``exp_w_out``                             144   west  M4    70.764    105.084
   express, east out ``exp_e_out``                             144   east  M4    107.100   141.420
   express, east in  ``exp_w_in``                              144   east  M4    70.764    105.084
   node number       ``ring_node_id``                          9     north M3    255.573   259.569
   AXI4-Lite in      ``s_axi_*`` inputs                        65    north M3    263.565   295.857
   clock             ``clk``                                   1     north M3    296.361   296.361
   core reset        ``rst_n``                                 1     north M3    296.865   296.865
   AXI reset         ``axi_rst_n``                             1     north M3    297.369   297.369
   phase             ``axi_phase``                             1     north M3    297.873   297.873
   AXI4-Lite out     ``s_axi_*`` outputs                       41    north M3    298.377   318.573
   scan              ``scan_en``, ``scan_in``, ``scan_out``    17    north M3    552.105   560.133
   ================= ========================================= ===== ===== ===== ========= =========

Along the side edges a bus rises from bit 0. The ring groups hold the flit
bits first, then the valid and the two credit bits, at a pitch of 0.269 um,
and the express buses have a pitch of 0.24 um. The ring and express pins
have the same heights and bit order on the west and east edges, so slices
placed side by side connect with straight wires. Each express pin stands at
the height of the bank pin that it joins. On the north edge the pins are
about 0.5 um apart, in the order of the table from west to east. The AXI4-Lite
inputs run from ``s_axi_awvalid`` through the write address, data and strobes
to ``s_axi_rready``, and the outputs from ``s_axi_awready`` to
``s_axi_rresp``. The scan pins hold ``scan_en``, then ``scan_in[0]`` to
``scan_in[7]`` and ``scan_out[0]`` to ``scan_out[7]``.

The bank's pins matter only inside the slice, but its abstract is part of
the hand-off. Every bank port has a buffer of its own beside its pin, a
BUFx2 on each input and a BUFx4f on each output (bank_r11). The following
table gives the pins from the routed DEF of bank_r10, in um from the bank's
own origin. Adding a bank's lower left corner from the bank placement table
gives the position in the slice.

.. table:: Bank pins (bank_r10)

   ================= ======================================================= ===== ===== ===== ========= =========
   Group             Ports                                                   Pins  Edge  Layer First     Last
   ================= ======================================================= ===== ===== ===== ========= =========
   data, word 0      ``wdata`` and ``rdata``, bits 0 to 127, interleaved     256   north M3    4.005     56.313
   control           ``cmd_*``, ``rst_n``, ``clk``, scan, ``rdata_valid``,   29    north M3    56.529    62.289
                     ``rdata_corrected``, ``rdata_uncorrectable``
   data, word 1      ``wdata`` and ``rdata``, bits 128 to 255, interleaved   256   north M3    62.469    114.813
   express, west in  ``exp_e_in``                                            144   west  M4    105.996   140.316
   express, west out ``exp_w_out``                                           144   west  M4    69.660    103.980
   express, east out ``exp_e_out``                                           144   east  M4    105.996   140.316
   express, east in  ``exp_w_in``                                            144   east  M4    69.660    103.980
   ================= ======================================================= ===== ===== ===== ========= =========

3 Supply
========

The slice has one supply pair, VDD and VSS, at 0.70 V nominal. Timing is signed
off at SS (0.63 V, 100 C) and the static IR drop is analysed at the typical
corner. The slice takes its supply from bumps on M9, one grid of 16 um pads
at a 43.2 um pitch for each rail. The following table gives the pad
centres in um from the die's origin.

.. table:: Bump plan

   ====== ====== ================================= =============================== ===========
   Rail   Pads   x                                 y                               Feed points
   ====== ====== ================================= =============================== ===========
   VDD    98     11.68 + 43.2 i, i = 0 to 13       21.6 + 43.2 j, j = 0 to 6       588
   VSS    91     30.28 + 43.2 i, i = 0 to 12       43.2 + 43.2 j, j = 0 to 6       546
   ====== ====== ================================= =============================== ===========

Each pad lies over two M9 straps of its rail and feeds each of them at three
points, at the pad's centre and 6 um north and south of it. The IR analysis
takes exactly these feed points, so another bump plan needs a new analysis.
The following table gives the straps of the routed DEF of slice_r18, which
run the full height of the die (y = 1.07 to 322.39 um).

.. table:: Supply straps on M9

   ====== ======== ======= ======== ================================
   Rail   Straps   Width   Pitch    Centres
   ====== ======== ======= ======== ================================
   VDD    80       2.0 um  7.2 um   x = 8.08 + 7.2 m, m = 0 to 79
   VSS    80       2.0 um  7.2 um   x = 5.08 + 7.2 m, m = 0 to 79
   ====== ======== ======= ======== ================================

Each bank is fed by the top through its 44 M6 straps of each rail, which
cross the bank's core at y = 1.977 + 5.4 j (VDD) and 1.593 + 5.4 j (VSS) in
the bank's own coordinates, from the top's M7 straps through vias at every
crossing. The following table gives the static drop measured by sign-off
with these feed points and the macro power of the specification, section
9.2.

.. table:: Static IR drop

   =============== ====== ================== ======== ====================
   Level           Rail   Drop               Limit    Run
   =============== ====== ================== ======== ====================
   top             VDD    1.84% (12.9 mV)    2%       slice_r20b
   top             VSS    1.46% (10.2 mV)    2%       slice_r20b
   bank            VDD    0.85% (5.97 mV)    1%       bank_r11
   bank            VSS    0.97% (6.81 mV)    1%       bank_r11
   both levels     worse  2.81%              3%       slice_r20b, bank_r11
   =============== ====== ================== ======== ====================

4 Clocks
========

The slice has one clock input, ``clk``, at 1.067 GHz (0.937 ns). The
AXI4-Lite clock, ``axi_clk``, is made inside by the clock divider, which
divides ``clk`` by two with a clock gate, so its rising edges coincide with
every second rising edge of ``clk``. No clock of the slice is asynchronous
to another. In scan shift the same port carries the 100 MHz scan clock.

The chip delivers ``clk`` at the north pin, and the slice's own tree carries
it to every register of the top and to the four bank clock pins. The port
budgets of section 5 count from the mean clock arrival at the slice's
registers, so the chip's clock tree must take the slice's insertion into
account when it balances the slice against its neighbours. The following
table gives the clock figures that the slice was closed to, measured at SS
with the 5% derates. Flat timing across both levels gives the insertion,
skew and bank pin latency, and the timing of the sign-off layout gives the
mean arrival.

.. table:: Clock figures

   ======================================== ================== ==================== ===========================
   Figure                                   Limit or budget    Measured             Run
   ======================================== ================== ==================== ===========================
   setup uncertainty, every clock           30 ps              assumed              constraints
   hold uncertainty, every clock            10 ps              assumed              constraints
   insertion, ``clk`` to the latest sink    595 ps             403 ps               slice_r20b, bank_r11
   insertion on ``axi_clk``                 714 ps             380 ps               slice_r20b, bank_r11
   skew across both levels                  100 ps             91 ps                slice_r20b, bank_r11
   mean arrival at the top's registers                         374 ps               slice_r20b
   ``clk`` to each bank clock pin           0.20 ns, frozen    171.7 to 186.0 ps    slice_r20b, bank_r11
   bank clock pin to the bank's registers   0.25 ns            122.5 to 124.9 ps    slice_r20b, bank_r11
   ======================================== ================== ==================== ===========================

The slice was closed with this uncertainty and keeps no further margin for
the jitter of the chip's clock. The latency to each bank clock pin stays
within its frozen budget in flat timing, and in the top's own timing of its
sign-off layout, which puts the bank clock pins at 171.5 to 185.7 ps. The
skew lies between the banks' earliest registers, clocked 312.1 ps after the
root, and the top's latest, clocked 403.2 ps after it (flat timing of
slice_r20b).

The output ``axi_phase`` is high in each ``clk`` cycle that ends with an
``axi_clk`` rising edge. An AXI4-Lite master on ``clk`` uses it as an
enable. It drives its signals from registers loaded only at ``clk`` edges
that end a cycle with ``axi_phase`` high, and samples the slice's outputs
only at those edges. The paths between the master and the slice then have
the divided period of 1.874 ns. While the AXI reset holds the clock gate
open, ``axi_phase`` stays high, so the master must be held in reset by the
same ``axi_rst_n``, or must ignore ``axi_phase`` while ``axi_rst_n`` is low.

5 Port budgets
==============

The slice's constraints time every port against a budget outside the slice,
counted from the mean clock arrival at its registers, with a minimum delay of
0. Every input, ``clk`` included, is driven by ``BUFx4_ASAP7_75t_R``, and
every output carries 4 fF. The following table gives the budgets with the
time that each leaves inside the slice (the period less the setup
uncertainty and the budget), the worst setup slack at SS and the worst
hold slack at FF in the functional mode, from the sign-off layout and
parasitics of slice_r20b (``make slice-port-slack``).

.. table:: Port budgets

   ================= ================================================ =========== ======== ======== ========= ========
   Group             Ports                                            Clock       Outside  Inside   Setup SS  Hold FF
   ================= ================================================ =========== ======== ======== ========= ========
   ring in           ``ring_in_valid``, ``ring_in_flit``,             ``clk``     515 ps   392 ps   25.3 ps   23.6 ps
                     ``ring_out_credit``
   ring out          ``ring_out_valid``, ``ring_out_flit``,           ``clk``     515 ps   392 ps   104.1 ps  62.4 ps
                     ``ring_in_credit``
   node number       ``ring_node_id``                                 ``clk``     515 ps   392 ps   32.7 ps   56.2 ps
   express in        ``exp_e_in``, ``exp_w_in``                       ``clk``     375 ps   532 ps   170.4 ps  23.1 ps
   express out       ``exp_e_out``, ``exp_w_out``                     ``clk``     375 ps   532 ps   214.9 ps  81.5 ps
   AXI4-Lite in      ``s_axi_*`` inputs                               ``axi_clk`` 840 ps   1,004 ps 612.7 ps  36.0 ps
   AXI4-Lite out     ``s_axi_*`` outputs                              ``axi_clk`` 840 ps   1,004 ps 755.1 ps  54.5 ps
   phase             ``axi_phase``                                    ``clk``     515 ps   392 ps   146.3 ps  81.5 ps
   scan in           ``scan_in``                                      ``clk``     515 ps   392 ps   67.0 ps   37.9 ps
   scan out          ``scan_out``                                     ``clk``     515 ps   392 ps   129.8 ps  71.0 ps
   resets            ``rst_n``, ``axi_rst_n``                         none        none     937 ps   914.2 ps  none
   ================= ================================================ =========== ======== ======== ========= ========

``ring_node_id`` is a static strap, but it is registered once under its pins
and timed as a ``clk`` input with the ring's budget. ``scan_en`` is held low
in the functional mode. In shift it is timed against the 10 ns scan clock
with the scan ports' budget of 515 ps, through its buffer tree to every scan
flop, clock gate and bank. In shift the other ports keep the same budgets
against the scan clock. The
reset inputs have no budget outside. Their paths carry a maximum delay of
one cycle from the port to the synchronisers, without clock latency and
without a hold check.

Each slice's sign-off times its own side of a path alone. Between two slices
placed side by side, the ring's budgets leave 123 ps of the cycle for the
wire and the clock skew between the two slices. The express budgets allow
each side 532 ps, which together exceed the cycle, so the express channel
between two slices does not close on the budgets. With the slacks of the
table, each side takes its inside time less its setup slack, which leaves
about 252 ps on the ring and 228 ps on the express channel (slice_r20b). The
paths between slices must be timed at chip level with the hand-off views.

6 Resets
========

``rst_n`` is the processor's core reset and ``axi_rst_n`` the AXI4-Lite
reset. Both are active low, asserted asynchronously and released
synchronously through a two-stage synchroniser on ``clk``. The following
table gives the rules that the chip must keep.

.. table:: Resets

   ============= ======================================================== ==========
   Reset         Asserted                                                 Minimum
   ============= ======================================================== ==========
   ``rst_n``     at every ring stop, core and memory controller together,  16 cycles
                 and released at all of them in the same cycle
   ``axi_rst_n`` alone at any time, or with ``rst_n``                      16 cycles
   ============= ======================================================== ==========

A core reset of one slice while the ring runs is not supported. If r is the
first cycle in which ``rst_n`` is high, the slice takes flits from cycle r+3
on and loses any flit on ``ring_in`` before then, so its west neighbour must
send its first flit no earlier than cycle r+3. A neighbour that leaves the
reset in the same cycle as the slice holds to this. After the release the
slice initialises its tag, directory and pseudo-LRU memories for 128 cycles.
During that time it returns no credit, sends no flit and accepts no
AXI4-Lite transfer, and flits that arrive wait in its input buffers.
``STATUS.ready`` is set when the initialisation ends.

``axi_rst_n`` resets only the AXI4-Lite slave and the clock divider.
Configuration, counters and cache traffic are unchanged by it. A transfer in
progress is abandoned without a response, so the master must reset its own
transfer state at the same time. The interface specification, section 6.2,
gives the outcome of a write in progress at either reset. Transfers may
start at the first divided edge at which ``s_axi_awready`` or
``s_axi_arready`` is high. Both resets must be held high during scan shift.
The specification, section 7.3, derives the minimum lengths.

7 Ring neighbours
=================

The slice's ring neighbours must follow the flow control of the interface
specification, section 3.2. The following table gives what a neighbour must
hold to.

.. table:: Ring rules

   ============================ ======================================================
   Item                         Rule
   ============================ ======================================================
   credit counters              4 request slots and 5 response slots when the core
                                reset ends
   slot                         one message of any length, at most 3 flits (request)
                                or 2 flits (response)
   injection                    at least two free slots of the class downstream
   pass-through                 at least one free slot of the class downstream
   credit return                one pulse on the credit wire of the class for each
                                slot freed
   message                      flits in consecutive cycles, never interleaved with
                                another message on a link
   node numbers                 cores 0 to 127, core c in presence group c / 8,
                                other nodes set by the processor
   after the core reset         first flit to the slice no earlier than cycle r+3
                                (section 6), every stop released in the same cycle
   ============================ ======================================================

``ring_node_id`` is a static strap with the slice's own node number. The
memory controller of each address range is set in ``MC_NODE0`` to
``MC_NODE7``, whose reset values are nodes 0x100 to 0x107.

8 Rules for cores
=================

The request and response classes are not ordered with respect to each other,
so a core must follow the rules of the interface specification, section 5.3.
A core with ``GetS`` pending that receives ``Inv`` answers ``InvAck`` and uses
the data that follows once, without caching it. A core with ``GetM`` pending
holds a forward until its ``DataM`` has arrived. An owner answers every
forward with ``FwdData`` until it receives ``WbAck``, and a core resends a
request that gets ``Retry``. A core sends no ``GetS`` or ``GetM`` for a line
that it owns, nor for a line whose ``PutM`` still awaits ``WbAck`` or
``Retry``.

9 Express channel
=================

The express channel carries 144 bits in each direction from west to east
across the slice, for the interconnect team's link between memory
controllers. It has one register per bank in each direction and nothing
else, so a word takes exactly 4 cycles through the slice. It has no valid,
no handshake and no reset. The slice forwards every word unchanged in every
cycle, also through a core reset, and its outputs are known four cycles
after its inputs are.

10 Scan
=======

The slice has 8 scan chains, ``scan_in[7:0]`` to ``scan_out[7:0]``, each
passing through two of the 16 chains of the banks, with lockup latches where
a chain crosses between the top's clock tree and a bank's. ``scan_en`` selects
shift, in which every clock gate is open. Shift runs at 100 MHz on the
``clk`` port.

The chains of the bank hold 353 flops each. Those of the slice hold 2,737
flops each, banks included, except chain 7, which holds 2,736 (scan shift
simulation of slice_r20b). The chain order files come with the hand-off
netlists.

11 Known weaknesses
===================

The following table lists the weaknesses of the design that are known and
accepted in this revision (the specification, section 12).

.. table:: Known weaknesses

   ============================== ================================================================
   Weakness                       Effect on the chip
   ============================== ================================================================
   response credits               At one line every two cycles exactly two response slots are free
                                  when the next line is decided. One passing response delays the
                                  next line, so the slice's 34 GB/s of read hits hold only while
                                  no other flit needs its output link.
   proviso of the wait bound      The slice bounds the wait of its own messages at its ring output
                                  (interface specification, section 3.2, 54 cycles at most) while
                                  no hold runs out, that is, while the downstream stop returns a
                                  second slot within each capped hold. A downstream stop that
                                  returns one slot at a time lets one pass-through message go
                                  after every hold, and the local message then waits without
                                  limit. The hold is capped and the credit rules are those of
                                  1.1, so the ring stays free of deadlock; the ring model shows
                                  it on a closed ring, where an uncapped hold deadlocks.
   ============================== ================================================================

Release 1.1 had no age limit at the output: a stream of pass-through
messages, or of responses, could hold the slice's own messages back
without limit. Release 1.2 fixed it by the ring stop's age rule, whose
hold let a later pass-through head take the slot kept for an older local
message, so a ``MemWr`` could wait 27 cycles against its own bound of 25.
Release 1.3 grants a held head only if it ranks ahead of every aged local
message of its class. Release 1.4 gives each input buffer a head for the
slice beside the pass-through head, takes the data flits of a message for
the slice as they arrive, and serves the miss and fill queue's entries in
rotation. A read hit then no longer waits behind a passing request, a
passing message no longer waits behind one for the slice, and every ``Inv``
is sent. Chip integration should take release 1.4.

The bank and the top of release 1.4 are signed off on the build of commit
957b8a5 (bank_r14 and slice_r20b). The bank passes every check (SIGNOFF
PASS). The top passes every check and is SIGNOFF OPEN on one goal alone.
Its standard cells take 11,250 um2 against the goal of 11,000 um2 set in
release 1.1, which is recorded as pending with its cause, the input
buffers' second head and read port and the tag pipeline's line-data
registers. No other item of the delivered layout misses a limit or goal.

12 Hand-off views
=================

``make views`` builds the following views of both levels for hand-off into
``build/handoff``, from the repository and the installed tools. Each level's
views come from its sign-off layout. The top's are taken from the layout of
slice_r20b with the SPEF of its sign-off in ``build/signoff/llc_slice``, and
the bank's from its threshold recovery variant. The top of release 1.1 is
handed off from the tag ``v1.1``.

* GDS of the slice, with the four banks merged
* LEF abstract of the slice, and of the bank
* Liberty timing views at the slow and fast corners
* netlist of the slice and of the bank, after routing and the threshold
  swaps
* SPEF of each level at each corner, as sign-off extracts it
* SDC for each level, mode (``func`` and ``shift``) and corner, with the clock
  references written out, each read back in a fresh timer session with these
  views alone (run record handoff_sdc)

The hand-off also holds the frozen bank constraint set with its budget
record, and the flat timing reports of the slice in every bank context.
