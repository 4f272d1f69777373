.. ============================================================================
.. slice_r18.rst
.. Top of release 1.1, repair, hold and flavours
.. ============================================================================

===================================================
slice_r18: top of release 1.1, area, hold, flavours
===================================================

1 Cause
=======

The routed top of release 1.0 (slice_r17) held 73,875 cells with 12,260 um2
of cell area, of which 17,859 repair buffers (2,207 um2), 8,043 hold buffers
(641 um2) and 14.8% SLVT cells. The repair buffers were nearly all there
after timed placement: its first repair, at an overflow of 0.3, left 18,540
buffers and 1,727 um2, and later steps took out only 700 of them. The hold
buffers served scan inputs for the most part (5,957 of 8,043), because the
chains were stitched by place before the tree was built, and the tree,
which may spend 60 ps of skew on timing, hung neighbours in a chain on
leaves that differ by more than the 15 ps hold margin allows.

2 Trials
========

Each trial ran the top from synthesis through the threshold-swap ECO of the
routed database. The delay cells HB1xp67 to HB4xp67 were free for hold
repair in every trial, as in the bank (bank_r11). The following table gives
each trial's change, the routed setup slack at SS before the ECO and after
it, by the flow's own timing on the routed SPEF, and the cells of the
sign-off layout.

===== ========================================================== ======== ======== ======== ====== =====
Trial Change                                                      Routed   ECO      Area     Hold   SLVT
                                                                  (ps)     (ps)     (um2)    cells  share
===== ========================================================== ======== ======== ======== ====== =====
r17   release 1.0                                                 -0.0     +15.3    12,260   8,043  14.8%
1     timed placement keeps no buffers, price 3, crosstalk cures  -7.3     +16.8    10,254   6,788  13.5%
      off
2     as 1, chains ordered by leaf after the tree                 -41.3    n/a      n/a      2,058  n/a
3     as 2, price 10                                              -38.5    +5.2     9,957    2,786  12.0%
4     as 2, price 6                                               -17.5    +5.8     9,934    2,226  12.0%
5     as 4 with the bank of bank_r11                              -47.4    -33.6    n/a      n/a    n/a
6     as 5, reset gates of the input ports kept as synthesized    -72.1    -72.4    n/a      n/a    n/a
7     as 5, timed placement keeps its second repair               +31.7    +22.1    9,960    1,904  14.2%
8     as 5, timed placement keeps both repairs                    +36.4    +39.1    9,915    2,051  13.0%
9     as 8, crosstalk cures on                                    -241.7   -207.1   11,236   1,948  10.1%
10    as 8, price 10, with threshold recovery                     +48.5    +28.3    9,889    2,171  1.1%
11    as 10, scan enable tree rebuilt (release 1.1)               -4.4     +7.5     9,912    1,964  0.95%
===== ========================================================== ======== ======== ======== ====== =====

Trial 2's ECO stopped on a port buffer that the flow marks as not to be
touched, and the ECO scripts now pass such cells by. Trial 4 was signed off
by timing alone at +18.9 ps of setup and +10.4 ps of hold (shift, FF).
Trial 11 is the release layout of 1.1, signed off at +10.0 ps of setup and
+8.7 ps of hold (shift, FF) after its threshold recovery (release record of
1.1).

Trials 1 to 6 let timed placement keep no buffers. Its first repair had
read the clock missed by 0.7 ns with the cells still heaped. Without it,
the ring stop's reset register drove the gates of the ring inputs
unbuffered, and placement drew the gate of ``ring_in_valid`` to that
register, 340 um east of the input's own register (trial 5). Keeping the
gate as synthesized left it in the same place (trial 6).

Trial 9 shows the cause of the repair buffers. With the router's crosstalk
cures on, timed placement's first repair left 18,679 buffers (1,741 um2),
as in release 1.0, and with them off 8,075 (583 um2). The cures sharpen the
edges of nets into and over the banks and SRAMs, which no limit asks for,
and they are off from the floorplan on. The area price moves little once
the cures are off (trials 8 and 10), and the top keeps the price of ten
from the floorplan on.

3 Scan chains by leaf
=====================

``flow/scripts/scan_restitch.tcl`` runs after the tree, before the repair.
Each run of top flops keeps its flops and its fixed end (the flop beside
the scan input or output) and is ordered again: its leaves in a
nearest-neighbour tour from that end, each leaf's flops in turn. The chains
keep their lengths and their lockup latches at the banks, and the order
goes to ``scan_chains_tree.txt``, which the scan shift simulation reads.
The hold buffers inserted after the tree fell from 5,349 to 1,551 (trials
1 and 2), and those after global routing from 1,439 to 507.

4 Threshold recovery
====================

A third ECO session, ``flow/scripts/eco_threshold_recovery.tcl``, gives
each cell with setup slack a slower flavour once the swaps to faster
flavours are made, SLVT to LVT and then LVT to RVT, those with most slack
first. A swap stands only if the worst path through the cell keeps 10 ps.
In trial 10 it took the slack from +28.3 to +10.0 ps and the SLVT cells
from 6,859 to 602. Its log ends as follows.

.. code-block:: text

   recovery_before slow  setup_wns     28.3 setup_tns        0.0 hold_wns     37.7
   recovery_final slow  setup_wns     10.0 setup_tns        0.0 hold_wns     32.4
   recovery: 15432 swaps, flavours after L 7973 R 46755 SL 602

5 Scan enable tree
==================

The first whole sign-off of trial 10 failed its slew check on 43 pins of
the scan enable tree, 0.387 ns at worst against the 0.32 ns limit, in both
modes at SS:

.. code-block:: text

   fail slew/func/SS: 43 pins over; worst u_tag_pipe.bank_wdata[126]$_DFFE_PP_/SE 0.3868 ns (at most 0.32), rebuffer3804/A 0.348 ns (at most 0.32)

With the crosstalk cures off, timed placement had buffered ``scan_en`` with
pairs of INVx1 rather than with buffers. The scan enable hook, which
replaces whatever placement put on the net by a tree of its own, walked
over buffers alone, found none, and built no tree:

.. code-block:: text

   Scan enable: 0 buffers removed, 2 loads under 2 leaf buffers, 1 buffers on the port, 0 repeaters.

The functional mode holds ``scan_en`` low, so the flow's timing gave those
nets no slew, and no repair saw them. The hook now takes out buffers and
inverters alike, checks that every load sees ``scan_en`` true, and builds
its tree as before:

.. code-block:: text

   Scan enable: 679 buffers and inverters removed, 17006 loads under 1110 leaf buffers, 1 buffers on the port, 11 repeaters.

The threshold recovery also passes by every cell that no timed path
passes, since its session gives such nets no slew either.

6 Not checked
=============

* The trials' slack is the flow's own timing on the routed SPEF, not
  sign-off's. The release layout's sign-off is in the release record.
* Trials 2, 5 and 6 were stopped once their routed slack was read.
* The trials used the bank of bank_r11's trials 1 to 3 as they came. Trial
  5 and later used the bank of release 1.1.
* Trials 1 to 10 were made before the scan enable hook was mended, and
  their routed slack and area include the inverter tree on ``scan_en``.
