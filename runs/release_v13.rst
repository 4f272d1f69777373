.. ============================================================================
.. release_v13.rst
.. Release run of 1.3: clean build, sign-off of three configurations, targets
.. ============================================================================

=======================================================================
release_v13: bank, 1.1 top and ring age ECO, clean build and sign-off
=======================================================================

1 Run
=====

Release 1.3 grants a held request pass-through head only if it ranks ahead
of every aged local request, and bounds each message's wait at the slice's
ring output by LIMIT + 2 + L + (HOLD + 2) x n (the interface
specification, section 3.2). The change is the patch under ``eco/``, made
as a functional ECO on the routed, signed-off top of release 1.1 (run
record ``ring_age_eco_v13.rst``); the bank, the 1.1 top and their scripts
are those of release 1.1. The release run is made on a clean clone of
commit f15834d with ``build/`` a fresh link to an empty folder, at 8
threads a stage:

1. ``make signoff SIGNOFF_ARGS=--record``, which built the bank and the 1.1
   top from the RTL, signed them off, applied the patch, made the ECO on the
   routed 1.1 top, signed off the ECO configuration, ran the scan shift
   simulations of the bank, the 1.1 top and the ECO top, and ran ``make
   targets`` on the layouts of release 1.3. It took 2 hours 48 minutes (06:01 to 08:49), and each
   configuration ends SIGNOFF PASS. The recorded figures equal those of
   ``runs/signoff.csv`` as committed at f15834d, so the record file did not
   change.
2. ``make views`` in the same clone.
3. ``signoff run signoff/NAME.toml --release --out
   build/signoff_release/NAME`` for the ECO configuration, the bank and the
   1.1 top, in turn (section 7).

The bank and the 1.1 top rebuild exactly: every figure of both sign-offs
equals that of the release runs of 1.1 and 1.2 (bank_r11, slice_r18). The
ECO stage repeats run eco_r3 cell for cell (272 cells of the patch, 125
hold cells, 735 flavour changes), and every figure of the ECO
configuration's sign-off equals that of eco_r3.

2 Sign-off
==========

The following table gives the main figures of the three configurations.

=============================== ================ ================ ================
Figure                          llc_bank         llc_slice (1.1)  llc_slice_eco
=============================== ================ ================ ================
verdict                         PASS, 28 checks  PASS, 29 checks  PASS, 30 checks
setup slack, func SS            +11.4 ps         +10.0 ps         +9.1 ps
hold slack, func FF             +13.2 ps         +12.1 ps         +11.2 ps
hold slack, shift FF            +13.2 ps         +8.7 ps          +11.2 ps
setup slack, shift SS           +9.07 ns         +4.60 ns         +4.60 ns
clock latency                   342 ps           336 ps           336 ps
clock skew                      18 ps            51 ps            55 ps
IR drop                         0.97%            1.50%            1.50%
placed cells                    12,670           55,622           56,019
cell area                       1,734.2 um2      9,912.3 um2      9,960.5 um2
synthesized cells               9,315            41,125           41,430
utilization                     53.4%            68.3%            68.3%
router violations, DRC          0, 0             0, 0             0, 0
line and branch coverage        100%, 100%       100%, 100%       100%, 100%
mutants caught, all and control 30/30, 20/20     29/30, 19/20     29/30, 19/20
longest ring output wait        n/a              n/a              29 cycles
power at TT, sign-off           78.9 mW          398.8 mW         399.0 mW
=============================== ================ ================ ================

The mutant counts take every bench of the configuration; the design's own
bench, which binds at a release, catches 28 of 30 at the top in both
configurations and 19 of 20 in control logic. The ECO configuration passes
``frozen`` (ports, pins, pin order, outline, placement and clock tree of
the 1.1 top, the 47 new registers and the ECO's own cells excepted) and its
goals:

=============================== ============ ============
Goal                            Figure       Bound
=============================== ============ ============
cells moved                     0            0
cells removed                   0            0
cells added                     397          422
cells resized                   735          800
nets rerouted                   1,173        1,465
ring output wait                29 cycles    41 cycles
top cell area                   9,960.5 um2  11,000 um2
=============================== ============ ============

The mutation run of the ECO configuration leaves survivors 24 and 95 by the
design's own bench (testbench description, section 6). The verdict lines of
the three runs are in ``release_v13_excerpt.txt``:

.. code-block:: text

   SIGNOFF PASS llc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS llc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS llc_slice_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

3 Project checks
================

The scan shift simulations pass on the routed netlists: the bank's 4 chains
of 353 flops, the 1.1 top's 8 chains of 2,588 to 2,589 flops, and the ECO
top's 8 chains, of which chain 4 holds the 47 new registers (2,636 flops).
``make targets`` passes all nine checks on the layouts of release 1.3:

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

The ``slvt`` check holds the top after the ECO to 4.0%, the target of
release 1.3, in place of the 14.8% of release 1.1.

4 Targets of release 1.3
========================

The following table sets the figures of this run against the release run
of 1.2 (commit 913c2e9, run record ``release_v12.rst``) and the targets of
release 1.3.

=================================== ================ ================ ================ =====
Figure                              Release 1.2      Release 1.3      Target           Met
=================================== ================ ================ ================ =====
sign-off, bank, 1.1 top and ECO     SIGNOFF PASS     SIGNOFF PASS     SIGNOFF PASS     yes
``make model``                      5 runs time out  19 of 19         each within      yes
                                                                      300 s, expected
                                                                      verdict
longest ring output wait            22 cycles        29 cycles        own bound, 41    yes
setup at SS, ECO top                +9.0 ps          +9.1 ps          +5 ps            yes
hold at FF, ECO top, both modes     +8.0 ps          +11.2 ps         +5 ps            yes
flat timing, setup / hold           +8.5 / +8.0 ps   +9.2 / +11.2 ps  met / +5 ps      yes
read hit, express                   34.15, 12, 4     34.15, 12, 4     unchanged        yes
cells moved, removed                0, 0             0, 0             0, 0             yes
cells resized                       3,736            735              1,800            yes
top SLVT share                      8.1%             2.16%            4.0%             yes
top cell area                       9,965 um2        9,961 um2        11,000 um2       yes
top hold buffers                    2,172            2,089            4,000            yes
slice power at TT, top's workload   195.6 mW         195.3 mW         195.6 mW         yes
clock insertion, skew               399 ps, 85 ps    400 ps, 87 ps    595 ps, 100 ps   yes
mutants of the patched top, design  29 of 30, 19 of  28 of 30, 19 of  29 of 30, 19 of  no
bench                               20               20               20
=================================== ================ ================ ================ =====

The read hit figure is in GB/s with its latency in cycles, and the express
channel's latency in cycles. The ``make model`` figure comes from its run
of the model record (model record, section 2), not from this run. The wait
of 29 cycles is that of the testbench of f15834d; the testbench of commit
fa1806d adds the cases of the model's bound traces, in which the longest
wait is 39 cycles within its own bound of 40 (section 8).

The mutant target is missed. The 1.3 RTL draws a survivor that the 1.2 RTL
did not: survivor 24, a stuck compare in the tag pipeline's partner word at
an error position that the tag decoder reports only with an error. A SAT
check of the decoder outside the project's checks shows that it changes no
stored word, and survivor 95 acts only in cycles that a core reset also
holds, so no test can catch either one. The item stands in
``signoff/pending`` with this figure and cause.

5 Flat timing
=============

Flat timing links the ECO top's netlist with the bank's under ``u_bank0``
to ``u_bank3`` and reads each level's routed SPEF. The following table
gives the worst slack in ps as setup/hold through the end banks' pins.

========= ====== ============ ============ ============ ============
Mode      Corner u_bank0 in   u_bank0 out  u_bank3 in   u_bank3 out
========= ====== ============ ============ ============ ============
func      SS     39.7/104.8   75.3/52.7    37.3/100.7   43.6/52.5
func      FF     286.4/25.0   274.2/33.2   298.2/18.5   254.1/36.9
shift     SS     4658.9/105.0 4680.5/52.7  4679.3/100.9 4648.7/52.5
shift     FF     4817.9/24.8  4805.7/33.2  4829.7/18.3  4785.6/36.9
========= ====== ============ ============ ============ ============

Within each bank setup is met by 12.0 ps and hold by 14.7 ps, as in 1.1.
Over the whole slice setup is met by 9.2 ps (func SS, at
``u_ring_stop.out_flit_q[132]``) and hold by 11.2 ps (func FF, at the
output ``ring_out_flit[274]``, and in shift). Every port group of every
bank lies within its frozen budget, the least margin being 7.7 ps on
``u_bank0``'s write data (budget record, section 9). The report equals,
line for line, that of the build of commit 582a4ee.

6 Hand-off views
================

``make views`` (08:49 to 09:03) wrote both levels' GDS, LEF,
Liberty per corner, netlist, sign-off's SPEF per corner and the SDCs of
each level, mode and corner. The slice's views come from the ECO layout and
its SPEF from the ECO configuration's sign-off; the bank's from its
threshold recovery variant. Each Liberty view is written in a session that
loads its corner alone, from constraints without ``set_driving_cell``, so
that no corner's delays reach another's view: the bank's ``rdata_valid``
rises 159.6 ps after the clock at the fast corner and 283.8 ps at the slow
one at the least clock slew and load, the slice's ``ring_out_valid`` 271.8 ps and
505.6 ps. Each of the eight SDCs was read back in a fresh timer session
with the kit's Liberty and these views alone: none had an unmatched
object, and every worst slack equals sign-off's, for the slice:

.. code-block:: text

   read_check: llc_slice func SS: build/handoff/llc_slice_func_slow.sdc, unmatched 0, setup +9.054 ps (sign-off +9.054), hold +32.319 ps (sign-off +32.319)
   read_check: llc_slice func FF: build/handoff/llc_slice_func_fast.sdc, unmatched 0, setup +231.647 ps (sign-off +231.647), hold +11.190 ps (sign-off +11.190)
   read_check: llc_slice shift SS: build/handoff/llc_slice_shift_slow.sdc, unmatched 0, setup +4598.795 ps (sign-off +4598.795), hold +32.319 ps (sign-off +32.319)
   read_check: llc_slice shift FF: build/handoff/llc_slice_shift_fast.sdc, unmatched 0, setup +4763.147 ps (sign-off +4763.147), hold +11.190 ps (sign-off +11.190)

The bank's four read back likewise, with the figures of its sign-off
(setup +11.359 ps at SS, hold +13.246 ps at FF).

7 Release bars
==============

The three configurations were run with ``--release`` on this build, in
turn: the ECO configuration in 57 minutes (09:03 to 10:00), the bank in 7
and the 1.1 top in 60 (10:07 to 11:08):

.. code-block:: text

   SIGNOFF PASS llc_slice_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS llc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS llc_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults

All three pass, with the record among their checks (every recorded figure
within its tolerance of ``runs/signoff.csv``) and, for the ECO
configuration, ``frozen`` and its 13 goals. The lines are in
``release_v13_excerpt.txt``. At the release bars the ECO configuration's
mutation run, which also draws mutants in the bank's RTL under the top's
bench, leaves survivors 24 and 95 and a stuck residue bit of ``u_bank0``'s
second decoder (survivor 3), which only the extra bench's fault runs reach,
as at the release bars of 1.2. The 1.1 top's release run leaves survivors 2 (the
same residue bit), 24 and 95, as in releases 1.1 and 1.2.

8 Testbench after the release run
=================================

The testbench of commit fa1806d, which the tag ``v1.3`` carries, adds two
cases to ``+test=ring_age`` that replay the ring model's bound traces at
the design constants (model record, section 7), and starts the own-bound
check at a message's aging. The layout does not depend on the testbench.
The ECO configuration's function checks with it were run on the build of
commit 582a4ee, whose layouts and figures equal those of this run, with
``--record``, which renews the bench figures of ``runs/signoff.csv``:

.. code-block:: text

   PASS  design       14 of 14 items passed, 42 s
   PASS  coverage     3 of 3 items passed, 570 s
   PASS  bench        15 of 15 items passed, 692 s
   PASS  mutants      2 of 2 items passed, 990 s
   PASS  gatesim      24 of 24 items passed, 1013 s
   N/A   record       6 figures were written to runs/signoff.csv, not compared
   figures: bench_read_hit_gbps=34.15 bench_read_hit_latency_max=12 bench_express_latency_min=4 bench_express_latency_max=4 bench_cycles=1765 bench_ring_wait_max=39

The longest wait rises to 39 cycles, the ``DataS`` behind two stretches
(bound 40), within the goal of 41. The survivors stay 24 and 95. The
release bars of section 7 were run with the testbench of f15834d, and were
not run again with that of fa1806d.

9 Not checked
=============

* Power and IR drop remain estimates, since the SRAMs have no power model
  of their own.
* The wait bound is checked by the ring model at holds of 2, 3 and 5, not
  at the design constants, where the testbench checks it in its own runs.
* The hold margins of the ECO's timing stage (6 ps) and its setup margin
  (10 ps) are those of the stage's script; the top's hold in shift is read
  by sign-off and flat timing alone.
