.. ============================================================================
.. slice_r11.rst
.. Soft blockage over the bus row above the banks
.. ============================================================================

=========================================================
slice_r11: soft blockage over the bus row above the banks
=========================================================

1 Change
========

Every trial global route since slice_r5 overflowed in the spine row just
above the banks, where the command, write-data and read-return buses run to
and from the banks' north pins and the placer packs the bus registers
against the banks' halo. The floorplan now puts a soft placement blockage
over that row, 8.1 um above the halo, across the span of the four banks.
The end columns stay free, so the ring registers keep their regions.
Nothing else changes against slice_r10.

2 Results
=========

The following table compares the run with slice_r10.

==================== ============ ============ ============ ============
Figure               slice_r10 GP slice_r10 DP slice_r11 GP slice_r11 DP
==================== ============ ============ ============ ============
Setup WNS (ps)       -65.0        +69.4        -313.8       +85.9
Setup TNS (ps)       -2,036       0            -3,839       0
Hold WNS (ps)        -5.7         -1.7         -3.3         -2.9
Failing endpoints    93           0            96           0
Cells                58,157       60,673       58,585       60,893
Cell area (um2)      9,657        10,289       9,686        10,354
Utilization          67.9%        68.2%        67.9%        68.3%
SLVT share           6.1%         10.7%        8.2%         12.4%
Trial route overflow 1,172        n/a          562          n/a
==================== ============ ============ ============ ============

.. code-block:: text

   corner slow  setup_wns     85.9 setup_tns        0.0 hold_wns     10.1
   corner fast  setup_wns    285.7 setup_tns        0.0 hold_wns     -2.9
   cells 60893 slvt_pct 12.4 cell_area 10354 macro_area 116834 core_area 186341 utilization_pct 68.3
   Total         12427159       1543915           12.42%             5 /  0 / 562
   scanen: 1941 of 1941 clock gates reach scan_en

The trial route overflows on 562 edges (325 on M4, 140 on M2, 97 on M6)
against 1,172, and all 483 congestion events still lie in the rows between
y = 220 and 280 um, most of them at x = 250 to 300 um, where the buses meet
at the centre. This is one pair of runs, and the runs before spread from 154
to 1,172 edges with no change in that row, so the gain is not yet shown to
hold. The routing stage has to confirm it with a real global route, and may
need the row wider or the bus registers spread along the spine.

At global placement the worst classes are single ends of the ring's spine
register (-313.8 ps to ``out_flit_q``, -230.1 ps from ``in_flit_q``), which
the setup repair closes. No end lies within 60 ps of the clock after it.
The floorplan check passes, and every clock gate reaches ``scan_en``.

.. image:: slice_r11_placed.png
