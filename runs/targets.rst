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
yet. A database older than the stage before it is left from an earlier run
and is skipped.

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
cells, and its parasitics. A routed database is extracted afresh with the
kit's extraction rules, as sign-off extracts it, and a placed one is
estimated from placement. ASAP7 has one set of extraction rules, so one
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
bank is measured at SS in func for every group of the budget record. For an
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

The databases read on this run are the bank's ``6_final`` (routed, with
parasitics extracted) and the top's ``3_place`` (placed, with parasitics
estimated from placement and ideal clocks). The top has no clock tree and no
sign-off report gives an IR drop yet. The following table gives each check's
result.

============ ======================================================== ======
Check        Figure                                                   Result
============ ======================================================== ======
utilization  53.9% on the routed bank                                 PASS
channels     10.80 um between banks, 2.41 um from each bank to the    PASS
             spine, on the placed top
slvt         14.0% bank, 10.4% top, 12.1% over the slice              PASS
ir_drop      no report of either level gives the figure               FAIL
flat_timing  estimate only; setup -951.4 ps at SS                     FAIL
clock_tree   not measured, the top has no clock tree                  FAIL
four_state   no control output unknown in 300 cycles                  PASS
============ ======================================================== ======

.. code-block:: text

   PASS  utilization  53.9% on llc_bank 6_final, limit 52% +/- 3 points
   PASS  channels     widest 10.80 um on llc_slice 3_place, limit 12 um
   PASS  slvt         12.1% over the slice, 14.0% bank, 10.4% top, limit 32% per level and in total
   FAIL  ir_drop      no sign-off report of llc_bank gives ir_drop_pct yet
   FAIL  flat_timing  estimate only, the inputs are not both routed with trees; report build/flat_timing/report.txt
   FAIL  clock_tree   the top has no clock tree yet, so flat timing ran with ideal clocks
   PASS  four_state   no control output unknown after reset, RTL in rtl
   4 passed, 3 failed

The flat estimate gives the following worst slack for each context, with
ideal clocks.

======== ============== ============== ============== ==============
Context  Setup SS (ps)  Setup FF (ps)  Hold SS (ps)   Hold FF (ps)
======== ============== ============== ============== ==============
u_bank0  -951.4         -318.6         55.8           15.4
u_bank1  -695.2         -192.6         55.8           15.4
u_bank2  -535.4         -100.7         55.8           15.4
u_bank3  -227.3         49.2           55.8           15.4
all      -951.4         -318.6         11.5           -2.3
======== ============== ============== ============== ==============

Every failing setup path starts at the ``scan_en`` port and ends at the
scan enable pin of a bank register. The top carries ``scan_en`` from its
north pin to the banks without a buffer tree yet, so it reaches ``u_bank0``
1,479 ps after the clock against a budget of 450 ps. Apart from these paths
the worst setup slack at SS is 26.4 ps, inside ``u_bank0``
(``rdata_q[231]``), and the paths into the banks meet it by at least
34.4 ps (``u_bank3/wdata_q[227]``). The hold miss of -2.3 ps at FF is the
top's own (``node_id_q[8]``), before any hold repair of the top.

The following table gives the time outside each bank in ps, with the worst
setup slack of the group's paths after the slash. Groups over their budget
are marked.

============ ====== ============== ============== ============== ==============
Group        Budget u_bank0        u_bank1        u_bank2        u_bank3
============ ====== ============== ============== ============== ==============
command      450    605/107 over   363/350        296/430        556/163 over
write data   450    653/56 over    453/249 over   474/220 over   663/34 over
read data    450    625/72 over    594/104 over   627/68 over    577/112 over
express in   500    470/137        230/377        230/377        498/182
express out  500    444/282        350/377        350/377        437/286
scan in      450    1479/-951 over 1228/-695 over 1066/-535 over 757/-227 over
scan out     450    no path        no path        no path        no path
============ ====== ============== ============== ============== ==============

The command and write-data buses take 556 to 663 ps to the end banks over
chains of small buffers. These paths still meet setup, because the bank's
side of them is short, even with its five hold buffers of about 29 ps on
``wdata[202]``. The read data exceeds
its budget in every bank, the worst port being ``rdata_valid`` each time.
These figures rest on a placed top with estimated wires and ideal clocks,
and on the SRAMs' typical-only views, so they are estimates.

4 Four-state simulation
=======================

The testbench ``llc_four_state_tb`` holds every input idle and known, leaves
both resets unknown for two cycles, asserts them together for their minimum
length of 16 cycles (the interface specification, section 6.2), releases
them together and checks the outputs at every falling edge for 300 cycles.
The control outputs ``axi_phase``, ``ring_in_credit``, ``ring_out_valid``,
``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and
``s_axi_rvalid`` must be known. ``exp_e_out`` and ``exp_w_out`` are checked
too, because the express stages hold known values four cycles after their
inputs do, and so is ``scan_out``, which stays low until the chains are
stitched. ``ring_out_flit``, ``s_axi_bresp``, ``s_axi_rdata`` and
``s_axi_rresp`` are checked only while their valid is high, because the
interface specification gives them no value otherwise.

.. code-block:: text

   four_state: control outputs before reset: unknown
   four_state: 300 cycles after resets of 16 cycles, 0 unknown outputs, 0 unknown samples of idle data
   four_state: PASS

5 Checks seen to fail
=====================

Each check was run once on a bad input, made in a scratch build folder that
``TARGETS_BUILD`` names, or in a copy of the RTL that ``FOUR_STATE_RTL``
names. The following table lists them.

============ ============================================================= ===================================================
Check        Bad input                                                     Verdict
============ ============================================================= ===================================================
utilization  the routed bank with 3,000 more ``BUFx16f`` cells              57.2%: FAIL
channels     the placed top with ``u_bank3`` moved 5 um east                widest 15.80 um: FAIL
channels     the placed top with ``u_bank0`` moved 10 um south              bank to spine 12.41 um: FAIL
channels     no top database                                               no placed database yet: FAIL
slvt         the bank's DEF with every cell renamed to its SLVT twin        100.0% bank, 51.2% over the slice: FAIL
ir_drop      reports of 1.4% and 2.0%                                      3.40%: FAIL (0.8% and 2.0% gave 2.80%: PASS)
ir_drop      the bank's DEF changed after its report                       older layout: FAIL
clock_tree   a trial tree on the placed top, unbalanced against the banks  insertion 1,092 ps, skew 677 ps: FAIL
clock_tree   the bank's database rewritten after the flat timing run       no longer the newest database: FAIL
flat_timing  the trial tree of the clock check                             setup -1,564.5 ps, clock to u_bank1 332 ps: FAIL
four_state   RTL whose ``init_done_q`` in the tag pipeline has no reset     AXI4-Lite ready outputs unknown from cycle 7: FAIL
============ ============================================================= ===================================================

The trial tree was built in the scratch folder by the router's stock tree
command on a copy of the placed top, only to run the propagated-clock part
of flat timing and the clock check. It is no result of the top.

6 Not checked
=============

The IR drop and the clock insertion and skew have no figure yet, since no
sign-off report gives an IR drop and the top has no clock tree. Flat timing
has run only on the placed top with estimated wires and ideal clocks. The
bank's ``scan_out`` pins reach nothing at the top, whose chains are not
stitched, so their budget is unmeasured. The budgets are measured in func at
SS, and their minimum delays of 0 are left to the hold slack. With
propagated clocks, the slice's port budgets count from the mean arrival over
all registers of the flat design, banks included, where sign-off of the top
alone takes the top's registers.

7 Run on the routed slice
=========================

``make targets`` ran again on the routed top of slice run r14 and the routed
bank of bank run r6, with extracted parasitics and the trees of both levels.
It printed the following lines.

.. code-block:: text

   PASS  utilization  53.9% on llc_bank 6_final, limit 52% +/- 3 points
   PASS  channels     widest 10.80 um on llc_slice 6_final, limit 12 um
   PASS  slvt         17.4% over the slice, 14.0% bank, 20.0% top, limit 32% per level and in total
   FAIL  ir_drop      no sign-off report of llc_slice gives ir_drop_pct yet
   FAIL  flat_timing  5 of 5 contexts fail; report build/flat_timing/report.txt
   FAIL  clock_tree   insertion 469 ps on clk and 355 ps on axi_clk, limits 595 and 714 ps; skew 141 ps, limit 100 ps
   PASS  four_state   no control output unknown after reset, RTL in rtl
   4 passed, 3 failed

The IR check found no figure because the top's whole sign-off on this
layout had not finished; the run on the layout before it gave 4.34% on VDD
against the top's 2%. Flat timing misses setup by 183.3 ps on the read data
from the end banks and hold by 21.6 ps at the scan lockup latches, and the
skew across the levels is 141 ps, because the top's registers are clocked
about 100 ps before the banks'. The budget record, section 5, gives the time
outside each bank. All three misses stand in the pending list.
