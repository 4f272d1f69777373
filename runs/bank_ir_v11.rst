.. ============================================================================
.. bank_ir_v11.rst
.. Static IR drop of the bank in release 1.1
.. ============================================================================

==============================================
bank_ir_v11: static IR drop of the bank, 1.1
==============================================

1 Grid
======

The bank's core is fed by M1 and M2 rails on every row, M5 straps of
0.12 um at a pitch of 5.4 um (offset 0.3 um) and M6 straps above them,
with the sign-off sources on M6. The twelve SRAMs stand in four lane
columns, each with a halo of 2.16 um. Standard cell rows lie in two
channels between the columns, from x = 24.30 to 38.34 um (lanes 0 and 1)
and from 80.46 to 94.6 um (lanes 2 and 3), and in narrow strips at the
west and east edges. The grid, the floorplan and the SRAM positions are
the same in bank_r10 and bank_r11.

A strap in a halo has no rows beneath it, so it gets no via to M2. In the
channel of lanes 2 and 3 every row end lies within 2 um of a strap with
vias. In the channel of lanes 0 and 1 the nearest straps with vias are at
x = 28.38 and 33.78 um (VSS) and 28.57 and 33.97 um (VDD), so the last
4.1 um of each row at the west end and the last 4.6 um at the east end
hang on the M1 and M2 rails alone. The straps at 22.98 and 39.18 um (VSS)
and 39.37 um (VDD) fall in the halos and carry vias only north of the
SRAMs.

2 Worst drop
============

Sign-off's IR drop of bank_r11 gives the following figures, against those
of bank_r10.

====== ================ ================ ================ ================
Net    Worst, bank_r10  Worst, bank_r11  Average, r10     Average, r11
====== ================ ================ ================ ================
VDD    4.93 mV (0.70%)  5.97 mV (0.85%)  0.469 mV         0.430 mV
VSS    5.52 mV (0.79%)  6.81 mV (0.97%)  0.467 mV         0.428 mV
====== ================ ================ ================ ================

.. code-block:: text

   Net              : VSS
   Total power      : 7.89e-02 W
   Worstcase IR drop: 6.81e-03 V
   Percentage drop  : 0.97 %

The worst node of both nets in bank_r11 lies at the east end of the
channel of lanes 0 and 1, on the rows at y = 110.4 to 110.7 um beside
``u_lane1_data1``. Along the VSS rail at y = 110.7 um the drop is 2.4 mV
at the strap (x = 33.4 um), 4.9 mV at x = 35.2 um and 6.8 mV from
x = 36.5 um to the row end. In bank_r10 the worst node lay at the same
channel end, 58 um further north (x = 37.8 um, y = 168.5 um), at
5.5 mV. The drop climbs the same way in both releases, from the last
strap with vias to the row end.

3 Cause
=======

The bank's total power in the sign-off run fell from 80.1 to 78.9 mW, and
the average drop fell with it, so the rise is local. The SRAMs draw
69.0 mW in both releases, and their clock buffers the same 19.0 uW each.
The standard cells fell from 11.1 to 9.9 mW. The threshold recovery took
cells to slower flavours and left the clock tree as built.

The cause is the bank's new clock tree (run record skew_v11). Its
level-two buffer ``clkbuf_2_1__f_clk``, a BUFx16f in SLVT, was placed at
(35.91, 110.43) um, 2.1 um east of the VSS strap at 33.78 um, on the
rail section that no strap feeds from the east. At 39.2 uW it draws more than any clock buffer of
either release (the largest of bank_r10 was a BUFx24 of 27.5 uW), since
the tree of bank_r11 has five level-two drivers where bank_r10 had nine
level-three ones. The following table lists the power in the last 4.6 um
of the rows at the worst node, x = 33.8 to 38.4 um and y = 108.5 to
113 um.

==================================== =========== ===========
Cells                                bank_r10    bank_r11
                                     (uW)        (uW)
==================================== =========== ===========
``clkbuf_2_1__f_clk`` (BUFx16f, SL)  none        39.15
Two clock leaf buffers               9.12 (one)  16.07
Decoder flops (SDFHx1), 20 and 18    47.64       42.47
All cells in the window              61.22       103.01
==================================== =========== ===========

No port buffer lies in the window. One HB1xp67 delay cell does, with a
small share. At the worst node of bank_r10 the heaviest cells were
``macro_clock_buffer_6`` (19.0 uW) and ``clkbuf_3_2__f_clk`` (17.3 uW),
at the same channel end.

4 Fix
=====

The bank is not rebuilt in release 1.1, and its 0.97% stays within its
1% share. The slice's sum of 2.48% is within 3.0%. A later bank build
will give every row end of the channel of lanes 0 and 1 a VDD and VSS
strap pair with vias to M2 within about 1.5 um, as the channel of lanes 2
and 3 already has. The bank's grid script would add M5 straps for that
channel near x = 24.3 and 38.3 um, with their vias down to M2 on every
row. The effect was not simulated.

5 Not checked
=============

* Only the bank's own static analysis was read. No new grid was solved,
  and the figure of the fix is not known.
* Sign-off gives one power for each cell. Its split into switching and
  leakage, and so the share of the SLVT flavour in the 39.2 uW of
  ``clkbuf_2_1__f_clk``, was not read.
* The GDS was not read. The straps, vias and rows were read from the
  sign-off layout's DEF.
* The top's own IR drop (1.50% in the release run of 1.1) was not
  analysed.
