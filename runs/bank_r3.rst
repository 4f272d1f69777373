.. ============================================================================
.. bank_r3.rst
.. Views of the placed bank for the top
.. ============================================================================

======================================
bank_r3: views of the placed bank
======================================

The views were first written by the layout flow's abstract step, one corner
a session. The fast session stopped on the constraints that the flow had
written back, because their driving cell names the slow library:

.. code-block:: text

   [ERROR STA-0115] set_driving_cell: no library is named asap7sc7p5t_INVBUF_RVT_SS_nldm_211120.
   Error: 3_place.sdc, 2802 STA-0115

The views are now written by the flow's own step from a copy of the placed
constraints without the ``set_driving_cell`` lines, in one session for each
corner. They count the bank's planned internal insertion of 250 ps and no
source latency. Both Liberty views and the LEF were written, and the top was
synthesized and placed against them.

The following table gives the result before and after.

========= ================== ====================================
Attempt   Fast view          Slow view
========= ================== ====================================
Before    stopped, STA-0115  written
After     written            written
========= ================== ====================================
