.. ============================================================================
.. slice_r13.rst
.. Hold repair alone after global routing, first whole sign-off
.. ============================================================================

==================================================================
slice_r13: hold repair alone after global routing, whole sign-off
==================================================================

1 Change
========

The flow's own repair after global routing (slew, load and wire length,
then setup and hold) strung the long ring and bus wires of slice_r12 on
buffer chains that double back across the spine. It is left out, and a hook
repairs hold alone against the global routes, at both corners. Setup rests
on the repair after the clock tree. Placement and the tree are those of
slice_r12.

.. code-block:: text

   global_route slow  setup_wns   -115.9 setup_tns   -12912.3 hold_wns     37.4
   global_route fast  setup_wns    236.8 setup_tns        0.0 hold_wns     10.0
   [INFO DRT-0199]   Number of violations = 0.

Global routing overflows on 2 edges by one track each, both at x = 347 um in
the spine row, and both with free tracks. Detailed routing ends without a
violation, and the GDS holds the routed bank's.

2 Whole sign-off
================

The layout was judged whole (``signoff run signoff/llc_slice.toml``, -j 8).
Setup at SS misses by 66.4 ps on 122 ends, against 106.2 ps on 286 ends in
slice_r12, and hold is met.

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 936 s
         fail setup/func/SS: -0.066352 ns (at least 0), u_spine.wb_head_q$_DFFE_PP_/QN to u_ring_stop.out_flit_q[42]$_DFF_P_/D; 122 of 35294 endpoints miss, by 1.881 ns in all
   FAIL  electrical   7 of 13 items passed, 923 s
         fail slew/func/SS: 16 pins over; worst u_ring_stop.spine_flit_q[234]$_DFF_P_/SE 0.9642 ns (at most 0.32)
   FAIL  ir           0 of 2 items passed, 1830 s
         fail drop/VDD: 4.3437 % (at most 2), 30.4 mV at u_tag_pipe.u_plru_ram.u_macro (432.454, 302.016)
         fail drop/VSS: 3.65 % (at most 2), 25.6 mV at u_bank2 (355.86, 118.797)
   FAIL  equiv        5 of 6 items passed, 1036 s
         fail macros: 16 of 3288 macro inputs differ from the synthesised netlist: u_bank3/scan_in[1], ...

The failures have these causes.

* Slack: the paths from the output arbiter's state at the spine centre to
  the ring output registers at the east edge (``wb_head_q``,
  ``head_local_q``, ``held_q`` to ``out_flit_q``), some 280 um with the
  select logic. slice_r14 spends skew on them.
* Electrical: the scan enable reaches its loads through a chain of repair
  buffers 22 levels deep, and without the flow's repair after global
  routing nine SE pins of one of its nets lie 285 um apart behind a BUFx3.
  slice_r14 builds a tree by location.
* IR: each bank's own power enters through the top's grid, so the top's M8
  and M9 straps (1.6 um every 21.6 um) carry four banks and the tag macros.
  The drop is more than twice the top's 2%.
* equiv and rtl: the stitch joins the banks' scan inputs, which the RTL ties
  low. They are now listed under ``[[inserted]]`` with the scan ports. The
  rtl check also left 559 registers undecided, with differences elsewhere.
* bench, coverage, gatesim, mutants: ``test=regs`` fails on the RTL and on
  both netlists at cycle 3173 (neither line of ways 2 and 3 evicted in
  round 0 of a way mask), with the testbench as it stood in the work tree
  during the run, so the layout is not its cause.

* record: ``runs/signoff.csv`` has no row for the top until a whole run is
  recorded.

DRC, LVS, routing, grid, placement, crossings, structure, power, the
constraint checks (clocks, sdc, constrained, exceptions), levels and goals
pass. The run took 93 minutes, 57 of them in DRC, and ends as follows:

.. code-block:: text

   SIGNOFF FAIL llc_slice (not signed off): 20 passed; failed: bench, coverage, mutants, gatesim, equiv, rtl, ir, slack, electrical, record; not applicable: frozen, antenna, rebuilt, faults

Every failing item now stands in ``signoff/pending``. Excerpts of the run
are in ``slice_signoff_excerpt.txt``. The following table compares the
routed runs.

==================== ============ ============
Figure               slice_r12    slice_r13
==================== ============ ============
Global route WNS, SS -160.6       -115.9
Global route TNS, SS -27,594      -12,912
Sign-off WNS, SS     -106.2       -66.4
Sign-off TNS, SS     -9,345       -1,881
Failing ends         286          122
Sign-off hold, FF    +3.3         +5.7
Router violations    0            0
==================== ============ ============
