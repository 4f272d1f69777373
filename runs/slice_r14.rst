.. ============================================================================
.. slice_r14.rst
.. Scan enable tree and skew spent on the spine's long paths
.. ============================================================================

==============================================================
slice_r14: scan enable tree and skew on the spine's long paths
==============================================================

1 Changes
=========

The scan enable of slice_r13 reached its 17,006 loads through 1,551 repair
buffers chained 22 levels deep, and one of its nets ran 285 um behind a
BUFx3. After global placement those buffers now go, and a tree is built by
location: leaf buffers (``BUFx4_ASAP7_75t_L``) for at most 16 loads within
20 um, then levels of ``BUFx12f_ASAP7_75t_L`` over bins of 80, 160 and
640 um, two of them under the port's own buffer. Repair keeps a tenth of
every slew limit in hand, because the upper nets of the tree read about 5%
slower on the global routes than on the placement.

The clock tree may now spend skew on data paths (up to 60 ps, within the
100 ps limit on all skew). It planned 37 ps, mostly on the paths from the
spine centre to the ring output registers, and kept the port registers
within 11 ps of the mean arrival, against the 46.9 ps that sign-off allows.

.. code-block:: text

   Scan enable: 1551 buffers removed, 17006 loads under 1115 leaf buffers, 2 buffers on the port.
   post_cts slow  setup_wns     13.5 setup_tns        0.0 hold_wns     36.9
   global_route slow  setup_wns     -8.2 setup_tns      -18.9 hold_wns     36.5
   global_route fast  setup_wns    246.6 setup_tns        0.0 hold_wns     15.0
   [INFO DRT-0199]   Number of violations = 0.

Every placement of this top since slice_r12 has differed with each change of
the floorplan's inputs, and its slack after the tree has spread from -150 to
+34 ps over runs with the same settings, so the gain of each change is not
known apart from that spread. Setup at global routing is the best of the
routed runs.

2 Results
=========

The following table compares the routed runs, at global routing and at
sign-off.

==================== ============ ============ ============
Figure               slice_r12    slice_r13    slice_r14
==================== ============ ============ ============
Setup after the tree -150.4       -150.4       +13.5
Setup WNS, SS (ps)   -160.6       -115.9       -8.2
Setup TNS, SS (ps)   -27,594      -12,912      -19
Hold WNS, FF (ps)    n/a          +10.0        +15.0
Sign-off setup, SS   -106.2       -66.4        +29.4
Sign-off hold, FF    +3.3         +5.7         +11.9
Edges over capacity  2            2            1
Router violations    0            0            0
Cells                n/a          76,220       74,578
Cell area (um2)      n/a          12,275       12,115
SLVT share           n/a          11.8%        20.0%
Hold buffers         n/a          9,209        8,145
==================== ============ ============ ============

The cells count the logic, buffers and clock tree of the top without taps,
fill and decap. The floorplan check passes on the routed DEF with all 15,061
scan flops on chains, and the scan shift passes on the routed netlist:

.. code-block:: text

   pass: 15061 scan flops on chains
   check_floorplan: llc_slice pass
   21227 passed, 0 failed
   scan shift: PASS

3 Timing sign-off
=================

The timing checks of sign-off met setup and hold in both modes at both
corners, with 29.4 ps of setup at SS and 11.9 ps of hold at FF. The scan
enable's tree still breaks the slew limit on 10 pins, the inputs of the
level-3 buffers, whose nets from the two level-4 buffers span the halves of
the die without a repeater. The constraint checks (clocks, sdc, constrained,
exceptions) pass too, so electrical is the one failing check of the run.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 466 s
   FAIL  electrical   7 of 13 items passed, 463 s
         fail slew/func/SS: 10 pins over; worst scan_enable_buffer_3_10/A 0.4429 ns (at most 0.32), scan_enable_buffer_3_8/A 0.4418 ns (at most 0.32)
   PASS  crossings    3 of 3 items passed, 184 s
   PASS  structure    7 of 7 items passed, 76 s

4 Flat timing and targets
=========================

``make targets`` ran on this layout and the routed bank:

.. code-block:: text

   PASS  utilization  53.9% on llc_bank 6_final, limit 52% +/- 3 points
   PASS  channels     widest 10.80 um on llc_slice 6_final, limit 12 um
   PASS  slvt         17.4% over the slice, 14.0% bank, 20.0% top, limit 32% per level and in total
   FAIL  ir_drop      no sign-off report of llc_slice gives ir_drop_pct yet
   FAIL  flat_timing  5 of 5 contexts fail; report build/flat_timing/report.txt
   FAIL  clock_tree   insertion 469 ps on clk and 355 ps on axi_clk, limits 595 and 714 ps; skew 141 ps, limit 100 ps
   PASS  four_state   no control output unknown after reset, RTL in rtl
   4 passed, 3 failed

Flat timing reads the bank's own insertion as 205 to 209 ps from its clock
pin, while the bank's timing view gives a clock tree path of about 120 to
150 ps, by which the tree builder set the bank clock pins (204 to 217 ps
from the root). The bank registers are therefore clocked 429 to 469 ps after
the root and the top's 328 to 375 ps, which is the skew of 141 ps. The read
return from the banks misses flat setup by up to 183 ps: the top takes 697
to 765 ps from a bank's ``rdata`` pins to ``u_spine.line_q``, against the
budget of 450 ps, with the late bank clock included. Hold misses by up to
21.6 ps at the FF corner on the lockup latches after the end banks
(``scan_lockup_from_bank_0`` and ``_6``).

The following table gives the flat figures at SS by bank context.

======== ========== ========== ============ ============ ==========
Context  Into (ps)  Out (ps)   Read data    Clock root   Clock in
                               outside (ps) to pin (ps)  bank (ps)
======== ========== ========== ============ ============ ==========
u_bank0  +164.3     -183.3     765.4        216.9        207.5
u_bank1  +206.1     -49.0      697.3        215.8        209.2
u_bank2  +228.9     -90.4      738.1        203.6        207.6
u_bank3  +163.0     -171.5     760.0        216.4        205.4
======== ========== ========== ============ ============ ==========

The IR check has no report of this layout yet, since the whole sign-off ran
on slice_r13.

.. image:: slice_r14_routed.png
