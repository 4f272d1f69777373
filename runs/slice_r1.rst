.. ============================================================================
.. slice_r1.rst
.. First synthesis of the slice top
.. ============================================================================

=======================================
slice_r1: first synthesis of the top
=======================================

The top was synthesized against the placed bank's slow view. It came to
65,666 cells, 15,417 of them registers, in 9,425 um2 without the banks and
SRAMs, with 5.7% SLVT cells. The estimate met the clock with nothing to
spare.

.. code-block:: text

   Note: [FLOW-040] 65683 cells, 15417 of them registers, area 69278.6; the
   clock of 937 ps is met with 0 ps to spare, by an estimate of the layout

That is four times the top's estimate of 16,000 cells and twice the limit of
32,000. The registers lie in the ring stop (7,014, of which the request
buffer holds 3,493 and the response buffer 2,913), the spine (4,301) and the
tag pipeline (3,753, of which the miss and fill queue holds 2,048). The
count rests on the RTL and the queue depth, which the RTL owners set.

With the miss and fill queue then set to 8 entries, the same synthesis gave
59,897 cells and 14,478 registers, still over the limit. The following table
compares both counts with the plan.

============ ========= ========== ========= ===============
Figure       Estimate  Limit      First     Queue of 8
============ ========= ========== ========= ===============
Cells        16,000    32,000     65,666    59,897
Registers    9,500     n/a        15,417    14,478
============ ========= ========== ========= ===============
