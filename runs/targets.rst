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
slvt         cells whose master ends in ``_SL``         32% over the slice, 20.0%  DEF of each level's newest
                                                        bank, 14.8% top            database
buffers      hold buffers and cell area of each level   1,100 and 1,750 um2 bank,  DEF of each level's newest
                                                        4,000 and 11,000 um2 top   database, routed
ir_drop      sum of the levels' ``ir_drop_pct``         3.0%                       newest sign-off report of each
                                                                                   level that gives the figure
power        slice power at TT, top's workload, every   197.8 mW (3% below         sign-off layouts of both levels,
             cell of both levels annotated              release 1.0)               routed SPEF, the testbench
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

The kit's sequential libraries are read as the hand-off sessions read them,
through the same library file, with the clock gates' condition on the
falling arc dropped as sign-off drops it.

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

The results below are those of the build of commit 582a4ee for release
1.3 (bank_r13, and eco_r3 on the 1.1 top slice_r19), run after the whole
sign-off of eco_r3. The release run of 1.3 on commit f15834d printed the
same nine lines (run record release_v13). The databases read are the bank's ``6_final`` after its
threshold recovery and the top's ``6_final`` after the ring age ECO, both
routed, with the routed SPEF with vias. The four-state run reads the
patched RTL. The following table gives each check's result.

============ ================================================================== ======
Check        Figure                                                             Result
============ ================================================================== ======
utilization  53.4% on the routed bank                                           PASS
channels     10.80 um between banks, 2.41 um to the spine                       PASS
slvt         5.7% bank, 2.16% top (limit 4.0%), 3.9% over the slice             PASS
buffers      999 hold buffers and 1,734.2 um2 bank, 2,089 and 9,960.5 um2 top   PASS
ir_drop      2.48% for both levels (bank 0.97%, top 1.50%)                      PASS
power        195.3 mW at TT under the top's workload                            PASS
flat_timing  setup +9.2 ps, hold +11.2 ps, every group within budget            PASS
clock_tree   insertion 400 ps on clk, 364 ps on axi_clk, skew 87 ps             PASS
four_state   no control output unknown after reset                              PASS
============ ================================================================== ======

.. code-block:: text

   PASS  utilization  53.4% on llc_bank 6_final, limit 52% +/- 3 points
   PASS  channels     widest 10.80 um on llc_slice 6_final, limit 12 um
   PASS  slvt         3.9% over the slice (limit 32%), bank 5.746% (limit 20.0%), top 2.160% (limit 4.0%)
   PASS  buffers      bank hold 999 (limit 1100), 1734.2 um2 (limit 1750); top hold 2089 (limit 4000), 9960.5 um2 (limit 11000)
   PASS  ir_drop      2.48% for both levels, limit 3.0% (bank 1%, top 2%)
   PASS  power        slice 195.3 mW at TT (top's workload), limit 197.8 mW, 0.02% of pins without activity
   PASS  flat_timing  0 of 5 contexts fail; report build/flat_timing/report.txt
   PASS  clock_tree   insertion 400 ps on clk and 364 ps on axi_clk, limits 595 and 714 ps; skew 87 ps, limit 100 ps
   PASS  four_state   no control output unknown after reset, RTL in build/ring_age/src/rtl
   9 passed, 0 failed

The bank's utilization stands 1.4 points over the 52% target, inside the
band of 3 points. The time outside each bank for every group is in the
budget record, section 9. The following table sets the figures of the
checks that release 1.0 already ran against those of its release run
(bank_r10 and slice_r17, commit 61452b8, run record release_v1) and of
release 1.1 (bank_r11 and slice_r18, commit 4138e5b, run record
release_v11) and 1.2 (release run of commit 913c2e9, run record
release_v12).

============ ==================== ================ ================ ================ ================
Check        Figure               Release 1.0      Release 1.1      Release 1.2      Release 1.3
============ ==================== ================ ================ ================ ================
utilization  bank                 54.0%            53.4%            53.4%            53.4%
channels     widest               10.80 um         10.80 um         10.80 um         10.80 um
slvt         bank                 28.4%            5.7%             5.7%             5.7%
slvt         top                  14.8%            0.95%            8.1%             2.16%
slvt         slice                20.8%            3.2%             7.0%             3.9%
ir_drop      both levels          2.27%            2.48%            2.48%            2.48%
flat_timing  setup, hold          +20.3, +12.8 ps  +9.9, +5.5 ps    +8.5, +8.0 ps    +9.2, +11.2 ps
clock_tree   insertion on clk     489 ps           396 ps           399 ps           400 ps
clock_tree   insertion on axi_clk 483 ps           364 ps           364 ps           364 ps
clock_tree   skew                 48 ps            83 ps            85 ps            87 ps
============ ==================== ================ ================ ================ ================

The threshold recovery of both levels spends setup slack down to its
margins of 12 ps in the bank and 10 ps at the top, so flat timing keeps
less of it than at 1.0. The skew of 83 ps lies between
the earliest bank register (313.3 ps after the root, in ``u_bank1``) and
the latest register of the top (396.0 ps). At 1.2 the latest top
registers are the 47 of the ring stop's age rule, on the three leaf buffers
that the ECO added (398.7 ps), which makes 85 ps; the ECO's timing stage
also takes 3,736 cells on paths under its setup margin to the fastest
flavour, which raises the top's SLVT share to 8.1% (run record of the ring
age ECO). At 1.3 the ECO's timing stage changes 735 cells by one flavour
step and the top's share is 2.16%; the latest top register is clocked at
400.5 ps, which makes 87 ps (run record ring_age_eco_v13). Earlier results of these checks
are in the run records of slice_r13 to slice_r16 and release_v1.

4 Checks for release 1.1
========================

Release 1.1 takes area and power out of the same design by its layout
alone. Two checks hold its limits on each level: ``slvt`` gains a limit for
each level, and ``buffers`` is new. ``make targets`` runs ``buffers`` after
``slvt``, and the power check ``power`` (the project's power script of the
slice) after ``ir_drop``.

``slvt`` keeps the requirements' 32% over the slice and adds a limit on the
SLVT share of each level's standard cells without taps, fill and decap: at
most 20.0% in the bank and 14.8% at the top, and 4.0% for the top after the
ring age ECO of release 1.3. It prints each level's LVT,
RVT and SLVT counts and compares each share exactly, in whole cells.

``buffers`` counts each level's standard cells by the instance names that
the layout flow gives them, with their cell area from the sizes of the
kit's standard cell LEFs. Taps, fill and decap are left out, and so are the
macros. The following table lists the classes, the first match counting.

========= ======================================================= ==========================================
Class     Instance names                                          Cells
========= ======================================================= ==========================================
hold      ``hold*``                                               hold buffers
repair    ``rebuffer*``, ``split*``, ``wire*``, ``load_slew*``,   repair buffers
          ``max_cap*``, ``max_length*``
clock     ``clkbuf*``, ``clkload*``, ``cts*``, ``macro_clock*``   clock tree
port      ``input*``, ``output*``, ``port_buffer*``               port buffers, the bank's own among them
rest      any other                                               synthesized logic and registers, scan
                                                                  enable tree, bank output buffers, gates
                                                                  that repair remapped
========= ======================================================= ==========================================

It passes only with at most 1,100 hold buffers and 1,750 um2 of cell area
in the bank, and at most 4,000 hold buffers and 11,000 um2 at the top, the
cell area counting every standard cell without taps, fill and decap. It
fails when a level is not routed, since its hold and repair buffers are not
final before routing, when a master is in none of the kit's LEFs, when a component
line is not read, and when the count read differs from the DEF's
``COMPONENTS`` count. ``slvt`` now fails as well on a component line that
it cannot read and on a count that differs.

Both checks were run on the layouts of the release run of 1.0 (bank run
bank_r10 and top run slice_r17, commit 61452b8), with ``TARGETS_BUILD``
set to that run's build folder and ``TARGETS_ONLY='slvt buffers'``. Both
fail the limits of 1.1, as expected. At 1.0 ``slvt`` held each level to
32% and passed (run record release_v1). Both pass on the release run of
1.1 (bank_r11 and slice_r18) with the lines of section 3. The following
table lists the figures of ``buffers`` on both releases.

========= ====== ======= ====== ======= ====== ======== ====== =======
Class     Bank   Bank    Bank   Bank    Top    Top      Top    Top
          1.0    1.0     1.1    1.1     1.0    1.0      1.1    1.1
          cells  (um2)   cells  (um2)   cells  (um2)    cells  (um2)
========= ====== ======= ====== ======= ====== ======== ====== =======
hold      2,305  188.7   999    69.4    8,043  641.2    1,964  130.6
repair    1,884  129.9   1,270  100.2   18,292 2,247.8  6,974  537.6
clock     106    21.9    116    17.3    2,435  252.0    2,352  247.1
port      1,116  138.1   1,116  105.5   1,244  100.3    1,285  75.5
rest      9,020  1,422.7 9,169  1,441.7 43,861 9,019.0  43,047 8,921.6
total     14,431 1,901.3 12,670 1,734.2 73,875 12,260.4 55,622 9,912.3
========= ====== ======= ====== ======= ====== ======== ====== =======

The bank's port buffers keep their count and take 32.6 um2 less, with
BUFx2 on the inputs and BUFx4f on the outputs in place of BUFx4 and BUFx6f.
Of the four limits the bank's cell area comes nearest, 15.8 um2 (0.9%)
under 1,750 um2.

At 1.0 the SLVT share was 28.383% in the bank (4,096 of 14,431 cells, with
4,081 LVT and 6,254 RVT), 14.802% at the top (10,935 of 73,875, with 13,946
LVT and 48,994 RVT), 2 cells more than the 10,933 that 14.8% allows, and
20.76% over the slice. The two checks ended as follows on those layouts.

.. code-block:: text

   FAIL  slvt         20.8% over the slice (limit 32%), bank 28.383% (limit 20.0%), top 14.802% (limit 14.8%)
   FAIL  buffers      bank hold 2305 (limit 1100), 1901.3 um2 (limit 1750); top hold 8043 (limit 4000), 12260.4 um2 (limit 11000)
   0 passed, 2 failed

At 1.1 the SLVT share is 5.746% in the bank (728 of 12,670 cells, with
4,049 LVT and 7,893 RVT) against the 2,534 cells that 20.0% allows, 0.946%
at the top (526 of 55,622, with 9,520 LVT and 45,576 RVT) against 8,232,
and 3.23% over the slice (3,438 of 106,302).

Each check was also run on small build folders written for the trial, each
level a DEF with a ``COMPONENTS`` section alone and empty database files.
The first holds every limit exactly: 1,100 hold buffers in the bank and
4,000 at the top, 860 SLVT cells of 4,300 in the bank (20.000%) and 3,581
of 24,200 at the top (14.798%). The following table lists each case.

=================================================== ======= =======
Input                                               slvt    buffers
=================================================== ======= =======
every limit met exactly                             PASS    PASS
one hold buffer more at the top (4,001)             PASS    FAIL
one hold buffer more in the bank (1,101)            PASS    FAIL
top cell area 18,971.5 um2                          PASS    FAIL
one SLVT cell more at the top (14.802%)             FAIL    PASS
one SLVT cell more in the bank (20.023%)            FAIL    PASS
a master that is in no cell LEF of the kit          PASS    FAIL
a component's name and master on two lines          FAIL    FAIL
a ``COMPONENTS`` count 5 above the cells listed     FAIL    FAIL
the bank placed, not routed                         PASS    FAIL
the top's DEF missing                               FAIL    FAIL
=================================================== ======= =======

.. code-block:: text

   FAIL  buffers      bank hold 1100 (limit 1100), 972.5 um2 (limit 1750); top hold 4001 (limit 4000), 6141.2 um2 (limit 11000)
   FAIL  slvt         17.0% over the slice (limit 32%), bank 20.000% (limit 20.0%), top 14.802% (limit 14.8%)
   FAIL  buffers      6_final.def: NOTACELLx1_ASAP7_75t_R of u_odd is in no cell LEF of the kit
   FAIL  buffers      bank hold 1100 (limit 1100), 972.5 um2 (limit 1750), not routed; top hold 4000 (limit 4000), 6141.1 um2 (limit 11000)

``power`` could not run, since the project's power script did not exist
yet, so ``make targets`` fails it with no verdict (exit status 127).
``ir_drop``, ``flat_timing`` and ``clock_tree`` were rerun on the same
layouts and pass with the figures of release 1.0 in section 3.
Utilization, channels and the four-state run were not rerun.

``power`` now runs the project's power script, whose limit of 197.8 mW is
the release 1.0 baseline times 0.97 (run record power_baseline_v1). On the
release run of 1.1 it reads 195.2 mW for the slice at TT under the top's
workload, 2.6 mW under the limit, with 0.02% of the pins without activity.
The standard cells draw 44.76 mW against 53.50 mW at 1.0, and the repair
and hold buffers 5.66 mW against 13.81 mW. The release record of 1.1,
section 4, gives the power by class.

Flat timing now reads the kit's sequential libraries with the clock gates'
condition dropped (section 2). On the release layouts of 1.0 every figure
of its report is the same as with the kit as it is, and it passes. Its hold
in shift at FF, taken to 0.001 ps by a copy of the session script, is
+12.758 ps over the slice, +17.838 ps for ``u_bank0`` and +19.732 ps for
``u_bank1`` to ``u_bank3``, before and after; the functional mode at FF
and shift at SS are unchanged as well. A trial session that held
``scan_en`` at 1 in shift also gave the same figures with either reading,
with a rising clock arrival at every register and the same 50,059 hold
endpoints. Sign-off's hold in shift at FF on the same top is +9.198 ps (the
hand-off SDC record, section 3), on the path from ``s_axi_wdata[2]`` to
``u_regs.u_axi.write_data_q[2]``. Flat timing gives that path +13.952 ps,
because its input delay counts from another register nearest the mean
(``u_spine.wb_data_q[0][302]``, clocked at 221.7 ps against 216.5 ps in
sign-off); the clock gate condition plays no part in that gap.
