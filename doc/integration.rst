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
The interface specification gives every port and its behaviour, and the
specification gives the floorplan and clocking. These notes collect what the
chip team needs to place and connect the slice.

1 Ports and edges
=================

The outline is a rectangle of about 582 by 323 um with its long north side
facing the core. The final outline follows from the first synthesis. The
following table gives the port groups by edge with the budgets that the
slice's constraints assume outside it.

.. table:: Port groups

   =============== ============================================ ================== ============ ========
   Group           Ports                                        Edge               Clock        Outside
   =============== ============================================ ================== ============ ========
   ring in         ``ring_in_valid``, ``ring_in_flit``,         west, spine height ``clk``      515 ps
                   ``ring_in_credit`` (output)
   ring out        ``ring_out_valid``, ``ring_out_flit``,       east, spine height ``clk``      515 ps
                   ``ring_out_credit`` (input)
   express, west   ``exp_e_in``, ``exp_w_out``                  west, bank height  ``clk``      375 ps
   express, east   ``exp_e_out``, ``exp_w_in``                  east, bank height  ``clk``      375 ps
   AXI4-Lite       ``s_axi_*``                                  north, centre      ``axi_clk``  840 ps
   clock           ``clk``                                      north, centre      ``clk``
   phase           ``axi_phase`` (output)                       north, centre      ``clk``      515 ps
   resets          ``rst_n``, ``axi_rst_n``                     north, centre      asynchronous
   node number     ``ring_node_id``, static strap               north              ``clk``      515 ps
   scan            ``scan_en``, ``scan_in``, ``scan_out``       north              ``scan_clk``
   =============== ============================================ ================== ============ ========

The ring pins sit at spine height on both side edges. The express pins have
the same height and bit order on the west and east edges, so that slices
placed side by side connect with straight wires. The south edge has no pins.
``ring_node_id`` is registered once under its pins and is timed as a ``clk``
input with the ring's budget, although it never changes.
Inside the slice, the reset inputs reach their synchronisers within one cycle
(0.937 ns).

2 Clocks
========

The slice has one clock input, ``clk``, at 1.067 GHz. The AXI4-Lite clock,
``axi_clk``, is made inside by dividing ``clk`` by two with a clock gate, so
its rising edges coincide with every second rising edge of ``clk``. No clock
of the slice is asynchronous to another.

The output ``axi_phase`` is high in each ``clk`` cycle that ends with an
``axi_clk`` rising edge. An AXI4-Lite master on ``clk`` uses it as an enable.
It drives its signals from registers loaded only at ``clk`` edges that end a
cycle with ``axi_phase`` high, and samples the slice's outputs only at those
edges. The paths between the master and the slice then have the divided
period of 1.874 ns, of which 840 ps is outside the slice. ``axi_phase``
itself is a ``clk`` output with 515 ps outside.

While the AXI reset holds the clock gate open, ``axi_phase`` stays high. The
master must therefore be held in reset by the same ``axi_rst_n``, or must
ignore ``axi_phase`` while ``axi_rst_n`` is low.

3 Resets
========

``rst_n`` is the processor's core reset. It must be asserted at every ring
stop, core and memory controller together, for at least 16 cycles, and
released at all of them in the same cycle. A core reset of one slice while
the ring runs is not supported. If r is the first cycle in which ``rst_n``
is high, the slice takes flits from cycle r+3 on and loses any flit on
``ring_in`` before then, so its west neighbour must send its first flit no
earlier than cycle r+3. A neighbour that leaves the reset in the same cycle
as the slice holds to this. After the release the slice initialises its
tag, directory and pseudo-LRU memories for 128 cycles. During that time it
returns no credit, sends no flit and accepts no AXI4-Lite transfer, and flits
that arrive wait in its input buffers. ``STATUS.ready`` is set when the
initialisation ends.

``axi_rst_n`` resets only the AXI4-Lite slave and the clock divider, and may
be asserted alone at any time, for at least 16 cycles. Configuration,
counters and cache traffic are unchanged by it. A transfer in progress is
abandoned without a response, so the master must reset its own transfer
state at the same time. The interface specification, section 6.2, gives the
outcome of a write in progress at either reset. Transfers may start at the
first divided edge at which ``s_axi_awready`` or ``s_axi_arready`` is high.

Both resets are asserted asynchronously and released synchronously inside
the slice. The specification, section 7.3, derives their minimum lengths.

4 Express channel
=================

The express channel carries 144 bits in each direction from west to east
across the slice, for the interconnect team's link between memory
controllers. It has one register per bank in each direction and nothing
else, so a word takes exactly 4 cycles through the slice. It has no valid,
no handshake and no reset. The slice forwards every word unchanged in every
cycle, also through a core reset, and its outputs are known four cycles
after its inputs are.

5 Ring neighbours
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
                                (section 3), every stop released in the same cycle
   ============================ ======================================================

``ring_node_id`` is a static strap with the slice's own node number. The
memory controller of each address range is set in ``MC_NODE0`` to
``MC_NODE7``, whose reset values are nodes 0x100 to 0x107.

6 Rules for cores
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

7 Scan
======

The slice has 8 scan chains, ``scan_in[7:0]`` to ``scan_out[7:0]``, each
passing through two of the 16 chains of the banks. ``scan_en`` selects shift,
in which every clock gate is open. Shift runs at 100 MHz on the ``clk`` port,
and ``rst_n`` and ``axi_rst_n`` must be held high during shift.

8 Hand-off views
================

``make views`` builds the following views of both levels for hand-off into
``build/handoff``, from the repository and the installed tools. The slice's
views come from its sign-off layout, after the threshold swaps.

* GDS of the slice, with the four banks merged
* LEF abstract of the slice, and of the bank
* Liberty timing views at the slow and fast corners
* netlist of the slice and of the bank, after routing
* SPEF of each level at each corner
* SDC for each mode (``func`` and ``shift``)

The hand-off also holds the frozen bank constraint set with its budget
record, and the flat timing reports of the slice in every bank context.

9 Supply
========

The slice takes VDD and VSS from bumps on M9, one grid of 16 um pads at a
43.2 um pitch for each rail. The VDD pads are centred at x = 11.68 + 43.2 i
and y = 21.6 + 43.2 j um from the die's origin, and the VSS pads at
x = 30.28 + 43.2 i and y = 43.2 + 43.2 j um. Each pad lies over two of its
rail's M9 straps, which are 2.0 um wide at a 7.2 um pitch (VDD centred at
x = 8.08 + 7.2 m, VSS at x = 5.08 + 7.2 m). The static drop was analysed
with these feed points, and another bump plan needs a new analysis.

