.. ============================================================================
.. slice_r10.rst
.. Clock gate test enables on scan_en
.. ============================================================================

=============================================
slice_r10: clock gate test enables on scan_en
=============================================

1 Change
========

Synthesis ties the test enable (SE) of each clock gate that it infers low,
and has no option to join it to ``scan_en``. A hook after the floorplan
(``llc_slice_test_enable.tcl``) now moves every SE that is not on
``scan_en`` onto it, 1,940 gates of this netlist, so the shift mode opens
all gates. The functional mode holds ``scan_en`` low by case analysis and
the shift mode high, so neither mode times these pins and the function in
the functional mode is that of the netlist. The flow buffers the new net
for slew, load and fanout.

.. code-block:: text

   test_enable: 1940 clock gate test enables joined to scan_en
   scanen: 1941 of 1941 clock gates reach scan_en

The second line comes from tracing each gate's SE back through the buffers
of the detailed placement to the ``scan_en`` port.

2 Results
=========

The following table compares the run with slice_r9.

==================== ============ ============ ============ ============
Figure               slice_r9 GP  slice_r9 DP  slice_r10 GP slice_r10 DP
==================== ============ ============ ============ ============
Setup WNS (ps)       -223.0       +59.7        -65.0        +69.4
Setup TNS (ps)       -3,692       0            -2,036       0
Hold WNS (ps)        -5.6         -2.0         -5.7         -1.7
Failing endpoints    89           0            93           0
Cells                57,889       60,196       58,157       60,673
Cell area (um2)      9,623        10,131       9,657        10,289
Utilization          67.9%        68.1%        67.9%        68.2%
SLVT share           10.4%        10.8%        6.1%         10.7%
==================== ============ ============ ============ ============

.. code-block:: text

   corner slow  setup_wns     69.4 setup_tns        0.0 hold_wns     12.3
   corner fast  setup_wns    294.5 setup_tns        0.0 hold_wns     -1.7
   cells 60673 slvt_pct 10.7 cell_area 10289 macro_area 116834 core_area 186341 utilization_pct 68.2

The floorplan check passes, and the express segments keep the slack of
slice_r9. The trial global route, however, overflows on 1,172 edges, 613 of
them on M4 and 309 on M2. Of the 937 congestion events that it reports, 936
lie in the spine rows between y = 220 and 280 um, just above the banks, and
890 of them between x = 200 and 450 um. The same row
held most of the overflow in every run since slice_r5, with between 154 and
560 edges, so it follows the logic that the placer packs against the banks'
north edges rather than this change.

.. image:: slice_r10_placed.png
