.. ============================================================================
.. slice_r5.rst
.. Registered destination flag and one-hot line select
.. ============================================================================

==========================================================
slice_r5: registered destination flag, one-hot line select
==========================================================

1 Changes
=========

After slice_r4 the paths nearest the clock were the response buffer's line
select and the destination compare, both ahead of the output arbiter. The
run makes two changes in the RTL and none in the flow.

* The ring stop compares a flit's destination with the node number on its
  way from the input register to the spine register, and keeps the result in
  a register beside the flit (``spine_local_q``). The output arbiter and the
  ejection read that register.
* The spine keeps the line and beat of the response buffer that leave next
  one-hot in registers (``flit_select_q``). The stored flit, its header and
  its present bit are chosen by that register and no longer by a decode of
  ``rsp_head_q`` and ``rsp_beat_q``.

No cycle count changes. The bank views are still the placed abstract of
``build/llc_bank/results``, as in slice_r2 to slice_r4. The testbench passes
``workload`` (34.15 GB/s, 12 cycles), ``ring``, ``coherence``,
``writeback``, ``misses``, ``errors`` and ``random`` with seed 2 on this RTL.

The ``random`` run with seed 1 fails with a testbench that was changed
during the run, with a ``DataS`` that the bench's model finds while the line
is being invalidated. The same binary of the bench built with the RTL of
slice_r4 fails in the same cycle, and built with the RTL from before
slice_r3 it fails the same check with seeds 3 and 12. The finding therefore
comes from the bench's model or from an older part of the design, not from
this change. It is left for the bench.

2 Results
=========

The following table compares the run with slice_r4.

==================== ============ ============ ============ ============
Figure               slice_r4 GP  slice_r4 DP  slice_r5 GP  slice_r5 DP
==================== ============ ============ ============ ============
Setup WNS (ps)       -226.7       +15.6        -145.0       +60.1
Setup TNS (ps)       -11,295      0            -2,140       0
Hold WNS (ps)        -2.9         -1.6         -5.3         -2.3
Failing endpoints    270          0            77           0
Cells                59,122       60,706       59,341       61,270
Cell area (um2)      9,678        10,263       9,667        10,337
Utilization          67.9%        68.2%        67.9%        68.2%
SLVT share           8.6%         11.2%        6.9%         10.7%
==================== ============ ============ ============ ============

.. code-block:: text

   corner slow  setup_wns     60.1 setup_tns        0.0 hold_wns     11.5
   corner fast  setup_wns    270.7 setup_tns        0.0 hold_wns     -2.3
   cells 61270 slvt_pct 10.7 cell_area 10337 macro_area 116834 core_area 186341 utilization_pct 68.2
   near: 0 endpoints under 60 ps, 0 classes

Synthesis gave 40,402 cells, 10 of them buffers, with 14,776 registers. The
floorplan check passes.

3 Diagnosis
===========

At global placement 77 ends fail, all of them on the ring or at the output
register:

.. code-block:: text

   class    -145.0      2 u_ring_stop.in_flit_q[*] -> u_ring_stop.spine_flit_q[*]
   class    -104.8     13 u_ring_stop.u_rsp_buffer.held_q -> u_ring_stop.out_flit_q[*]
   class     -99.1      6 u_ring_stop.spine_flit_q[*] -> u_ring_stop.out_flit_q[*]
   class     -97.9      8 u_tag_pipe.init_done_q -> u_ring_stop.out_flit_q[*]
   class     -59.9      6 u_spine.flit_select_q[*] -> u_ring_stop.out_flit_q[*]

The first is a bare wire across half the die that the placer's own repair
leaves unbuffered, and the others are the output arbiter's grant and the
head's two-way choice, which fan out to the 288 bits. The setup repair
closes all of them with 60 ps to spare.

A trial global route overflows on 455 edges, against 153 in slice_r4, 336
of them on M4. Of the 455, 404 are horizontal and lie in the row of the
spine just above the banks between x = 225 and 350 um, where the command,
write-data and read-return buses meet the north pins of banks 1 and 2. The
routing stage has to watch this strip.

.. image:: slice_r5_placed.png
