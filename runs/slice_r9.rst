.. ============================================================================
.. slice_r9.rst
.. Driven clock port
.. ============================================================================

============================
slice_r9: driven clock port
============================

1 Change
========

The sign-off check of the constraints asks every input for a driving cell,
the clock port too, so the slice constraints now drive ``clk`` like the
other inputs. The RTL, the flow and the bank's routed views are those of
slice_r8. The run checks that the placed figures hold.

2 Results
=========

Placed setup at SS is met with 59.7 ps to spare, against 75.8 ps in
slice_r8. Synthesis gives the same 40,734 cells, so the difference is the
spread of placement and repair between two runs. The following table
compares the two runs.

==================== ============ ============ ============ ============
Figure               slice_r8 GP  slice_r8 DP  slice_r9 GP  slice_r9 DP
==================== ============ ============ ============ ============
Setup WNS (ps)       -115.8       +75.8        -223.0       +59.7
Setup TNS (ps)       -2,226       0            -3,692       0
Hold WNS (ps)        -15.2        -15.0        -5.6         -2.0
Failing endpoints    85           0            89           0
Cells                57,947       60,746       57,889       60,196
Cell area (um2)      9,655        10,227       9,623        10,131
Utilization          67.9%        68.2%        67.9%        68.1%
SLVT share           6.4%         11.1%        10.4%        10.8%
==================== ============ ============ ============ ============

.. code-block:: text

   corner slow  setup_wns     59.7 setup_tns        0.0 hold_wns     12.1
   corner fast  setup_wns    285.4 setup_tns        0.0 hold_wns     -2.0
   cells 60196 slvt_pct 10.8 cell_area 10131 macro_area 116834 core_area 186341 utilization_pct 68.1
   near      59.7      1 u_ring_stop.u_req_buffer.held_q -> u_ring_stop.out_flit_q[*]

The worst end at global placement is a single refill of the request buffer's
head register (-223.0 ps), which slice_r8 did not show. The other classes
are those of slice_r8. A trial global route overflows on 196 edges, 140 of
them on M4. The floorplan check passes.

The express channel, judged on the routed bank's views, has slack to spare
on every segment. The following table gives the worst path of each segment
over both corners.

==================================================== ========== =========
Segment                                              Setup (ps) Hold (ps)
==================================================== ========== =========
``exp_e_in`` to ``u_bank0/exp_e_in``                 +323.4     +32.6
``u_bank0/exp_e_out`` to ``u_bank1/exp_e_in``        +640.9     +65.2
``u_bank3/exp_e_out`` to ``exp_e_out``               +344.5     +62.6
``exp_w_in`` to ``u_bank3/exp_w_in``                 +351.9     +29.5
``u_bank0/exp_w_out`` to ``exp_w_out``               +342.3     +67.1
==================================================== ========== =========

The testbench as it stood at the end of this work (all twelve runs of
``make bench``) passes ``workload`` (34.15 GB/s, read hits of at most 12
cycles, express latency exactly 4), ``phases``, ``misses``, ``coherence``,
``ring``, ``writeback``, ``errors``, ``regs`` and both ``random`` seeds on
this RTL. ``reset_core`` and ``reset_axi`` fail, on a request that is not
completed after the reset and on traffic that does not drain. The RTL from
before slice_r3, built with the same copy of the bench, fails both runs with
the same messages.

3 Constraint check
==================

The early sign-off run on the synthesized netlist passes the lock,
exceptions and constrained checks and fails 7 of the 22 items of the sdc
check. Every failing item is a port that no ``[[timing.port]]`` entry
covers: the locked limits give the ring, express and AXI4-Lite ports in the
functional mode only, and nothing for ``clk``, the resets, ``axi_phase`` or
any port in the shift mode.

.. code-block:: text

   fail output_delay/func: axi_phase: no [[timing.port]] gives output_ns
   fail driver/func: axi_rst_n, clk, rst_n: driven by BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver
   fail input_delay/shift: exp_e_in[0], exp_e_in[100], exp_e_in[101] and 285 more: no [[timing.port]] gives input_ns

A trial copy of the sign-off configuration outside the repository, with one
catch-all entry for each mode (0.515 ns in the functional mode, 0.375 ns in
the shift mode, the BUFx4 driver and 4 fF), passes all 22 items and ends in
SIGNOFF PARTIAL, the best verdict of an early run. The constraints therefore
need no further change, and the slice's sign-off configuration needs those
two entries, as the bank's already has one. That configuration is not
changed by this work, so the early run of the repository's own
configuration still fails.

.. code-block:: text

   PASS  sdc          22 of 22 items passed, 112 s
   SIGNOFF PARTIAL llc_slice_trial (not signed off): 4 passed; not applicable: placement

.. image:: slice_r9_placed.png
