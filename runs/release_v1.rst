.. ============================================================================
.. release_v1.rst
.. Release run: clean build, sign-off, targets, hand-off views, release bars
.. ============================================================================

===============================================================
release_v1: bank_r10 and slice_r17, clean build and sign-off
===============================================================

1 Run
=====

The release run is made on a clean clone of commit 61452b8 with ``build/`` a
fresh link, at 8 threads a stage:

1. ``make signoff SIGNOFF_ARGS=--record``. A first call with ``--release
   --record`` built the bank and its views and stopped at the bank's
   sign-off, which refuses the two options together; the second call, with
   ``--record`` alone, went on in the same build. It made the top (slice_r17)
   from the RTL, signed off both levels in order, ran the scan shift
   simulations of both levels and ``make targets``, and took 41 minutes.
   Both levels end SIGNOFF PASS.
2. ``make views`` in the same clone (10 minutes).
3. ``signoff run signoff/NAME.toml --release --out
   build/signoff_release/NAME`` for the bank, then the top.

The layouts are those of the first clean build, of commit cd89a1d (bank_r10
and slice_r17): every figure of the layouts, the timing and the flat timing
below is the same. Between the two builds the bank's own testbench became the
bank's design bench (section 6), which changes the bank's power workload.
The records of the first build end at commit 3b1e448, which carried the
tag ``v1.0`` while the bank failed the release bars; that commit is now
tagged ``v1.0-rc1``, and ``v1.0`` marks the commit that records this run.

2 Sign-off
==========

The following table gives the main figures of both levels.

=============================== ================ ================
Figure                          llc_bank         llc_slice
=============================== ================ ================
verdict                         PASS, 28 checks  PASS, 29 checks
setup slack, func SS            +7.7 ps          +20.6 ps
hold slack, FF                  +17.9 ps         +9.2 ps (shift)
setup slack, shift SS           +9.07 ns         +4.66 ns
clock insertion (own sinks)     459 ps           440 ps
clock skew                      24 ps            44 ps
IR drop, VDD and VSS            0.70%, 0.79%     1.43%, 1.48%
placed cells                    14,431           73,875
synthesized cells               9,315            40,900
utilization                     54.0%            69.5%
router violations, DRC          0, 0             0, 0
line and branch coverage        100%, 100%       100%, 100%
mutants caught                  30 of 30         29 of 30 (1)
power at TT                     80.1 mW          409.0 mW (2)
=============================== ================ ================

(1) 19 of 20 in control logic. With the design's bench alone, as a release
counts it, the figure is in section 6.
(2) Each bank counts with the 80.1 mW of its own run, the first random run
of the bank's testbench, and the SRAMs with their Liberty power and the
locked macro power, so the figure is an estimate. The first clean build
gave 74.6 mW and 386.8 mW, with the bank's activity then taken from the
top's workload.

The verdict lines are in ``bank_signoff_excerpt.txt`` and
``slice_signoff_excerpt.txt``. The last lines of the top's run read:

.. code-block:: text

   PASS  sdc          22 of 22 items passed, 1720 s
   PASS  drc          3 of 3 items passed, 1902 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS llc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

3 Project checks
================

Both scan shift simulations pass on the routed netlists (bank 4 chains of
353 flops, top 8 chains of 2,588 to 2,589 flops through the banks).
``make targets`` passes all seven checks.

.. code-block:: text

   PASS  utilization  54.0% on llc_bank 6_final, limit 52% +/- 3 points
   PASS  channels     widest 10.80 um on llc_slice 6_final, limit 12 um
   PASS  slvt         20.8% over the slice, 28.4% bank, 14.8% top, limit 32% per level and in total
   PASS  ir_drop      2.27% for both levels, limit 3.0% (bank 1%, top 2%)
   PASS  flat_timing  0 of 5 contexts fail; report build/flat_timing/report.txt
   PASS  clock_tree   insertion 489 ps on clk and 483 ps on axi_clk, limits 595 and 714 ps; skew 48 ps, limit 100 ps
   PASS  four_state   no control output unknown after reset, RTL in rtl

The drop for both levels rose from 2.04% in the first build to 2.27%, with
the bank's higher power of its own workload (0.79% against 0.61% in the
bank, and 1.48% against 1.38% on the top's VSS, worst at ``u_bank3``).

4 Flat timing
=============

Flat timing links the top's netlist with the bank's under ``u_bank0`` to
``u_bank3`` and reads each level's routed SPEF with vias. The following
table gives the worst slack in ps as setup/hold through each bank's pins.

========= ====== ============ ============ ============ ============
Mode      Corner u_bank0 in   u_bank0 out  u_bank3 in   u_bank3 out
========= ====== ============ ============ ============ ============
func      SS     93.8/75.2    157.8/50.7   109.3/89.3   152.8/56.7
func      FF     310.8/18.1   265.5/34.2   311.1/20.1   261.8/42.7
shift     SS     4710.6/79.4  4689.3/50.7  4707.9/93.5  4684.3/56.7
shift     FF     4842.3/17.8  4797.0/34.2  4842.6/19.8  4793.3/42.7
========= ====== ============ ============ ============ ============

Over the whole slice setup is met by 20.3 ps (func SS, at a tag SRAM
address) and hold by 12.8 ps (func FF). The middle banks have more slack
than the end banks in every column. Every port group of every bank lies
within its frozen budget, with the figures in the budget record, section 7.
The clock reaches the top's registers at 440.9 to 489.3 ps and the banks'
at 443.9 to 475.5 ps.

5 Hand-off views
================

``make views`` wrote both levels' GDS, LEF, Liberty per corner, netlist,
sign-off's SPEF per corner and eight SDCs, one per level, mode and corner,
with the clock references resolved. Each SDC was read in a fresh timer
session with the kit's Liberty and these views alone: none had an
unmatched object, and every worst slack equals sign-off's (``runs/
handoff_sdc.rst``).

The top's port group slacks of the integration notes, section 5, and the
mean clock arrival come from ``make slice-port-slack`` on this run's top
sign-off.

6 Release bars
==============

In the first clean build (commit cd89a1d), ``signoff run
signoff/llc_bank.toml --release`` failed on mutants, 13 of 30 caught. At a
release an extra bench does not count, and the bank's design bench was then
the top's testbench, which reaches the bank only through the slice. The
bank's own testbench is now its design bench: it catches 30 of 30 and 20 of
20 alone, and its first random run gives the bank's power workload. Its
check that ``scan_out`` stays low was dropped, since the layout's netlist
drives that port from a stitched chain, and every gate-level run on the
final netlist failed on it (the bank testbench description, section 6).

Both levels were then run with ``--release`` on this build:

.. code-block:: text

   SIGNOFF PASS llc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS llc_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both pass, with the record among their checks (every recorded figure
within its tolerance of ``runs/signoff.csv``); the verdict lines of both
are in ``release_bars_excerpt.txt``. At the top the design's bench alone
caught 28 of 30 mutants and 19 of 20 in control logic (bars 26 and 14): the
faults runs of the extra bench, which a release leaves out, also catch a
stuck bit of the second decoder's residue in ``u_bank0``. Coverage stays at
100% of lines and branches. The top's release run took 30 minutes, and the
bank's 4.
