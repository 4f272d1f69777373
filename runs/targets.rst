.. ============================================================================
.. targets.rst
.. Target checks, flat timing and four-state simulation
.. ============================================================================

====================================================
Target checks, flat timing and four-state simulation
====================================================

1 Checks
========

Sign-off judges each level on its own. The targets that it does not measure
are held by short scripts of the project, which ``make targets`` runs in
order, printing one PASS or FAIL line for each and a closing count. ``make
flat-timing`` and ``make four-state`` run those two alone. Every check takes
the newest database of each level, routed if there is one and placed
otherwise, names it in its output, and fails when its input does not exist
yet. A database older than the key of its make stage is left from an earlier
run and is skipped. The top's routed database is that of its ECO, the
sign-off layout.

The following table lists the checks.

============ ========================================== ========================== ===================================
Check        Figure                                     Limit                      Input
============ ========================================== ========================== ===================================
utilization  cells, taps and macros over the bank core  52% within 3 points        newest bank database
channels     gap between neighbouring banks, and from   12 um                      newest top database
             each bank's north edge to the spine
slvt         cells whose master ends in ``_SL``         32% per level and over     DEF of each level's newest
                                                        the slice                  database
ir_drop      sum of the levels' ``ir_drop_pct``         3.0%                       newest sign-off report of each
                                                                                   level that gives the figure
flat_timing  setup and hold slack, time outside each    slack >= 0, budget record    both levels' netlists, flat
             bank against its budget                                               
clock_tree   latest clock arrival, spread of arrivals   595 ps (714 on             flat timing at SS, func
                                                        ``axi_clk``), skew 100 ps
four_state   unknown control outputs after reset        none                       slice RTL with the macro and clock
                                                                                   gate models
============ ========================================== ========================== ===================================

Utilization counts as sign-off's ``utilisation_pct`` does: fill and decap
cells are left out. The band of 3 points is the one that the floorplan
check applies to the placed bank, so the placed and the routed bank are held
to the same band. The core is fixed by the outline, so the clock tree and
the hold buffers that routing adds must fit in the band too.

The spine begins at the lowest row or macro of the top that stands above a
bank and overlaps its width, and the channel to the spine is the gap from
the bank's north edge to it.

The SLVT share leaves out fill, decap and tap cells, which carry no logic
and are placed in one flavour. The slice total counts the top and four
times the bank.

The IR check fails when either level has no report with the figure, when
the level's newest database is not routed, or when the report's DEF differs
from the current one.

2 Flat timing
=============

Each level's newest database gives its netlist, without fill, decap and tap
cells, and its parasitics. A routed database brings the SPEF that the flow
extracts from its routed DEF with the kit's extraction rules and via
resistances, as sign-off extracts it, and a placed one is estimated from
placement. ASAP7 has one set of extraction rules, so one
SPEF serves both corners. The top's netlist is linked with the bank's
netlist under ``u_bank0`` to ``u_bank3``, and the bank's SPEF is read once
for each instance. The slice's constraints of each mode are read in one
session for each mode and corner (func and shift, SS and FF), because a
generated clock's latency mixes corners in a session that holds two. The
banks' SRAMs take the bank constraint set's 10% derate, which the slice's
constraints give only to the top's SRAMs. Clocks are propagated once the
top has a tree, and ideal before.

Each bank context covers the paths into the bank (through its input pins),
out of it (through its output pins) and within it. The time outside the
bank is measured for every group of the budget record in both modes at both
corners. In shift, where ``scan_clk`` runs at 10 ns and ``scan_en`` is
timed, each budget grows by the difference of the periods, since the bank
keeps its own share of the cycle. For an
input it is the latest arrival at the bank's first cell, and for an output
the cycle less the setup uncertainty less the required time at the bank's
last cell, both counted from the mean clock arrival at the bank's
registers. The short wire from the pin to that cell lies inside the bank
but is counted as outside, which errs by a few ps against the top. The
clock latency rows are
the arrival at the bank's first clock cell and the mean register arrival
beyond it.

Insertion is the latest rising-edge arrival at each register and macro
clock pin at SS with the 5% derates, and skew is the spread of those
arrivals. Each bank context holds the bank's sinks with the top's, and the
slice holds all sinks of the clock.

Flat timing passes only when both levels are routed, every context meets
setup and hold in both modes at both corners, and no group exceeds its
budget. The report is ``build/flat_timing/report.txt``, with one summary
line for each context.

3 Results
=========

The results below are those of the release run (bank_r10 and slice_r17, a
clean build of 61452b8; ``release_v1.rst``). The databases read are the
bank's ``6_final`` and the top's ``6_final`` after its ECO, both routed,
with the routed SPEF with vias. The following table gives each check's
result.

============ ======================================================== ======
Check        Figure                                                   Result
============ ======================================================== ======
utilization  54.0% on the routed bank                                 PASS
channels     10.80 um between banks and to the spine                  PASS
slvt         28.4% bank, 14.8% top, 20.8% over the slice              PASS
ir_drop      2.27% for both levels (bank 0.79%, top 1.48%)            PASS
flat_timing  setup +20.3 ps, hold +12.8 ps, every group within budget PASS
clock_tree   insertion 489 ps on clk, 483 ps on axi_clk, skew 48 ps   PASS
four_state   no control output unknown after reset                    PASS
============ ======================================================== ======

.. code-block:: text

   PASS  utilization  54.0% on llc_bank 6_final, limit 52% +/- 3 points
   PASS  channels     widest 10.80 um on llc_slice 6_final, limit 12 um
   PASS  slvt         20.8% over the slice, 28.4% bank, 14.8% top, limit 32% per level and in total
   PASS  ir_drop      2.27% for both levels, limit 3.0% (bank 1%, top 2%)
   PASS  flat_timing  0 of 5 contexts fail; report build/flat_timing/report.txt
   PASS  clock_tree   insertion 489 ps on clk and 483 ps on axi_clk, limits 595 and 714 ps; skew 48 ps, limit 100 ps
   PASS  four_state   no control output unknown after reset, RTL in rtl
   7 passed, 0 failed

The bank's utilization stands 2.0 points over the 52% target, inside the
band of 3 points. The time outside each bank for every group is in the
budget record, section 7. Earlier results of these checks are in the run
records of slice_r13 to slice_r16.
