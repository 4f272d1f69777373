.. ============================================================================
.. slice_r3.rst
.. Plan outline, clock gates and spine register
.. ============================================================================

===============================================================
slice_r3: plan outline, clock gates and the ring spine register
===============================================================

1 Changes
=========

The run takes every cause that slice_r2 showed at once. The following table
lists the changes.

============================ ==================================================================
Change                       Reason
============================ ==================================================================
Outline 582.12 x 323.46 um   the plan's 1.8:1 size with the bank row kept: 10.8 um channels,
                             36.18 um end columns and an 85.05 um spine, against 529.2 x 294.3
Clock gates in synthesis     the hold multiplexers of the flit and line storage made most of
                             the 60,000 cells
Regions for port registers   ring input and output registers in 16.2 um columns at the west
                             and east edges at spine height, AXI4-Lite registers in a strip
                             under the north pins
Spine register on the ring   the input buffers move from the west edge to the spine centre,
                             one register after the input register
============================ ==================================================================

Synthesis gates 13,021 register bits behind 1,899 clock gates and keeps no
hold multiplexer for them. It ties the test enable (SE) of every inferred
gate low, because it has no option to join it to ``scan_en``. The scan step
must join SE to ``scan_en`` before shift works through the gated registers,
and the clock tree must balance the 1,900 gated branches against the free
ones.

.. code-block:: text

   Note: [SEQ-011] module llc_slice: 1899 clock gates for 13021 bits, of which
   0 keep a multiplexer
   Note: [FLOW-040] 38678 cells, 14767 of them registers, area 67114.5; the
   clock of 937 ps is missed by 6 ps, by an estimate of the layout

Of the 38,678 cells, 10 are buffers, so the netlist has 38,668 logic cells
against the limit of 48,000.

2 Results
=========

The placer honours the three regions (GPL-0014). The following table
compares the run with slice_r2. Hold is the worse corner.

==================== ============ ============ ============
Figure               slice_r2 DP  slice_r3 GP  slice_r3 DP
==================== ============ ============ ============
Setup WNS (ps)       -1,958.9     -315.1       -686.8
Setup TNS (ps)       -2,539,673   -39,576      -88,004
Hold WNS (ps)        -12.9        -3.3         -1.7
Failing endpoints    n/a          408          484
Cells                93,552       57,351       59,666
Cell area (um2)      11,932       9,561        9,744
Utilization          83.6%        67.8%        67.9%
==================== ============ ============ ============

.. code-block:: text

   corner slow  setup_wns   -686.8 setup_tns   -88003.6 hold_wns     12.3
   corner fast  setup_wns    -60.2 setup_tns     -114.4 hold_wns     -1.7
   cells 59666 slvt_pct 11.4 cell_area 9744 macro_area 116834 core_area 186341 utilization_pct 67.9

A trial global route of the detailed placement overflows on 120 edges, 83
of them on M4, at 12% of the routing resource, so the spine is not
congested.

3 Diagnosis
===========

The worst classes at detailed placement all end at the east output
register:

=============================================================== ===== =========
Path                                                            Ends  Slack(ps)
=============================================================== ===== =========
``u_rsp_buffer.head_select_q`` to ``out_flit_q``                166   -686.8
``ring_node_id`` to ``out_flit_q``                              9     -368.0
``u_spine.rsp_head_q`` to ``out_flit_q``                        96    -299.4
``u_req_buffer.head_select_q`` to ``u_tag_pipe.s2_line_q``      16    -235.1
``in_flit_q`` to ``spine_flit_q``                               12    -222.7
``u_rsp_buffer.head_select_q`` to ``u_tag_pipe.bank_wdata``     21    -158.3
=============================================================== ===== =========

The worst path spends 560 ps taking the one-hot head select to the 288
multiplexer bits, which the placer spreads over the 330 um of the spine
centre, and 700 ps on chains of BUFx2 to the east edge. The flow repairs only
slew, load and length before the clock tree, so these chains are never
resized for timing. The ring node number reaches the message flits straight
from its pin at the north-west corner.

The picture shows the units by colour: ring stop green, spine yellow, miss
and fill queue cyan, tag pipeline magenta, registers red. The logic sits in
the spine between 120 and 455 um, and the port registers in their regions.

.. image:: slice_r3_placed.png

4 Next
======

The ring buffers get a head register, so that the head leaves from a
register through a two-way choice. The node number is registered once under
its pins, which move to the north centre. A setup repair is added after
detailed placement. The express paths wait for the bank's new views and are
not judged here.
