.. ============================================================================
.. slice_r6.rst
.. Slice on the routed bank's views
.. ============================================================================

==========================================
slice_r6: slice on the routed bank's views
==========================================

1 Change
========

The bank's routed views (``build/llc_bank/views``: LEF, slow and fast
Liberty from the finished bank) appeared during the work, and the slice
reads them from this run on, in synthesis and layout alike. The slice's
flow takes the routed views whenever they exist and the placed abstract
otherwise. The bank's LEF is the same file as before. Its Liberty gives an
express input 0.53 fF in place of 10 fF, because the bank now buffers its
pins, and it gives the scan enable a setup check. RTL, constraints and
placement settings are those of slice_r5.

2 Results
=========

Placed setup fell from +60.1 to -300.5 ps. The following table compares the
run with slice_r5.

==================== ============ ============ ============ ============
Figure               slice_r5 GP  slice_r5 DP  slice_r6 GP  slice_r6 DP
==================== ============ ============ ============ ============
Setup WNS (ps)       -145.0       +60.1        -384.1       -300.5
Setup TNS (ps)       -2,140       0            -12,646      -5,096
Hold WNS (ps)        -5.3         -2.3         -5.5         -2.4
Failing endpoints    77           0            199          n/a
Cells                59,341       61,270       57,169       60,703
Cell area (um2)      9,667        10,337       9,416        9,655
==================== ============ ============ ============ ============

.. code-block:: text

   near    -300.5      1 scan_en -> u_bank0
   near    -214.8      1 scan_en -> u_bank1
   near    -141.7    104 u_spine.flit_select_q[*] -> u_ring_stop.out_flit_q[*]
   near    -123.1     19 u_ring_stop.in_flit_q[*] -> u_ring_stop.spine_flit_q[*]
   near    -118.4      1 scan_en -> u_bank2
   near     -73.1     14 u_ring_stop.u_rsp_buffer.held_q -> u_ring_stop.out_flit_q[*]

3 Diagnosis
===========

The scan enable enters at the north-east corner with a 515 ps budget and
must reach the scan pin of every bank, up to 500 um away, which no layout
meets. The functional mode holds it low, so it needs a case analysis there.

The line path from the response buffer to the east output register now ends
in a chain of 17 BUFx2 at about 30 ps each, 500 ps for some 230 um, after
the setup repair. The spine's cells spread from 140 to 455 um once the
bank's read data came later, so the chain is longer than in slice_r5, and
the repair builds it from the small buffers of its pruned choice.

The express paths between the banks and to the slice's express ports no
longer appear among the failing or near paths, with the bank's pin buffers
in place.
