.. ============================================================================
.. buffers_v1_v11.rst
.. Repair and hold buffers by cause, 1.0 against 1.1
.. ============================================================================

=====================================================================
buffers_v1_v11: repair and hold buffers by cause, release 1.0 and 1.1
=====================================================================

1 Runs
======

The scripts of ``scripts/reports`` were run on the sign-off layouts of
release 1.0 (bank_r10 and slice_r17, commit 61452b8, tag ``v1.0``) and
release 1.1 (bank_r11 and slice_r18, commit 4138e5b), the bank of 1.1 after
its threshold recovery. Without taps, fill, decap and macros, the bank holds
12,670 cells (1,734.2 um2) in 1.1 against 14,431 (1,901.3 um2) in 1.0, and
the top 55,622 cells (9,912.3 um2) against 73,875 (12,260.4 um2). The
release 1.1 top carries the scan enable tree of commit 4138e5b and so
differs from trial 10 of slice_r18 (9,889 um2 and 2,171 hold buffers).

Each timing session is one OpenROAD session of at most four threads. It
reads the layout's SPEF extracted with via resistance, the functional
constraints, equal at both commits, and at the top the bank's views of the
same build. The release 1.0 figures were made again with the commands
below and did not change.

.. code-block:: text

   export FLOW_HOME=/opt/orfs/flow
   python3 scripts/reports/repair_buffers.py BUILD --work WORK --threads 4 --detail WORK/repair_buffers.txt
   THREADS=4 scripts/reports/hold_buffers.sh BUILD WORK
   python3 scripts/reports/slew_gap.py BUILD --work WORK --threads 4 --worst 10

2 Repair buffers of the top
===========================

A repair buffer's cause comes from its instance name, and its class from
the ends of its worst setup path at SS and of its buffer tree. The
following table gives both tops by class and the totals by cause.

============================== ======== ======== ======== ========
Class                          1.0      1.0      1.1      1.1
                               cells    um2      cells    um2
============================== ======== ======== ======== ========
ring                           131      10.0     10       0.6
express                        0        0.0      0        0.0
bank read data                 2,439    308.4    877      63.9
bank command and write data    2,880    400.6    1,435    96.6
high-fanout control            2,987    386.9    1,650    145.5
SRAM                           873      114.0    207      19.0
scan                           1,967    190.9    180      12.0
spine internal                 372      36.8     72       4.4
ring stop internal             3,425    435.5    1,484    118.6
tag pipeline internal          1,824    172.3    415      25.7
AXI4-Lite registers internal   144      12.7     21       1.0
between units                  1,237    178.5    623      50.4
other                          13       1.2      0        0.0
total                          18,292   2,247.8  6,974    537.6
of them setup                  17,859   2,206.9  6,820    523.4
of them slew                   416      39.3     154      14.1
of them wire length            17       1.6      0        0.0
============================== ======== ======== ======== ========

.. code-block:: text

   repair_buffers: 6974 repair buffers, worst setup path at SS on 6_final_rc.spef, 2 on no timed path, fanout limit 32 loads

The repair area fell by 1,710.2 um2 (76%), and setup repair still holds 97%
of it. Most of release 1.0's buffers were left by timed placement's first
repair, since the router's crosstalk cures sharpen the edges of nets into
and over the banks and SRAMs, which no limit asks for. With the cures on,
that repair left some 18,700 buffers (1,740 um2) in trial 9 of slice_r18.
In release 1.1 the cures are off at the top from the floorplan on, and the
top's repair price of ten holds from there on. The two buffers on no timed
path are inverters of the scan enable's tree.

3 Hold buffers
==============

Each hold buffer is classed by the end of its worst hold path at FF. Skew
is the capture clock's arrival less the launch clock's, taken at each end
reached through a hold buffer. The following table gives both levels of
both releases.

===== =================== ======= ===== ===== ===== ======= ===== ===== =====
Level Class               1.0     1.0   1.0   1.0   1.1     1.1   1.1   1.1
                          buffers um2   mean  max   buffers um2   mean  max
                                        (ps)  (ps)                (ps)  (ps)
===== =================== ======= ===== ===== ===== ======= ===== ===== =====
bank  port                1,529   129.4 22.9  38.7  778     56.4  19.7  31.3
bank  macro pin           70      5.3   26.8  40.8  68      4.0   25.4  37.2
bank  scan input          701     53.6  23.1  33.5  152     8.9   19.1  26.9
bank  functional register 5       0.4   27.8  37.8  1       0.1   19.9  33.5
bank  total               2,305   188.7             999     69.4
top   port                1,666   144.3 20.7  41.0  659     52.5  14.8  46.4
top   macro pin           158     12.6  48.7  58.2  42      2.5   32.7  47.4
top   scan input          5,907   457.6 37.0  57.2  1,095   65.1  31.3  47.7
top   functional register 312     26.7  42.2  59.6  168     10.4  39.6  52.2
top   other               0       0.0   14.8  38.4  0       0.0   22.7  32.6
top   total               8,043   641.2             1,964   130.6
===== =================== ======= ===== ===== ===== ======= ===== ===== =====

.. code-block:: text

   hold_buffers: llc_bank 6_final.def, 999 hold buffers, 799 hold paths at FF, 0 without a launch clock
   hold_buffers: llc_slice 6_final.def, 1964 hold buffers, 2132 hold paths at FF, 0 without a launch clock

The top's scan inputs lost the most, 4,812 buffers and 392.5 um2, since
the chains of both levels are ordered by clock leaf after the tree. The
bank's port paths halved with its hold margin of 16 ps (was 25 ps) and the
delay cells HB1xp67 to HB4xp67 free for hold repair. The top's port class
includes 80 express inputs captured at a bank pin, whose capture is read at
the bank's clock pin and gives some -64 ps of skew. Without them the top's
mean port skew is 32.3 ps in 1.1 against 23.3 ps in 1.0.

4 Slew gap of the top
=====================

The ratio is a net's routed slew over its slew on the detailed placement
at its worst load at SS, and a margin of 15% absorbs a ratio of up to
1.176. The following table gives the nets of the release 1.1 top that kept
their pins, cells and span since placement, by routed slew as a share of
the limit, with the share that a margin of 10, 15 and 20% keeps.

================ ====== ====== ====== ====== ====== ====== ======
Routed slew      Nets   Median 95th   Max    Within Within Within
                                             10%    15%    20%
================ ====== ====== ====== ====== ====== ====== ======
up to 12.5%      14,474 0.993  1.064  2.400  98.5%  99.6%  99.8%
12.5% to 25%     3,004  1.000  1.180  1.718  89.9%  94.7%  97.3%
25% to 50%       1,763  1.043  1.307  1.685  70.8%  81.8%  90.5%
over 50%         175    1.323  1.612  1.774  3.4%   12.0%  26.3%
================ ====== ====== ====== ====== ====== ====== ======

.. code-block:: text

   slew_gap: routed nets with a load over its limit: 0, over 85% of it: 5
   slew_gap: all matched nets                              50630 nets  median  1.012  95th  1.404  99th  2.391  max 23.157  within 15%:  84.0%

Another 1,113 nets over half their limit changed after placement, and
their ratios of up to 23.2 measure the later repairs, not the extraction.
On release 1.0 the four bands kept 99.4, 92.2, 74.0 and 26.3% within 15%.

A margin of 15% keeps 94.7 to 99.6% of the nets up to a quarter of the
limit, where 10% would keep 89.9% of the second band. The 175 nets in the
upper half read 1.61 times their placement slew at the 95th percentile and
would need a margin of 38%, but no routed net ends over its limit, since
the later repairs and the ECO's slew buffers take them. ``SLEW_MARGIN``
therefore stays at 15.

5 Not measured
==============

The following items were not measured or not checked.

* Hold in the shift mode and at SS, and setup at FF.
* Skew after the pessimism that reconvergence removes, and skew inside the
  bank, which its timing view hides.
* Which of several paths through one buffer caused it.
* The slew gap of the bank, and of the top with the bank's budget view.
* Crosstalk, and the sign-off of the release 1.1 top.
