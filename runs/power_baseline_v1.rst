.. ============================================================================
.. power_baseline_v1.rst
.. Slice power at TT under the top's workload, release 1.0
.. ============================================================================

====================================================================
power_baseline_v1: slice power at TT under the top's workload, v1.0
====================================================================

1 Run
=====

The project's power check ``scripts/power/slice_power.sh`` measured the
layouts of release 1.0 (tag ``v1.0``): bank run bank_r10 and top run
slice_r17, both of commit 61452b8. It read the top's sign-off layout (the
netlist of its ECO database) and the routed bank, each with the SPEF that
the flow extracts from its routed DEF with via resistance. That SPEF is the
one that sign-off extracts at TT, byte for byte apart from the header. The
build folder of the release run was read through a folder of links named by
``TARGETS_BUILD``, with the simulator and router commands that ``make
targets`` passes, ``PNR_THREADS=4``, and the run held to four cores.

The check takes two steps:

1. The simulator runs the slice testbench with ``+test=workload
   +period_ns=0.937`` on the top's netlist, with the bank's netlist under
   ``u_bank0`` to ``u_bank3``, the kit's cell models in one flavour and the
   SRAM models. A module bound into the testbench, which itself is not
   changed, dumps every pin of every cell of the top and of the four banks
   as VCD, from the clock edge at which the measured stream of 480 read
   hits starts to the end of the run.
2. One timer session of the router, with OpenROAD's commands alone, reads
   the kit's TT libraries of all three flavours (0.7 V, 25 C) and the SRAMs'
   typical views, links both netlists hierarchically, reads the top's SPEF
   and the bank's SPEF once for each bank instance, the slice's functional
   constraints with propagated clocks, and the dump under ``llc_tb/dut``.
   It sums each cell's internal, switching and leakage power by level and
   class. Every SRAM counts at its locked figure (3.5 mW a 256x128, 1.2 mW a
   256x32, 1.5 mW a 128x64 and 1.2 mW the 64x64 two-port macro), whatever
   the timer gives it.

The workload run on the netlists passed, with the following figures:

.. code-block:: text

   slice_activity: dump from 735.076 ns
   FIGURE read_hit_gbps 34.15
   FIGURE read_hit_latency_max 12
   FIGURE express_latency_min 4
   FIGURE express_latency_max 4
   FIGURE cycles 1770
   RUN workload: 1817 cycles, 544 data answers (480 hits), 0 retries, 0 pass-through, 3602 express words

The dump runs from 735.1 ns to 1,702.1 ns, 1,032 cycles of the 1,817. The
last 47 of them are the register reads that end the run.

2 Power by class and level
==========================

The slice draws 203.9 mW at TT under the top's workload. The following
table gives the power in mW by class and level.

======================= ======= ======= ======= ======= ======= ========== =======
Class                   top     u_bank0 u_bank1 u_bank2 u_bank3 four banks slice
======================= ======= ======= ======= ======= ======= ========== =======
SRAM macros (locked)    19.20   32.80   32.80   32.80   32.80   131.20     150.40
Clock network           8.01    1.24    1.24    1.24    1.24    4.97       12.98
Registers               7.19    2.31    2.31    2.29    2.30    9.22       16.41
Combinational logic     2.75    0.58    0.57    0.54    0.56    2.24       5.00
Repair buffers          10.09   0.27    0.27    0.25    0.26    1.04       11.13
Hold buffers            0.85    0.46    0.46    0.46    0.46    1.83       2.68
Port buffers            0.95    1.11    1.07    1.06    1.10    4.35       5.30
Scan enable tree        0.00    0.00    0.00    0.00    0.00    0.00       0.00
Standard cells          29.84   5.96    5.92    5.84    5.93    23.65      53.50
Total                   49.04   38.76   38.72   38.64   38.73   154.85     203.90
======================= ======= ======= ======= ======= ======= ========== =======

The SRAMs take 74% of the slice at their locked figures. Of the 53.5 mW in
standard cells, the top takes 29.8 mW, and there the repair buffers draw
more than the clock network, mostly as switching power. The four banks read
one netlist and differ by less than 0.2 mW.

A cell's class is taken from its instance name first, then from its kind,
as the following table lists with the cell counts.

==================== ================================================== ======== ========
Class                Cells                                              Top      A bank
==================== ================================================== ======== ========
SRAM macros          the four SRAM masters                              13       12
Clock network        ``clkbuf*``, ``clkload*``, ``cts*``,               4,376    106
                     ``macro_clock*`` and every clock gate
Registers            other sequential cells (flops, latches)            15,081   1,412
Combinational logic  every other cell                                   24,906   7,608
Repair buffers       ``rebuffer*``, ``split*``, ``wire*``,              18,292   1,884
                     ``load_slew*``, ``max_cap*``, ``max_length*``
Hold buffers         ``hold*``                                          8,043    2,305
Port buffers         ``input*``, ``output*``, the bank's                1,922    1,116
                     ``port_buffer*`` and the top's
                     ``bank_output_buffer*``
Scan enable tree     ``scan_enable_buffer*``, ``scan_enable_repeater*`` 1,255    0
==================== ================================================== ======== ========

The standard cells add up to 73,875 at the top and 14,431 in a bank, the
placed counts of slice_r17 and bank_r10. The scan enable tree is held at 0
in the functional mode and draws leakage alone.

3 Components and threshold flavours
===================================

The following table gives the standard cells' power in mW by component.

=========== ======= ======= ======= ======= ======= ========== =======
Component   top     u_bank0 u_bank1 u_bank2 u_bank3 four banks slice
=========== ======= ======= ======= ======= ======= ========== =======
Internal    16.136  3.607   3.605   3.573   3.594   14.378     30.514
Switching   13.384  2.283   2.246   2.192   2.266   8.986      22.370
Leakage     0.323   0.072   0.072   0.072   0.072   0.288      0.611
=========== ======= ======= ======= ======= ======= ========== =======

The following table gives the slice's power in mW by class and component.

==================== ======= ========= ========= ======= =======
Class                Cells   Internal  Switching Leakage Total
==================== ======= ========= ========= ======= =======
Clock network        4,800   5.161     7.813     0.006   12.98
Registers            20,729  15.419    0.969     0.021   16.41
Combinational logic  55,338  1.919     2.797     0.281   5.00
Repair buffers       25,828  3.868     6.976     0.285   11.13
Hold buffers         17,263  2.011     0.667     0.002   2.68
Port buffers         6,386   2.137     3.148     0.012   5.30
Scan enable tree     1,255   0.000     0.000     0.004   0.00
==================== ======= ========= ========= ======= =======

Leakage at 25 C is 0.3% of the slice. The following table gives it in mW by
threshold flavour, from the cell names (``_L``, ``_R``, ``_SL``).

======= ======= ======= ======= ======= ======= ========== =======
Flavour top     u_bank0 u_bank1 u_bank2 u_bank3 four banks slice
======= ======= ======= ======= ======= ======= ========== =======
LVT     0.027   0.007   0.007   0.007   0.007   0.028      0.055
RVT     0.009   0.001   0.001   0.001   0.001   0.004      0.013
SLVT    0.286   0.064   0.064   0.064   0.064   0.257      0.543
======= ======= ======= ======= ======= ======= ========== =======

SLVT cells give 89% of the leakage while they are 20.8% of the slice's
cells (targets, release run).

4 Activity
==========

The timer gives every pin of the core clock's network the activity of its
clock, two transitions a period at a duty of 0.5, ahead of the dump's. The
clock runs free at 0.937 ns in the workload run, so the dump reads the same
there. The registers behind the clock gates take the dump's activity. The
following table counts the connected pins of every cell by the source of
their activity.

================ ========= ========
Source           Pins      Share
================ ========= ========
the dump         462,809   97.638%
their clock      11,099    2.342%
neither          98        0.021%
total            474,006
================ ========= ========

The 98 pins without their own activity belong to the tree of ``axi_clk``
behind the divider's clock gate: 12 buffers and the clock pins of 74
registers and clock gates. The timer propagates their activity through the
gate (1.60 GHz of transitions at a duty of 0.25, where ``axi_clk`` makes
1.07 GHz), and these 86 cells draw 0.11 mW in all. The check fails when more
than 1% of the pins are without activity.

The same timer script run in OpenSTA alone, on the same dump, gave 203.8 mW,
with every class within 0.06 mW, in 4 min 37 s. Where the dump gives several
names of a net one identifier, that reader leaves some of the pins without
activity (11,746 input pins), so only its total is compared.

5 Sign-off's figures
====================

Sign-off counts the slice as the top's own cells and SRAMs plus four times
the bank's own figure, which comes from the first random run of the bank's
testbench. The following table sets the figures of this run against
sign-off's on the same layouts (release run), in mW.

============================= ============= ==================
Figure                        This run      Sign-off, release
============================= ============= ==================
Slice                         203.9         409.0
A bank                        38.6 to 38.8  80.1
Bank SRAMs                    32.8          69.0
Bank standard cells           5.8 to 6.0    11.1
Top SRAMs                     19.2          61.2
Top standard cells            29.8          27.3
============================= ============= ==================

Sign-off adds to each SRAM's locked figure the power that its Liberty view
gives at sign-off's activity, 36.2 mW over a bank's 12 SRAMs and 42.0 mW
over the top's 13. Over the slice that is 186.8 mW of the difference of
205.1 mW. The bank's testbench drives new values on idle inputs every cycle,
so its standard cells draw 11.1 mW against 5.8 to 6.0 mW under the top's
workload, 20.9 mW more over the four banks. The top's own cells read 2.6 mW
less in sign-off (27.3 against 29.8 mW). The first clean build of the same
layouts (commit cd89a1d) gave 386.8 mW for the slice and 74.6 mW a bank,
when the bank had no testbench of its own and sign-off took the bank's
activity from the top's workload.

6 Limit and verdict
===================

The limit in ``scripts/power/limit.txt`` is this baseline times 0.97,
197.8 mW, which release 1.0 itself does not meet. The check's last lines on
these layouts read:

.. code-block:: text

   Run time: simulation 44 s, timer session 79 s
   power: slice 203.9 mW at TT (top's workload), limit 197.8 mW, 0.02% of pins without activity: FAIL

With a build folder that lacks the bank's netlist, the check fails at once:

.. code-block:: text

   power: no .../llc_bank/results/asap7/llc_bank/base/6_final.v: FAIL

A dump of another design fails in the timer session, which finds no scope
``llc_tb/dut`` in it and writes no report. The check also fails when the
workload run does not end ``BENCH PASS`` or dumps nothing, when a level's
SRAM count differs from 13 at the top or 12 in a bank, when a cell has no
threshold flavour, and when a netlist is older than its make stage key or
its SPEF older than its netlist.

7 Run time
==========

The following table gives the run time of the check on four cores, over
five runs on the release layouts.

======================= ========================
Step                    Time
======================= ========================
simulation              44 to 55 s
timer session           71 to 85 s
whole check             1 min 57 s to 2 min 20 s
======================= ========================

The dump is 686 MB and stays in ``build/targets/power`` with the
per-instance table (``instances.tsv``), the report and the list of pins
without their own activity.

8 What the figure leaves out
============================

The figure is an estimate, because the SRAMs have no power model of their
own. It leaves out the following:

* The SRAMs' dependence on activity. Each counts at its locked figure, and
  the switching power of the nets that an SRAM drives is taken to lie within
  that figure.
* Glitches. The simulation runs the cell models without delays, so every
  net makes only its functional transitions.
* The reset, the initialisation and the 64 warm-up misses before the
  measured stream. One timer session on a dump of the whole run, reset and
  warm-up included, gave 50.2 mW for the standard cells against 53.5 mW
  here.
* Fill, decap and tap cells, which the final netlists do not hold and which
  draw no power in the kit's libraries.
* Any supply drop. Every cell is timed at 0.7 V.
* The scan shift mode. The scan enable is held at 0.
