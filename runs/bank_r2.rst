.. ============================================================================
.. bank_r2.rst
.. First placement of the bank
.. ============================================================================

==================================
bank_r2: first placement of the bank
==================================

The derived outline was floorplanned with the four lane columns on the south
core edge, pins in the order of their targets, and the M6 grid, then placed
through detailed placement. Utilization came to 52.5%, and the placed setup
slack was positive at both corners.

.. code-block:: text

   corner slow  setup_wns     10.1 setup_tns        0.0 hold_wns     -4.5
   corner fast  setup_wns    182.8 setup_tns        0.0 hold_wns     -6.7
   cells 11814 slvt_pct 18.0 cell_area 1693 macro_area 12640 core_area 27304 utilization_pct 52.5

The worst path is an express input. The eastbound register sits in channel B
near the east edge that it drives, so the wire from the west pins crosses the
bank after the 0.50 ns outside budget, through an input buffer and two repair
buffers. The RTL is not at fault. Hold misses of a few ps are left for the
repair after the clock tree.

The placement check passed in both modes, and it was seen to fail on a
constraint file with a misspelt port and no output delays:

.. code-block:: text

   FAIL: constraint matches nothing: [WARNING STA-0366] port 'cmd_vald' not found. Near it: cmd_valid.
   FAIL: constraints: Warning: There are 850 unconstrained endpoints.
   check_placed: 2 failures in 3_3_place_gp.odb with bad.sdc

The floorplan check passed, and failed on a copy of the placed DEF in which
``u_lane1_data0`` was mirrored:

.. code-block:: text

   FAIL: u_lane1_data0.u_macro is MY, lane 1 wants R0
   check_floorplan: llc_bank FAIL, 1 findings

The express input pins of the bank's view load their net with 20 fF, because
the input buffers were placed near the registers rather than at the pins.
That is still open, and the top pays for it (slice_r2).
