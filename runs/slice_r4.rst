.. ============================================================================
.. slice_r4.rst
.. Head registers, node register and setup repair
.. ============================================================================

=====================================================================
slice_r4: head registers, node register and setup repair at placement
=====================================================================

1 Changes
=========

slice_r3 lost most of its cycle on the way from the input buffers to the east
output register: 560 ps to spread the one-hot head select over the 288
multiplexer bits, and 700 ps on chains of small buffers that nothing sized
for timing. The run makes three changes.

* Each ring input buffer keeps its oldest flit in a head register, with the
  other entries behind it. The head leaves the buffer from that register, or
  from the spine register when the buffer is empty, through a two-way choice.
  The deep multiplexer over the entries now only refills the head register
  inside the buffer. The buffer still holds 12 and 10 flits.
* The node number is registered once at the top (``node_id_q``), in the
  north strip beside its pins, which move from the north-west corner to the
  west side of the AXI4-Lite group. The ring stop and the tag pipeline read
  that register.
* Placement ends with a setup repair (``llc_slice_repair.tcl``) after
  detailed placement, followed by legalisation. Before the clock tree the
  flow otherwise repairs only slew, load, fanout and length.

No cycle count changes against slice_r3. The testbench passes the
``workload``, ``ring``, ``coherence``, ``writeback``, ``misses`` and
``random`` (seed 1) runs on this RTL.

.. code-block:: text

   FIGURE read_hit_gbps 34.15
   FIGURE read_hit_latency_max 12
   workload: ring_in credits returned 4 to 31 cycles after the first flit

The ``phases`` run still expects a read hit of exactly 11 cycles and fails
at 12, as it did on slice_r3. The specification now gives 12, and the bench
has to follow.

2 Results
=========

The following table compares the run with slice_r3. Hold is the worse
corner, before any hold repair.

==================== ============ ============ ============ ============
Figure               slice_r3 GP  slice_r3 DP  slice_r4 GP  slice_r4 DP
==================== ============ ============ ============ ============
Setup WNS (ps)       -315.1       -686.8       -226.7       +15.6
Setup TNS (ps)       -39,576      -88,004      -11,295      0
Hold WNS (ps)        -3.3         -1.7         -2.9         -1.6
Failing endpoints    408          484          270          0
Cells                57,351       59,666       59,122       60,706
Cell area (um2)      9,561        9,744        9,678        10,263
Utilization          67.8%        67.9%        67.9%        68.2%
SLVT share           11.6%        11.4%        8.6%         11.2%
==================== ============ ============ ============ ============

.. code-block:: text

   corner slow  setup_wns     15.6 setup_tns        0.0 hold_wns     12.4
   corner fast  setup_wns    243.2 setup_tns        0.0 hold_wns     -1.6
   cells 60706 slvt_pct 11.2 cell_area 10263 macro_area 116834 core_area 186341 utilization_pct 68.2

Synthesis gave 39,929 cells, 10 of them buffers, with 14,765 registers. Its
estimate misses the clock by 7 ps on the express path from
``u_bank0/exp_w_out`` to the ``exp_w_out`` port, which waits for the bank's
new views. A trial global route of the detailed placement overflows on 153
edges, 109 of them on M4, at 12.2% of the routing resource. The floorplan
check passes, with all 582 ring registers within 20 um of their edge.

3 Diagnosis
===========

At global placement two classes remain: ``node_id_q`` to ``out_flit_q``
(-222.4 ps, 178 ends), where the destination compare on the bypass feeds the
output arbiter, and ``in_flit_q`` to ``spine_flit_q`` (-226.7 ps), a bare
wire across half the die that the placer's own repair leaves unbuffered. The
setup repair closes both. After it, the 35 ends within 60 ps of the clock
are led by the response buffer's line select:

.. code-block:: text

   near      15.6     15 u_spine.rsp_beat_q -> u_ring_stop.out_flit_q[*]
   near      43.7      9 u_spine.rsp_head_q[*] -> u_ring_stop.out_flit_q[*]
   near      45.9      2 u_tag_pipe.s2_line_q[*] -> u_tag_pipe.s3_position_q[*]
   near      47.2      2 node_id_q[*] -> u_ring_stop.out_flit_q[*]

The engine's compare stage (``s3_line_q`` and ``s3_entry_q`` to
``upd_tag_word_q``) missed by 47 ps at global placement and has 55 ps to
spare after the repair, so it needs no change in the RTL at this stage.

.. image:: slice_r4_placed.png
