.. ============================================================================
.. slice_r12.rst
.. Scan, clock tree and first routing of the top
.. ============================================================================

=====================================================
slice_r12: scan, clock tree and first routing of top
=====================================================

1 Scan
======

After the floorplan the top's 15,061 flops are swapped for their scan twins.
The four flops of the two reset synchronisers have an asynchronous reset,
which no scan flop of the kit has, so they stay off the chains and no chain
can end on a synchroniser's first stage. After the first global placement
the flops are ordered in a serpentine over vertical stripes of 10 um and cut
into eight runs from west to east. Top chain k passes chains 2(k mod 2) and
2(k mod 2) + 1 of bank k/2, so every chain holds two of the sixteen bank
chains, entered and left through a ``DLLx1_ASAP7_75t_L`` lockup latch on
the top's tree. The following table gives the plan.

===== ======================= ========= =========== ============
Chain Bank chains             Top flops Bank flops  Length
===== ======================= ========= =========== ============
0, 1  ``u_bank0`` 0 1, 2 3    1,883     706         2,589
2, 3  ``u_bank1`` 0 1, 2 3    1,883     706         2,589
4, 5  ``u_bank2`` 0 1, 2 3    1,883     706         2,589, 2,588
6, 7  ``u_bank3`` 0 1, 2 3    1,882     706         2,588
===== ======================= ========= =========== ============

The first stitch ended each chain wherever its run ended, so a scan output
buffer drove a wire of up to 550 um to the scan pins at the north-east
corner. In the functional mode that path has the ring budget of 515 ps and
missed it by 79.6 ps. Each chain now starts and ends on the free flop nearest
its own scan input and output, so the long wires lie between two flops,
where a whole period covers them. The placed slack rose to -40.8 ps, on ring
output registers that the clock tree repair closes. The test enables of all
1,941 clock gates are on ``scan_en``, and 1,964 tie cells that the test
enables and the bank scan inputs no longer load were removed.

The floorplan check first found 11,054 of 15,061 scan flops on no chain,
since its trace stopped at the lockup latches. It now follows latches and
bank chains, and 64 buffers deep, as the repair strings up to 20 buffers on
a link, and passes:

.. code-block:: text

   FAIL: 7289 of 15061 scan flops are on no chain
   pass: 15061 scan flops on chains

``make slice-scan-sim`` shifts a random stream through all eight chains of
the top's netlist with the routed bank's netlist, and failed once on a copy
with the SI of one flop of chain 3 tied low:

.. code-block:: text

   21227 passed, 0 failed
   scan shift: PASS

   scan shift: chain 3 cycle 2593 gave 1, expected 0
   19923 passed, 1304 failed

2 Clock tree
============

The tree builder was given the SRAM and bank clock pins on the clock net. It
hangs the SRAMs at the registers' level and each bank earlier by the
insertion that its timing view gives, and it balances the 1,941 gated
branches against the free ones. With a skew limit of 30 ps and wires
estimated from placement, the arrivals were as follows (mean of early and
late arrival at the slow corner):

================= ====== ============ ============ ============
Sinks             Count  First (ps)   Mean (ps)    Last (ps)
================= ====== ============ ============ ============
Registers         14,963 316.1        322.6        331.4
AXI4-Lite regs    102    319.0        322.6        324.8
SRAM clock pins   14     315.9        319.5        322.9
Lockup latches    16     304.2        309.1        315.7
Bank clock pins   4      200.9        203.5        207.5
================= ====== ============ ============ ============

The bank view's clock tree path is about 120 to 150 ps at the slow corner,
so the tree sets the bank clock pins about that much ahead of the top's
registers. Timing is repaired once the constraints have measured the tree.
A hold margin of 25 ps, the bank's, padded 13,738 ends with 16,346 buffers,
12,801 of them on scan inputs, whose links are short. Only 708 ends miss
hold at 0 ps, so the top's margin is 15 ps, which took 7,223 buffers.

3 Routing
=========

The first global route with the platform's adjustment of a quarter overflowed
on 2,512 edges (1,295 on M4, 644 on M6, 572 on M2) and on 10,140 after its
repair, all with free tracks. The events lay between y = 230 and 290 um and
x = 150 and 400 um, 4,730 of 5,963 at x = 200 to 250 um. That is the part of
the spine under the west half of the tag row, where the tag SRAMs block M1 to
M4 above and every east-west wire of the ring and of the buses to banks 0 and
1 must pass. The cells there were 67% of the area against 45 to 58% along
the rest of the spine row, and repair buffers on those wires made up 878
of the 1,734 um2 of cells. Holding back a tenth of each layer, as the bank
does, leaves 2 edges over by one track each, both with free tracks, and the
placement that this setting gives differs from the one before.

Detailed routing left 42 spacing faults on the M8 and M9 straps, whose 0.4 um
gaps break the 1.0 um that the technology LEF asks between wires of 1 um and
wider. With a 1.0 um gap the router ends with none.

The flow's repair after global routing started from -1,029 ps and ended at
-160.6 ps. It rebuilt the long ring and bus wires as buffer chains that double
back across the spine: the wire from ``u_ring_stop.in_flit_q[256]`` runs from
x = 17 to 257 um, back to 16 um and out to 370 um, 840 um of wire for a
path of 355 um. After the clock tree the same chain ran straight from west to
east. slice_r13 changes that repair.

4 Timing sign-off
=================

The layout was judged on slack, electrical, clocks, sdc, constrained,
exceptions, crossings and structure. Setup at SS misses, on the ring output
registers, hold is met, and structure failed on four unread inputs that the
configuration now lists. The run was stopped before clocks, sdc, constrained
and exceptions ended, since slice_r13 had replaced the layout.

.. code-block:: text

   PASS  crossings    3 of 3 items passed, 168 s
   PASS  electrical   13 of 13 items passed, 454 s
   FAIL  slack        38 of 39 items passed, 455 s
         fail setup/func/SS: -0.10623 ns (at least 0), u_ring_stop.spine_local_q$_DFF_P_/QN to u_ring_stop.out_flit_q[191]$_DFF_P_/D; 286 of 35294 endpoints miss, by 9.345 ns in all
   FAIL  structure    6 of 7 items passed, 68 s

The following table gives the stages.

==================== ============ ============ ============ ============
Figure               Placed       Clock tree   Global route Sign-off
==================== ============ ============ ============ ============
Setup WNS, SS (ps)   -40.8        -150.4       -160.6       -106.2
Setup TNS, SS (ps)   -105         -3,752       -27,594      -9,345
Hold WNS, FF (ps)    +5.1         +2.7         n/a          +3.3
Router violations    n/a          n/a          n/a          0
==================== ============ ============ ============ ============

The placed figures are those of the first clean placement. The floorplan of
the routed run differs by the grid and the layer adjustment, and its placed
slack was not taken apart from the clock tree's.
