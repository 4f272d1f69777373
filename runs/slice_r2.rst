.. ============================================================================
.. slice_r2.rst
.. First placement of the slice top
.. ============================================================================

======================================
slice_r2: first placement of the top
======================================

The top was floorplanned at 529.2 x 294.3 um with the four bank views along
the south, the tag row at the north centre, and placed through detailed
placement. It misses the clock by far:

.. code-block:: text

   corner slow  setup_wns  -1958.9 setup_tns -2539673.0 hold_wns    -12.5
   corner fast  setup_wns   -883.5 setup_tns  -182219.0 hold_wns    -12.9
   cells 93552 slvt_pct 10.1 cell_area 11932 macro_area 116834 core_area 153969 utilization_pct 83.6

Every failing path is mostly wire: 20 to 50 repeaters against 5 to 12 logic
cells. The worst classes are listed below, with their endpoint count, worst
slack, logic depth and repeaters.

============================================================== ===== ========= ===== =========
Path                                                           Ends  Slack(ps) Logic Repeaters
============================================================== ===== ========= ===== =========
``u_ring_stop.u_req_buffer.head_select_q`` to ``out_flit_q``   194   -1,958.9  6     50
``u_ring_stop.u_req_buffer.head_select_q`` to                  176   -1,790.7  5     44
``u_tag_pipe.bank_wdata``
``ring_in_flit`` to ``u_ring_stop.in_flit_q``                  111   -1,504.2  0     23
``u_ring_stop.out_flit_q`` to ``ring_out_flit``                51    -1,359.1  1     34
``u_bank0/exp_e_out`` to ``u_bank1/exp_e_in``                  9     -1,295.2  1     28
``u_ring_stop.in_flit_q`` to ``u_rsp_buffer.flit_q``           375   -1,238.3  5     37
``u_tag_pipe.s3_dir_q`` to ``u_tag_pipe.upd_tag_word_q``       64    -855.6    12    25
============================================================== ===== ========= ===== =========

Three causes stand out. The ring's pass-through path runs from the input
buffers at the west edge to the output register at the east edge, about
500 um, in one cycle, which the RTL must split with a register in the spine.
The ring input and output registers were placed far from their pins, against
the plan's 20 um, so the floorplan needs placement regions for them at both
edges. The express nets between neighbouring banks meet a 20 fF input pin on
each bank view (bank_r2), and the repair chains buffers along the 8 um
channel, which has almost no rows. None of these has been fixed yet.
