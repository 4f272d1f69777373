.. ============================================================================
.. slice_r15.rst
.. Denser grid, scan enable repeaters, budget view, threshold swaps
.. ============================================================================

===========================================================================
slice_r15: denser grid, scan enable repeaters, budget view, threshold swaps
===========================================================================

1 Changes
=========

The top was rebuilt against bank_r9 with the following changes.

* Power grid. Each bank's own current enters through the top's grid, and
  the upper mesh (1.6 um M8 and M9 straps at 21.6 um) carried it to the
  bumps. The kit allows no M8 or M9 strap wider than 2.0 um, so the mesh now
  has 2.0 um straps at 7.2 um. The banks' macro grid doubles the M7 straps
  over them, and the SRAM grid adds M5 and M6 straps five and two times as
  dense over the tag row. Each 16 um bump now lies over two straps of its
  rail, with three feed points on each.
* Scan enable. Every load more than 100 um from its driver on the tree's
  upper nets and the port's net is reached through evenly spaced repeaters
  (16 in this run).
* Budget view. The top is laid out against the bank's slow view with each
  data port padded by its slack against the frozen set, so that it keeps to
  the bank's budgets.
* Slew margin. Repair keeps 15% of each slew limit in hand, against 10%
  before.
* Threshold swaps. An ECO stage on the routed database (``make slice-eco``)
  lets repair find flavour swaps on the extracted routes, then makes them
  alone, and swaps every cell on a path under 5 ps and the driver of every
  pin over nine tenths of its slew limit to SLVT. No cell or wire moves.

2 Attempts that failed
======================

The grid was judged before the layout, by a static analysis of the routed
slice_r14 with its wires taken off and each grid built in their place, with
sign-off's resistances, instance power and feed points. The same analysis of
the old grid gave 4.31%, against sign-off's 4.34%.

================================================= ======== ========
Grid                                              VDD      VSS
================================================= ======== ========
slice_r14 (1.6 um M8 and M9 at 21.6 um)           4.31%    n/a
2.0 um M8 and M9 at 7.2 um                        2.80%    n/a
and denser M5 and M6 over the SRAMs               1.62%    1.99%
and M7 doubled over the banks, bumps over two     1.56%    1.37%
straps
================================================= ======== ========

A slew repair on the global routes, in place of the wider margin, buffered
4,484 ring and bus wires and took setup at global routing to -888.6 ps, and
with a wire length bound to -1,076.6 ps. It was dropped. A margin of a fifth
took setup after the tree to -70.8 ps on the tag macro address. The run with
15% was carried on, since it met setup after the tree (+14.5 ps).

3 Results
=========

Global routing overflowed on 7 gcell edges and detailed routing ended with
no violation.

.. code-block:: text

   Scan enable: 1557 buffers removed, 17006 loads under 1127 leaf buffers, 1 buffers on the port, 16 repeaters.
   post_cts slow  setup_wns     14.5 setup_tns        0.0 hold_wns      8.0
   global_route slow  setup_wns    -95.5 setup_tns    -4723.9 hold_wns     35.0
   global_route fast  setup_wns    219.2 setup_tns        0.0 hold_wns     15.0
   eco_before slow  setup_wns    -17.8 setup_tns      -85.9 hold_wns     18.0
   eco_final slow  setup_wns      5.2 setup_tns        0.0 hold_wns     18.0
   eco_final fast  setup_wns    219.6 setup_tns        0.0 hold_wns      8.4
   eco: 59 cells swapped to another flavour

Flat timing of the swapped layout and bank_r9 meets setup by 5.4 ps and hold
by 8.4 ps, with every path across a bank boundary at least 37 ps inside its
limits. The top keeps to the frozen budgets in every context but two, by
less than 2 ps on the write data of ``u_bank0`` (696.4 ps against 695), and
by 1 to 5 ps on the latency to the clock pins of the end banks (201.4 and
204.7 ps against 200). The top's registers see the clock at 444 to 493 ps and
the banks' at 453 to 487 ps, a skew of 49 ps across both levels.

4 Whole sign-off
================

The swapped layout was judged whole (``signoff run signoff/llc_slice.toml
--record``, -j 10), 83 minutes, most of them in DRC. It ends SIGNOFF FAIL
with 23 checks passed. Bench, coverage, mutants, equivalence with the
synthesized netlist, DRC, LVS, routing, crossings, the constraint checks and
the IR drop pass. The IR drop is 1.75% on VDD and 1.09% on VSS against the
top's 2%, and 2.37% with the bank's against 3%.

.. code-block:: text

   OPEN  slack        38 of 39 items passed, 783 s
         fail setup/func/SS: -0.001451 ns (at least 0), u_spine.line_valid_q$_DFFE_PP_/QN to u_ring_stop.out_flit_q[81]$_DFF_P_/D; 1 of 35294 endpoints miss
   OPEN  electrical   7 of 13 items passed, 777 s
         fail slew/func/SS: 1 pins over; worst remap42492/A2 0.4745 ns (at most 0.32)
   FAIL  ir           2 of 3 items passed, 1943 s
   PASS  drc          3 of 3 items passed, 4998 s
   FAIL  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL llc_slice (not signed off): 23 passed; failed: gatesim, rtl, ir, levels, record; open: slack, electrical

Gatesim, rtl, ir and record fail only because their pending rows no longer
name a failure; those rows are now removed. Levels fails because the bank's
own whole run was made in a second work copy of the same commit. Setup
misses by 1.45 ps on one end that the router's extraction reads at +6.3 ps,
and one bank output net breaks the slew limit for lack of a buffer at the
top. Hold is met by 3.4 ps. All open items stand in ``signoff/pending``.

.. image:: slice_r15_routed.png
