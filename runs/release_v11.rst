.. ============================================================================
.. release_v11.rst
.. Release run of 1.1: clean build, sign-off, targets, bars
.. ============================================================================

===============================================================
release_v11: bank_r11 and slice_r18, clean build and sign-off
===============================================================

1 Run
=====

Release 1.1 takes area and power out of release 1.0 by the layouts alone,
with the same RTL, outline, floorplan, clock gates and frozen bank
constraint set. The run records bank_r11 and slice_r18 give the causes and
the trials, and ``buffers_v1_v11.rst`` classes the buffers of both releases.
The release run is made on a clean clone of commit 4138e5b with ``build/`` a
fresh link, at 8 threads a stage:

1. ``make signoff SIGNOFF_ARGS=--record``, which built both levels from the
   RTL, signed them off in order, ran the scan shift simulations of both
   levels and ``make targets``, and took 52 minutes. Both levels end
   SIGNOFF PASS.
2. ``make views`` in the same clone.
3. ``signoff run signoff/NAME.toml --release --out
   build/signoff_release/NAME`` for the bank, then the top.

2 Sign-off
==========

The following table gives the main figures of both levels, with those of
release 1.0 (release record of 1.0, bank_r10 and slice_r17) beside them.

=============================== ================ ================ ================ ================
Figure                          llc_bank 1.1     llc_bank 1.0     llc_slice 1.1    llc_slice 1.0
=============================== ================ ================ ================ ================
verdict                         PASS, 28 checks  PASS, 28 checks  PASS, 29 checks  PASS, 29 checks
setup slack, func SS            +11.4 ps         +7.7 ps          +10.0 ps         +20.6 ps
hold slack, func FF             +13.2 ps         +17.9 ps         +12.1 ps         +12.8 ps
hold slack, shift FF            +13.2 ps         +17.9 ps         +8.7 ps          +9.2 ps
setup slack, shift SS           +9.07 ns         +9.07 ns         +4.60 ns         +4.66 ns
clock latency                   342 ps           459 ps           336 ps           440 ps
clock skew                      18 ps            24 ps            51 ps            44 ps
IR drop, VDD and VSS            0.85%, 0.97%     0.70%, 0.79%     1.50%, 1.46%     1.43%, 1.48%
placed cells                    12,670           14,431           55,622           73,875
cell area                       1,734.2 um2      1,901.3 um2      9,912.3 um2      12,260.4 um2
synthesized cells               9,315            9,315            41,125           40,900
utilization                     53.4%            54.0%            68.3%            69.5%
router violations, DRC          0, 0             0, 0             0, 0             0, 0
line and branch coverage        100%, 100%       100%, 100%       100%, 100%       100%, 100%
mutants caught                  30 of 30         30 of 30         29 of 30         29 of 30
power at TT, sign-off           78.9 mW          80.1 mW          398.8 mW         409.0 mW
=============================== ================ ================ ================ ================

Sign-off's power counts each bank at its own bench's random run and every
SRAM at its Liberty power and its locked macro power, so the slice's figure
is an estimate that the 1.1 targets do not use (section 4). The top
synthesizes to 41,125 cells against 40,900, since its synthesis reads the
bank's timing view, which the bank's new layout changed. The bank's IR
drop rose to 0.97% of its 1% share (VSS). Its cause was not analysed, and
the drop of both levels together stays at 2.48% of 3%.

The verdict lines are in ``bank_signoff_excerpt.txt`` and
``slice_signoff_excerpt.txt``. Both runs end:

.. code-block:: text

   SIGNOFF PASS llc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS llc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

3 Project checks
================

Both scan shift simulations pass on the routed netlists (bank 4 chains of
353 flops, top 8 chains of 2,588 to 2,589 flops through the banks), with
the chains in the order of the leaves after the tree. ``make targets``
passes all nine checks.

.. code-block:: text

   PASS  utilization  53.4% on llc_bank 6_final, limit 52% +/- 3 points
   PASS  channels     widest 10.80 um on llc_slice 6_final, limit 12 um
   PASS  slvt         3.2% over the slice (limit 32%), bank 5.746% (limit 20.0%), top 0.946% (limit 14.8%)
   PASS  buffers      bank hold 999 (limit 1100), 1734.2 um2 (limit 1750); top hold 1964 (limit 4000), 9912.3 um2 (limit 11000)
   PASS  ir_drop      2.48% for both levels, limit 3.0% (bank 1%, top 2%)
   PASS  power        slice 195.2 mW at TT (top's workload), limit 197.8 mW, 0.02% of pins without activity
   PASS  flat_timing  0 of 5 contexts fail; report build/flat_timing/report.txt
   PASS  clock_tree   insertion 396 ps on clk and 364 ps on axi_clk, limits 595 and 714 ps; skew 83 ps, limit 100 ps
   PASS  four_state   no control output unknown after reset, RTL in rtl

4 Targets of release 1.1
========================

The following table gives each target of release 1.1 against release 1.0.
Cell area leaves out taps, fill and decap, and the buffer counts go by the
instance names that the flow gives its cells (``buffers`` target check).

=================================== ============== ============== ============== =======
Figure                              Release 1.0    Release 1.1    Target         Met
=================================== ============== ============== ============== =======
top cell area                       12,260 um2     9,912 um2      11,000 um2     yes
bank cell area                      1,901 um2      1,734 um2      1,750 um2      yes
top hold buffers                    8,043          1,964          4,000          yes
bank hold buffers                   2,305          999            1,100          yes
bank SLVT share                     28.4%          5.7%           20%            yes
top SLVT share                      14.8%          0.95%          14.8%          yes
slice power at TT, top's workload   203.9 mW       195.2 mW       197.8 mW       yes
=================================== ============== ============== ============== =======

The slice's power under the top's workload comes from the project's power
check (``scripts/power``), which annotates every cell of the top and of the
four banks from one gate-level run of the top's testbench and counts each
SRAM at its locked figure. The baseline of release 1.0 is in
``power_baseline_v1.rst``. The following table gives the slice's power by
class in mW.

======================= ============ ============
Class                   Release 1.0  Release 1.1
======================= ============ ============
SRAM macros (locked)    150.40       150.40
clock network           12.98        12.50
registers               16.41        16.62
combinational logic     5.00         5.40
repair buffers          11.13        5.04
hold buffers            2.68         0.62
port buffers            5.30         4.57
standard cells          53.50        44.76
total                   203.90       195.16
======================= ============ ============

The standard cells draw 16% less, and the slice 4.3% less. Most of the
saving lies in the top's repair buffers (10.09 to 4.40 mW), which toggle
with the long nets they drive. Leakage at TT is 0.12 mW of the 44.76, so
the threshold recovery saves little power at this corner. Its worth is the
SLVT share.

5 Flat timing
=============

Flat timing links the top's netlist with the bank's under ``u_bank0`` to
``u_bank3`` and reads each level's routed SPEF with vias, the kit's
sequential libraries with the clock gate condition dropped as sign-off
drops it. The following table gives the worst slack in ps as setup/hold
through the end banks' pins.

========= ====== ============ ============ ============ ============
Mode      Corner u_bank0 in   u_bank0 out  u_bank3 in   u_bank3 out
========= ====== ============ ============ ============ ============
func      SS     39.6/105.2   75.4/52.7    37.4/101.0   43.5/52.5
func      FF     286.4/25.0   274.2/33.2   298.2/18.5   254.1/36.9
shift     SS     4658.9/104.2 4680.5/52.7  4679.3/100.0 4648.7/52.5
shift     FF     4817.9/24.9  4805.7/33.2  4829.7/18.3  4785.6/36.9
========= ====== ============ ============ ============ ============

Within each bank setup is met by 12.0 ps and hold by 14.7 ps. Over the
whole slice setup is met by 9.9 ps (func SS) and hold by 5.5 ps (func FF)
and 9.5 ps in shift. Every port
group of every bank lies within its frozen budget, with the figures in the
budget record, section 7. The clock reaches the top's registers at 340.0
to 396.0 ps and the banks' at 313.3 to 362.4 ps, a skew of 83 ps across
both levels against 48 ps in release 1.0, within the 100 ps allowed.

6 Hand-off views
================

``make views`` wrote both levels' GDS, LEF, Liberty per corner, netlist,
sign-off's SPEF per corner and eight SDCs, one per level, mode and corner,
with the clock references resolved. The bank's come from its threshold
recovery variant, its sign-off layout. Each SDC was read in a fresh timer
session with the kit's Liberty and these views alone: none had an
unmatched object, and every worst slack equals sign-off's.

The top's port group slacks of the integration notes and the mean clock
arrival come from ``make slice-port-slack`` on this run's top sign-off.

7 Release bars
==============

Both levels were run with ``--release`` on this build, the bank in 6
minutes and the top in 32:

.. code-block:: text

   SIGNOFF PASS llc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS llc_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both pass, with the record among their checks (every recorded figure
within its tolerance of ``runs/signoff.csv``). The verdict lines of both
are in ``release_bars_excerpt.txt``. The bank's own testbench catches 30 of
30 mutants and 20 of 20 in control logic. At the top the design's bench
alone catches 28 of 30 and 19 of 20 in control logic (bars 26 and 14), as
in release 1.0, with the same three survivors (the testbench description
explains 24 and 95, and a stuck residue bit of ``u_bank0``'s second
decoder is caught only by the extra bench's faults runs). Coverage stays at
100% of lines and branches at both levels.

8 Not checked
=============

* Power and IR drop remain estimates, since the SRAMs have no power model
  of their own.
* The hold margins were set from the gaps that the trials measured (run
  records bank_r11 and slice_r18). The top's hold in shift, which the flow
  does not time, is read by sign-off and flat timing alone.
