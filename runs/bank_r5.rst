.. ============================================================================
.. bank_r5.rst
.. Bank clock tree with the SRAMs on the register tree
.. ============================================================================

=======================================================
bank_r5: clock tree with the SRAMs on the register tree
=======================================================

The tree was built for the 1,412 registers alone, with clock wires priced on
M5 and a skew limit of 20 ps. The twelve SRAM clock pins were taken off the
clock net before the tree and joined it afterwards. Timing was then repaired
against the built tree, once the constraints had been read again with
``::clock_tree_built`` set, at both corners.

The first try hung each SRAM pin on the leaf net nearest to it. An SRAM
clock pin loads 25 fF, so those leaves slowed, and the SRAMs were clocked
84 ps after the registers:

.. code-block:: text

   166.00         network latency raw_q[108]$_DFF_P_/CLK
           249.65 network latency u_lane1_check.u_macro/clk
            83.65 skew

A buffer of the leaf's own size, fed from the net above the leaf, still left
them 80 ps late, since it drove the pin with 104 ps of delay. Each SRAM now
has its own ``BUFx12f_ASAP7_75t_R`` beside its clock pin, fed from the net
that feeds the nearest leaf buffer, and its pin is clocked within the
registers' spread:

.. code-block:: text

   [INFO CTS-0901]  Latency 190.8 - 199.2 ps, skew 8.5 ps, largest slew at a register 37.6 ps, wire 2148 um
   slow registers 1412 mean 195.9 min 186.4 max 206.6 spread 20.1
     macro u_lane1_check.u_macro/clk 204.4
     macro u_lane1_data0.u_macro/clk 188.2
   post_cts slow  setup_wns     27.4 setup_tns        0.0 hold_wns     45.4
   post_cts fast  setup_wns    212.1 setup_tns        0.0 hold_wns     25.1

The following table gives the tree before and after, at the slow corner with
wires estimated from placement. The latencies by ``report_clock_latency``
hold the 5% derates, the early one for the first arrival and the late one
for the last.

=================================== ================ =====================
Figure                              SRAMs on leaves  SRAMs on own buffers
=================================== ================ =====================
First arrival, early (ps)           166.0            167.6
Last arrival, late (ps)             249.7 (an SRAM)  226.1 (a register)
Latency spread (ps)                 83.7             58.5
Registers, mean of early and late   n/a              186 to 207
SRAMs, mean of early and late       n/a              188 to 204
=================================== ================ =====================

The hold margin was raised from 15 to 25 ps after sign-off read 5 ps of hold
slack on the express inputs at the fast corner (bank_r7), which took the hold
buffers after the tree from 1,037 to 1,676.

The constraints' helper in the router takes an SRAM clock pin for the reference
pin of the port budgets, since it does not skip the fakeram macros there,
while sign-off skips them. The flow then counts the budgets from a pin
about 10 ps early at the fast corner, which over-repairs hold on the
inputs and is left as it is.
