.. ============================================================================
.. slice_r7.rst
.. Scan enable held in the functional mode, repair on all buffers
.. ============================================================================

========================================================================
slice_r7: scan enable held in the functional mode, repair on all buffers
========================================================================

1 Changes
=========

The run keeps the routed bank's views of slice_r6 and makes two changes.

* The functional constraints hold ``scan_en`` low by case analysis, with its
  reason beside it. The shift mode already holds it high.
* The setup repair after detailed placement chooses among all buffers
  (``set_opt_config -disable_buffer_pruning 1``), prices period over area
  (``-area_per_period 10``, since the core has room) and runs at high
  effort.

2 Results
=========

Placed setup at SS is met with 52.3 ps to spare, and one end lies within
60 ps. The following table compares the run with slice_r6.

==================== ============ ============ ============ ============
Figure               slice_r6 GP  slice_r6 DP  slice_r7 GP  slice_r7 DP
==================== ============ ============ ============ ============
Setup WNS (ps)       -384.1       -300.5       -242.9       +52.3
Setup TNS (ps)       -12,646      -5,096       -16,788      0
Hold WNS (ps)        -5.5         -2.4         -5.6         -1.6
Failing endpoints    199          n/a          292          0
Cells                57,169       60,703       57,193       60,188
Cell area (um2)      9,416        9,655        9,463        10,177
Utilization          67.8%        67.9%        67.8%        68.2%
SLVT share           7.8%         9.9%         7.8%         13.1%
==================== ============ ============ ============ ============

.. code-block:: text

   corner slow  setup_wns     52.3 setup_tns        0.0 hold_wns     12.5
   corner fast  setup_wns    289.0 setup_tns        0.0 hold_wns     -1.6
   cells 60188 slvt_pct 13.1 cell_area 10177 macro_area 116834 core_area 186341 utilization_pct 68.2
   near      52.3      1 u_tag_pipe.g_tag[*].u_sram.u_macro -> u_tag_pipe.s3_double_q[*]

Synthesis gave 40,298 cells and 14,776 registers and meets the clock by its
estimate with 6 ps to spare. The floorplan check passes.

3 Diagnosis
===========

The repair now closes the line path, which is still the worst at global
placement:

.. code-block:: text

   class    -242.9     32 u_spine.flit_select_q[*] -> u_ring_stop.out_flit_q[*]
   class    -138.8     60 u_spine.return_q[*] -> u_ring_stop.out_flit_q[*]
   class    -133.4      2 u_ring_stop.in_flit_q[*] -> u_ring_stop.spine_flit_q[*]
   class    -110.5    117 u_spine.rsp_head_q[*] -> u_ring_stop.out_flit_q[*]
   class     -79.3     64 u_tag_pipe.s3_tag_data_q[*] -> u_tag_pipe.upd_tag_word_q[*]

The flit leaves the response buffer through a ten-way choice, the bypass of
the return register and the output arbiter, and then crosses the east half
of the spine. The margin of 52 ps after the repair rests on that repair.

A trial global route overflows on 560 edges, 415 of them on M4, of which 346
lie in the row of the spine just above the banks (y = 240 to 260 um). That
row carries the command, write-data and read-return buses to and from the
banks' north pins, and the routing stage has to give it room.

.. image:: slice_r7_placed.png
