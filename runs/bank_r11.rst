.. ============================================================================
.. bank_r11.rst
.. Bank of release 1.1, hold, repair and flavours
.. ============================================================================

===================================================
bank_r11: bank of release 1.1, area, hold, flavours
===================================================

1 Cause
=======

The bank of release 1.0 (bank_r10) held 14,431 cells with 1,901 um2 of
cell area. Of these, 2,305 were hold buffers (189 um2), 1,873 repair
buffers (129 um2) and 946 port buffers (121 um2), and 28.4% of all cells
were SLVT. Three causes stood behind them:

* Hold repair could use no delay cell, since the platform's dont-use list
  bars every ``*xp*`` cell, the kit's HB1xp67 to HB4xp67 among them. A port
  input needed some 35 ps of padding, which took three BUFx2 (0.22 um2).
  Counted by the end that each hold buffer serves, 1,280 of them padded
  register data inputs, 711 scan inputs, 235 the inputs of port buffers and
  69 macro pins.
* The chains were stitched by place before the tree existed. Neighbours in
  a chain hung on different leaves, and the 25 ps hold margin, chosen when
  sign-off read 10 ps below the flow, padded every scan input that the
  tree's skew left short.
* Timed placement kept the buffers of its first repair, made at an overflow
  of 0.3 with the cells still heaped (136 um2), and the flow's repair after
  global routing took 2,546 cells to faster flavours, which stayed.

2 Changes
=========

The following table lists each change with the trial that measured it.
Every trial ran the bank from synthesis to the routed database. Sign-off
figures are from ``signoff run --only timing``.

===== ============================================================ ======== ====== ====== ======= =======
Trial Change, on top of the trial before                           Area     Hold   SLVT   Setup   Hold
                                                                   (um2)    cells  share  SS (ps) FF (ps)
===== ============================================================ ======== ====== ====== ======= =======
r10   release 1.0                                                   1,901    2,305  28.4%  +7.7    +17.9
1     delay cells freed for hold, hold margin 25 to 20 ps           1,789    1,119  32.2%  +11.2   +12.1
1a    as 1, HB1xp67 barred again                                    1,809    1,195  n/a    n/a     n/a
1b    as 1a, timed placement keeps no buffers                       1,774    1,125  n/a    n/a     n/a
2     as 1, timed placement keeps no buffers, chains ordered by     1,718    1,106  6.8%   +11.8   +15.2
      leaf after the tree, port buffers BUFx2 and BUFx4f in place
      of BUFx4 and BUFx6f, threshold recovery
3     as 2, hold margin 16 ps                                       1,734    999    5.7%   +11.4   +13.2
===== ============================================================ ======== ====== ====== ======= =======

Trial 1's SLVT share is that of the routed database before recovery,
whose first run moved it to 5.9%. Barring HB1xp67 (trials 1a and 1b) left
the repair to pad with HB2xp67 in the same steps, so the count rose. The
repair chooses the smallest delay cell that meets a path, and HB1xp67
stayed free.

The scan restitch (``flow/scripts/scan_restitch.tcl``) runs after the tree,
before the repair. Each chain keeps its flops, its first and last flop and
its length, and its leaves are visited in a nearest-neighbour tour from the
first flop, each leaf's flops in turn. The order goes to
``scan_chains_tree.txt``, which the scan shift simulation reads. The hold
cells on scan inputs fell from 384 to 260 (trial 1 to 2). The rest of the
scan hold lies on paths within a leaf that the 20 ps margin still padded.

Trial 3 is the bank of release 1.1, whose release run gave the same
layout and figures. It takes the hold margin from the gap that trial 2 measured: sign-off
read 15.2 ps at FF where the flow's timer read 13.9 ps, and flat timing of
release 1.0 read each bank's hold no lower than the bank alone. The margin
of 16 ps left sign-off 13.2 ps.

3 Threshold recovery
====================

The routed bank is copied to a variant of its own (``make bank-eco``),
where ``flow/scripts/eco_threshold_recovery.tcl`` gives each cell with setup
slack a slower flavour, SLVT to LVT and then LVT to RVT, those with most
slack first, timed on the routed SPEF with its vias. A swap stands only if
the worst path through the cell keeps 12 ps, and a last round takes back
any cell on a path under that margin. Every flavour of a kit cell has the
same footprint, so no cell or wire moves. The variant's final report and
GDS are the bank's sign-off layout, and its views serve the top. The log of
trial 3 ends as follows.

.. code-block:: text

   recovery_before slow  setup_wns     12.5 setup_tns        0.0 hold_wns     34.1
   recovery: 3914 of 4229 SL cells to L
   recovery: 3894 of 6892 L cells to R
   recovery: round 1, 1008 cells back to a faster flavour
   recovery_final slow  setup_wns     12.0 setup_tns        0.0 hold_wns     34.6
   recovery: 7595 swaps, flavours after L 4045 R 7893 SL 728

4 Not checked
=============

* The trials were timed by sign-off's timing checks alone. The whole
  sign-off of the release layout is in the release record of 1.1.
* Trials 1a and 1b were read from their layouts alone.
* Output port buffers of BUFx4f drive the top's wires to the bank output
  buffers. Their effect is measured by the top's budget report and by flat
  timing, not separately here.
