.. ============================================================================
.. bank_r6.rst
.. Bank routing, GDS and views
.. ============================================================================

===========================================
bank_r6: routing, GDS and views of the bank
===========================================

The bank was routed on M2 to M6 with timing repaired after global routing,
then filled, written as DEF and merged into GDS. Detailed routing ended
without violations at every try. Global routing, with the platform's
adjustment of a quarter on every layer, left 110 gcell edges over capacity
at the SRAM pin edges and in channel A, all with free tracks:

.. code-block:: text

   M6              436323        124343           28.50%             1 /  0 / 94
   Total          2466558        477666           19.37%             1 /  2 / 110
   [INFO GRT-9010] 87 gcell edges exceed the adjusted capacity by 87 tracks; all have free tracks.

The bank now holds back a tenth of M2 to M5 and nothing of M6, whose supply
straps already take their tracks. Global routing then ends without
overflow, before and after its repairs:

.. code-block:: text

   M6              643939        142021           22.06%             0 /  0 /  0
   Total          2975107        467136           15.70%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.

The following table gives the routing at each adjustment.

========================== ============== ============== ==============
Figure                     0.25 all       0.15, M6 0.05  0.10, M6 0
========================== ============== ============== ==============
Edges over, first route    110            2              0
Edges over, after repair   87             2              0
Detailed route violations  0              0              0
========================== ============== ============== ==============

The express inputs cross the bank over the SRAMs on M6. Over the 288 paths
from the input buffers to the express registers, 76% of the 30.8 mm of wire
lies on M6, and the rest on M4 and M5 at the channels and M2 and M3 at the
pins.

The views were written from the final database in one session a corner,
from a copy of its constraints without ``set_driving_cell``, with the
built tree and extracted wires. The express input pins load 0.53 fF, and the
fast view has its own clock-to-output:

.. code-block:: text

   slow     exp_e_in[0] capacitance : 0.5255;   exp_e_out[0] cell_rise "236.93,242.9,..."
   fast     exp_e_in[0] capacitance : 0.6029;   exp_e_out[0] cell_rise "120.38,123.19,..."
   typical  exp_e_in[0] capacitance : 0.5550;   exp_e_out[0] cell_rise "165.6,169.65,..."

The routed netlist shifted a random stream through all four chains of 353
flops (``make bank-scan-sim``), and the test failed on a copy with the SI of
one flop of chain 2 tied low:

.. code-block:: text

   scan shift: chains of 353, 353, 353 and 353 flops
   1668 passed, 0 failed
   scan shift: PASS

   scan shift: chain 2 cycle 353 gave 1, expected 0
   1468 passed, 200 failed
   ERROR: scripts/scan_shift/scan_shift_tb.sv:81: scan shift: FAIL

The routed bank is shown in ``bank_r6_routed.png``, with the supply wiring
left out.
