.. ============================================================================
.. bank_r4.rst
.. Bank placement with port buffers, scan chains and express registers
.. ============================================================================

==========================================================
bank_r4: port buffers, scan chains and express registers
==========================================================

The bank was placed again with three changes. The flip-flops were swapped
for their scan twins after the floorplan, and four chains were stitched by
location after a first global placement. The port buffers were moved back
beside their pins after global placement and marked dont_touch. The express
registers were placed in their channels and fixed before the timing-driven
placement.

The first try moved the express registers to their channels after the
timing-driven placement. The repair buffers behind each register stayed
where the placer had put them, so the path to the output pin doubled back
across the bank, and 35 express inputs had lost their port buffer to the
placer's own repair:

.. code-block:: text

   corner slow  setup_wns   -195.9 setup_tns    -3544.2 hold_wns     18.3
   1     16.0  174.3   74.9  398.0 ^ rebuffer4241/Y (INVx1_ASAP7_75t_SL)
   buffered 1081 mean 2.389 max 3.887 (scan_out[1]) over5um 0
   unbuffered 36: clk:1424 {exp_e_in[0]:SDFHx1_ASAP7_75t_R} ...

The registers are now placed and legalized after the first placement, before
the scan chains are ordered, and fixed, so that the timing-driven placement
builds their paths around them. A port whose buffer was taken off gets a new
one. The first clean placement met setup by 43.8 ps with ideal clocks. The
placement that was routed (after the clock port got its driving cell) shows
its worst estimate on the scan enable's buffer tree, which is repaired
behind the clock tree (bank_r5):

.. code-block:: text

   Port buffers: 1116 placed beside their pins, 132 of them inserted again.
   Scan chain 0: 353 flops.
   corner slow  setup_wns   -117.1 setup_tns   -12175.1 hold_wns     20.4
   cells 12044 slvt_pct 21.4 cell_area 1870 macro_area 12640 core_area 27304 utilization_pct 53.1

The following table gives the placement before and after.

=============================== ============= ==================== ===================
Figure                          bank_r2       First try            bank_r4
=============================== ============= ==================== ===================
Express input pin load          20 fF         0.53 fF (1,081 pins) 0.53 fF (all 1,116)
Port buffer to pin, worst       84 um         3.9 um               3.9 um
Placed setup WNS, slow (ps)     +10.1         -195.9               -117.1 (scan enable)
Scan chains                     none          4 x 353              4 x 353
Utilization                     52.5%         53.2%                53.1%
=============================== ============= ==================== ===================

The floorplan check passed with all 1,412 scan flops on chains. Its chain
trace now passes port, repair and hold buffers and inverter pairs, and it
failed on a copy of the placed DEF with one SI pin taken off its net:

.. code-block:: text

   FAIL: 253 of 1412 scan flops are on no chain
   check_floorplan: llc_bank FAIL, 1 findings

The placed netlist was proved equal to the RTL with ``make bank-equiv`` in
20 s, and the proof failed on a copy with one AND2 changed to an OR2:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace
   diagnosis: suspect: _10802_ (OR2x2_ASAP7_75t_R) net _02567_, should be the golden's _12_
   Verdict: NOT-EQUIVALENT (exit 1)
