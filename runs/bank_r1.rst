.. ============================================================================
.. bank_r1.rst
.. First synthesis of the bank and its outline
.. ============================================================================

=======================================
bank_r1: first synthesis of the bank
=======================================

The bank was synthesized from its RTL with the worst-case libraries, LVT
first, and its functional constraints. It came to 9,248 cells, 1,412 of them
registers, in 1,306 um2, with 15.9% SLVT cells. The synthesis estimate met
the 937 ps clock with 1 ps to spare.

.. code-block:: text

   Note: [FLOW-040] 9260 cells, 1412 of them registers, area 13689.6; the
   clock of 937 ps is met with 1 ps to spare, by an estimate of the layout

The cell count is 44% of the bank's estimate of 21,000, so the planned
132 x 236 um outline would have held the bank at 46% utilization. The outline
was derived again at 52%, counting the SRAMs by their LEF (12,640 um2), the
cells grown by a quarter for port buffers and repair, and 180 um2 of taps:
27,700 um2 of core. The height stays that of the lane column (210 um) with a
halo and a 21 um north strip.

The following table gives the outline before and after.

============= ================= ==================
Figure        Plan              Derived
============= ================= ==================
Die           132 x 236 um      118.8 x 236.25 um
Core          n/a               116.64 x 234.09 um
Channels A, B n/a               18.4 um each
============= ================= ==================
