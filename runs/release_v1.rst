.. ============================================================================
.. release_v1.rst
.. Release run: clean build, sign-off, targets and hand-off views
.. ============================================================================

===============================================================
release_v1: bank_r10 and slice_r17, clean build and sign-off
===============================================================

1 Run
=====

The release run is one ``make signoff SIGNOFF_ARGS=--record`` on a clean
clone of commit cd89a1d with ``build/`` a fresh link, then ``make views`` in
the same clone, with the views rule of the next flow commit (the top's
Liberty views failed for want of their routed SPEF). Every stage ran at 8 threads. The build made the bank
(bank_r10) and the top (slice_r17) from the RTL, signed off both levels in
order, ran the scan shift simulations of both levels and ``make targets``,
and took 89 minutes. Both levels end SIGNOFF PASS. The bank's layout is the
same as bank_r9's, and the top's database, netlist and DEF are the same,
byte for byte, as those of the working build slice_r16c.

The testbench runs of commit d2c74c9, which came after the release build,
were judged on the same sources by ``signoff run signoff/llc_slice.toml
--only bench,coverage,mutants,gatesim`` (all four pass, 29 of 30 and 19 of
20 mutants caught), and the function figures were recorded with
``--only bench,coverage,mutants --record``.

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
IR drop, VDD and VSS            0.61%, 0.60%     1.43%, 1.38%
placed cells                    14,431           73,875
synthesized cells               9,315            40,900
utilization                     54.0%            69.5%
router violations, DRC          0, 0             0, 0
line and branch coverage        100%, 100%       100%, 100%
mutants caught                  30 of 30         27 of 30 (1)
power at TT                     74.6 mW          386.8 mW (2)
=============================== ================ ================

(1) With the testbench runs of d2c74c9, 29 of 30.
(2) Each bank counts with the 74.57 mW of its own run, and the SRAMs with
their Liberty power and the locked macro power, so the figure is an
estimate.

The verdict lines are in ``bank_signoff_excerpt.txt`` and
``slice_signoff_excerpt.txt``. The last lines of the top's run read:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 960 s
   PASS  electrical   13 of 13 items passed, 953 s
   PASS  drc          3 of 3 items passed, 3871 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS llc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

3 Project checks
================

Both scan shift simulations pass on the routed netlists (bank 4 chains of
353 flops, top 8 chains of 2,588 to 2,589 flops through the banks, 21,227
bits compared). ``make targets`` passes all seven checks.

.. code-block:: text

   PASS  utilization  54.0% on llc_bank 6_final, limit 52% +/- 3 points
   PASS  channels     widest 10.80 um on llc_slice 6_final, limit 12 um
   PASS  slvt         20.8% over the slice, 28.4% bank, 14.8% top, limit 32% per level and in total
   PASS  ir_drop      2.04% for both levels, limit 3.0% (bank 1%, top 2%)
   PASS  flat_timing  0 of 5 contexts fail; report build/flat_timing/report.txt
   PASS  clock_tree   insertion 489 ps on clk and 483 ps on axi_clk, limits 595 and 714 ps; skew 48 ps, limit 100 ps
   PASS  four_state   no control output unknown after reset, RTL in rtl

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

6 Release bars
==============

``signoff run signoff/llc_bank.toml --release`` was run on the release
clone's build. It passes 28 checks, the record among them (19 figures within
2% of ``runs/signoff.csv``), and fails on mutants: 13 of 30 caught. At a
release an extra bench does not count, and the bank's design bench is the
top's testbench, which reaches the bank only through the slice, so the
bank's own bench (30 of 30 with it) is left out. The bank's own bench must
become the bank's design bench, or the top's bench must reach the bank's
decoders and SRAM address paths, before the bank passes the release bars.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 628 s
           fail all: 43.333 % (at least 85), 13 of 30 caught (0 others proved equivalent)
   SIGNOFF FAIL llc_bank (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

The top's release run was not made. Its whole run takes about as long as
the plain whole sign-off (DRC alone took 65 minutes here), and the release
run above left no time for it. By the same rule its faults runs, which stand
in an extra bench, would not count there, which leaves 28 of 30 by the
design's bench alone.
