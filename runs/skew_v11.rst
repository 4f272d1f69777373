.. ============================================================================
.. skew_v11.rst
.. Clock skew across both levels in release 1.1
.. ============================================================================

====================================================
skew_v11: clock skew across both levels, release 1.1
====================================================

1 Arrivals
==========

The slice's ``clk`` reaches 14,992 sinks of the top and 1,424 in each of
the four banks. The ``clock_tree`` target check of the release run of 1.1
(bank_r11 and slice_r18) reads the latest rising arrival at 396.0 ps and
the spread of all arrivals at 82.7 ps, against 100 ps. The release run of
1.0 (bank_r10 and slice_r17) read 489.3 ps and 48.4 ps. The check takes
its arrivals from flat timing at SS in the functional mode, with the 5%
derates.

.. code-block:: text

   clock_tree: clk      u_bank1  insertion  396.0 ps, skew   82.7 ps
   clock_tree: clk      slice    insertion  396.0 ps, skew   82.7 ps
   clock_tree: axi_clk  slice    insertion  364.4 ps, skew   14.0 ps

Each register's clock path was traced in a timing session of the same
kind, on the netlists and routed SPEF that flat timing of each release run
had read. The following table gives the arrivals by group of sinks. The
bank clock pin is taken at the output of the top's last buffer ahead of
it.

=================================== =============== ===============
Sinks                               Release 1.0     Release 1.1
                                    (ps)            (ps)
=================================== =============== ===============
Top, west half of the tree          447.6 to 489.3  340.0 to 371.2
Top, east half of the tree          440.9 to 485.2  357.2 to 396.0
``u_bank0`` registers               449.0 to 475.3  314.2 to 342.2
``u_bank1`` registers               449.3 to 475.5  313.3 to 341.3
``u_bank2`` registers               446.7 to 472.9  324.2 to 352.2
``u_bank3`` registers               443.9 to 470.1  334.4 to 362.4
Bank clock pins                     183.1 to 188.2  169.4 to 187.9
Bank pin to bank register           260.8 to 288.6  143.0 to 163.7
Skew over the slice                 48.4            82.7
=================================== =============== ===============

The following table gives the top's registers of ``clk`` in release 1.1
by unit, behind a clock gate or not.

=============== ======= ====== ===============
Unit            Branch  Sinks  Arrival (ps)
=============== ======= ====== ===============
``u_tag_pipe``  gated   2,695  344.4 to 396.0
``u_spine``     gated   4,188  344.9 to 393.5
``u_ring_stop`` gated   6,373  340.6 to 393.2
``u_tag_pipe``  ungated 132    348.1 to 388.6
``u_spine``     ungated 412    342.9 to 388.3
``u_ring_stop`` ungated 920    340.0 to 385.4
``u_regs``      both    230    347.0 to 378.8
Others          ungated 42     344.6 to 385.6
=============== ======= ====== ===============

The latest sinks are gated registers of ``u_tag_pipe`` in the east half,
near the middle of the top's band north of the banks. The latest of all,
``u_tag_pipe.u_mfq.sequencer_skip_core_q[0]``, hangs behind
``clockgate$_1872`` (ICGx1, LVT) at (335, 261) um and the gate's own
BUFx12f. The earliest top registers are ungated flops of ``u_ring_stop``
at the west end of the die (``spine_flit_q[54]`` among them, near
x = 19 um). The earliest of all is ``u_bank1/wdata_q[135]``, in the north
of its bank at (70.9, 223.0) um, about 13 um below the bank's north
edge.

.. code-block:: text

   396.0  u_tag_pipe.u_mfq.sequencer_skip_core_q[0]
          clkbuf_0_clk BUFx16f_R 75.5 > clkbuf_1_1__f_clk BUFx16f_R 140.9 > clkbuf_2_2__f_clk BUFx5_R 203.1
          > clkbuf_leaf_8_clk BUFx24_R 255.3 > clkbuf_leaf_72_clk BUFx12_R 319.9 > clockgate$_1872 ICGx1_L 352.8
          > clkbuf_0__19694_ BUFx12f_R 391.7
   340.0  u_ring_stop.spine_flit_q[54]
          clkbuf_0_clk BUFx16f_R 75.5 > clkbuf_1_0__f_clk BUFx16f_SL 120.5 > clkbuf_2_0__f_clk BUFx16f_R 181.4
          > clkbuf_3_0__f_clk BUFx24_R 235.7 > clkbuf_4_0__f_clk BUFx10_R 295.6 > clkbuf_leaf_133_clk BUFx3_R 339.6
   313.3  u_bank1/wdata_q[135]
          clkbuf_0_clk BUFx16f_R 75.5 > clkbuf_1_0__f_clk BUFx16f_SL 120.5 > clkbuf_leaf_1_clk BUFx8_R 170.0
          > u_bank1/clkbuf_0_clk INVx6_SL > u_bank1/clkbuf_1_0_0_clk CKINVDCx16_SL 219.0
          > u_bank1/clkbuf_2_3__f_clk BUFx10_SL 268.6 > u_bank1/clkbuf_leaf_72_clk BUFx8_L 312.9

2 Cause
=======

In release 1.0 the banks' registers lay inside the top's band of arrivals.
In release 1.1 they lie below it, because the bank's own tree is some
119 ps shorter while the top still reaches the bank clock pins at about
the same time. The bank's tree builder in bank_r11 made four levels of SLVT and LVT
cells with an inverter pair at the root (INVx6, CKINVDCx16), where bank_r10
had five levels of RVT buffers. Its own log gives the difference:

.. code-block:: text

   bank_r10  [INFO CTS-0901]  Latency 268.0 - 275.4 ps, skew 7.4 ps, largest slew at a register 36.7 ps, wire 2550 um
   bank_r11  [INFO CTS-0901]  Latency 151.5 - 158.1 ps, skew 6.6 ps, largest slew at a register 33.1 ps, wire 2360 um

The tree command is the same in both releases. Its inputs differ in the
placement and in the dont-use list, which frees the delay cells from
bank_r11 on, and the builder's leaf slew target reads 33.1 ps against
37.5 ps in bank_r10. Why it chose SLVT cells was not found. The bank's
threshold recovery left the tree as built.

The top's tree lost two levels as well, and its latest arrival fell by
93 ps. The top's threshold-swap ECO still holds every bank clock pin under
195 ps, and in slice_r18 it took three clock buffers to SLVT for that,
among them ``clkbuf_1_0__f_clk``, which drives the whole west half of the
top's tree:

.. code-block:: text

   eco: u_bank0/clk at 173.7 ps, 2 clock buffers to the fastest flavour
   eco: u_bank1/clk at 172.8 ps, 0 clock buffers to the fastest flavour
   eco: u_bank2/clk at 184.0 ps, 1 clock buffers to the fastest flavour
   eco: u_bank3/clk at 193.5 ps, 0 clock buffers to the fastest flavour

That swap moves ``u_bank0``, ``u_bank1`` and the west half of the top about
20 ps earlier than the east half. The rule dates from release 1.0, whose
bank tree took some 270 ps. With a bank tree of 150 ps it pulls the banks
further below the top.

The clock gates set the late end, as in release 1.0, where the latest sink
was also a gated ``u_tag_pipe`` register (``s3_position_q[16]`` behind
``clockgate$_1796``). On the latest path the gate and the buffer behind it
add 76.1 ps after the leaf buffer that drives the gate, 32.9 ps in the gate
and 38.9 ps in the buffer. No leaf net adds more than 7.8 ps between its
driver and a register. The tree builder now also uses the freed delay cells
as leaf buffers (36 HB1xp67 and one HB2xp67 at the top), and their 47
registers arrive at 346.6 to 385.6 ps, inside the band. The scan restitch
reorders only the chains and moves no clock cell.

The session was repeated with the three swapped clock buffers given back
their RVT masters in memory, without touching a database. The skew then
reads 61.6 ps, so the swaps account for 21.1 ps of the 82.7 ps.

.. code-block:: text

   whatif as_built   all        313.3   396.0   82.7
   whatif rvt_tree   all        334.2   395.9   61.6
   whatif rvt_tree   u_bank0    358.1   386.1   28.0

Undoing them is no fix, because the clock pin of ``u_bank0`` would then
reach about 213 ps, over its 0.20 ns budget.

3 Fix
=====

The frozen clock tree is not rebuilt in release 1.1, and 82.7 ps stays
within the 100 ps limit. A later bank build can close the spread by
building the bank's tree to a latency near that of release 1.0, for
example with RVT clock cells alone, inside the 0.25 ns that the bank
constraint set allows. The banks' registers then fall back within the
top's band with no change at the top. The ECO's rule of 195 ps should be
reviewed at the same time, because a swap on a shared branch moves top
registers as well as the bank pin.

A functional ECO that adds a few registers and clock gates near the ring
stop's output leaves the tree above them as it is. It can add to the spread
only through its own leaves, which are to be measured on the ECO's layout.
The ECO's figure is given in its run record.

4 Not checked
=============

* Only the functional mode at SS was traced. The shift mode and FF were
  not.
* The traces use flat timing's netlists and routed SPEF. Sign-off's own
  SPEF of the top was not read.
* The what-if session changed three masters in memory without resizing
  the wires or checking the pin budget. The figure of 213 ps is estimated
  from the 44 ps that ``u_bank0``'s registers moved.
* The reason the bank's tree builder chose SLVT and LVT cells was not
  found. Its stage was not rerun.
