.. ============================================================================
.. release_v12.rst
.. Release run of 1.2: clean build, sign-off of three configurations, targets
.. ============================================================================

=====================================================================
release_v12: bank_r11, slice_r18 and eco_r2, clean build and sign-off
=====================================================================

1 Run
=====

Release 1.2 bounds the wait of the slice's own messages at its ring output
by a functional ECO on the routed, signed-off top of release 1.1 (run record
``ring_age_eco.rst``). The bank, the 1.1 top and their scripts are those of
release 1.1; the RTL change is the patch under ``eco/``, which make applies
to a copy. The release run is made on a clean clone of commit 913c2e9 with
``build/`` a fresh link to an empty folder, at 8 threads a stage:

1. ``make signoff SIGNOFF_ARGS=--record``, which built the bank and the 1.1
   top from the RTL, signed them off, applied the patch, made the ECO on the
   routed 1.1 top, signed off the ECO configuration, ran the scan shift
   simulations of the bank, the 1.1 top and the ECO top, and ran ``make
   targets`` on the layouts of release 1.2. It took 2 hours 30 minutes
   (18:49 to 21:19), and each configuration ends SIGNOFF PASS. The
   recorded figures equal those of ``runs/signoff.csv`` as committed, so
   the record file did not change.
2. ``make views`` in the same clone.
3. ``signoff run signoff/NAME.toml --release --out
   build/signoff_release/NAME`` for the bank, the 1.1 top and the ECO
   configuration, in turn (section 7).

The bank and the 1.1 top rebuild exactly: every figure of both sign-offs
equals that of the release run of 1.1 (bank_r11, slice_r18), and the ECO
stage repeats run eco_r2 cell for cell (287 cells of the patch, 208 hold
cells, 3,736 flavour swaps).

2 Sign-off
==========

The following table gives the main figures of the three configurations.

=============================== ================ ================ ================
Figure                          llc_bank         llc_slice (1.1)  llc_slice_eco
=============================== ================ ================ ================
verdict                         PASS, 28 checks  PASS, 29 checks  PASS, 30 checks
setup slack, func SS            +11.4 ps         +10.0 ps         +9.0 ps
hold slack, func FF             +13.2 ps         +12.1 ps         +8.0 ps
hold slack, shift FF            +13.2 ps         +8.7 ps          +8.0 ps
setup slack, shift SS           +9.07 ns         +4.60 ns         +4.60 ns
clock latency                   342 ps           336 ps           336 ps
clock skew                      18 ps            51 ps            54 ps
IR drop                         0.97%            1.50%            1.51%
placed cells                    12,670           55,622           56,117
cell area                       1,734.2 um2      9,912.3 um2      9,965.4 um2
synthesized cells               9,315            41,125           41,430
utilization                     53.4%            68.3%            68.3%
router violations, DRC          0, 0             0, 0             0, 0
line and branch coverage        100%, 100%       100%, 100%       100%, 100%
mutants caught, all and control 30/30, 20/20     28/30, 19/20     29/30, 19/20
longest ring output wait        n/a              n/a              22 cycles
power at TT, sign-off           78.9 mW          398.8 mW         399.2 mW
=============================== ================ ================ ================

The ECO configuration passes ``frozen`` (ports, pins, pin order, outline,
placement and clock tree of the 1.1 top, the 47 new registers and the ECO's
own cells excepted) and its goals:

=============================== ============ ============
Goal                            Figure       Bound
=============================== ============ ============
cells moved                     0            0
cells removed                   0            0
cells added                     495          520
cells resized                   3,736        3,800
nets rerouted                   1,445        1,641
ring output wait                22 cycles    41 cycles
top cell area                   9,965.4 um2  11,000 um2
=============================== ============ ============

The mutation run of the ECO configuration, whose mutants are drawn from
the patched RTL, leaves survivor 95 of release 1.1 alone. The verdict lines of the three runs are in
``release_v12_excerpt.txt``:

.. code-block:: text

   SIGNOFF PASS llc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS llc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS llc_slice_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

3 Project checks
================

The scan shift simulations pass on the routed netlists: the bank's 4 chains
of 353 flops, the 1.1 top's 8 chains of 2,588 to 2,589 flops, and the ECO
top's 8 chains, of which chain 5 holds the 47 new registers (2,635 flops).
``make targets`` passes all nine checks on the layouts of release 1.2:

.. code-block:: text

   PASS  utilization  53.4% on llc_bank 6_final, limit 52% +/- 3 points
   PASS  channels     widest 10.80 um on llc_slice 6_final, limit 12 um
   PASS  slvt         7.0% over the slice (limit 32%), bank 5.746% (limit 20.0%), top 8.101% (limit 14.8%)
   PASS  buffers      bank hold 999 (limit 1100), 1734.2 um2 (limit 1750); top hold 2172 (limit 4000), 9965.4 um2 (limit 11000)
   PASS  ir_drop      2.48% for both levels, limit 3.0% (bank 1%, top 2%)
   PASS  power        slice 195.6 mW at TT (top's workload), limit 197.8 mW, 0.02% of pins without activity
   PASS  flat_timing  0 of 5 contexts fail; report build/flat_timing/report.txt
   PASS  clock_tree   insertion 399 ps on clk and 364 ps on axi_clk, limits 595 and 714 ps; skew 85 ps, limit 100 ps
   PASS  four_state   no control output unknown after reset, RTL in build/ring_age/src/rtl

4 Targets of release 1.2
========================

=================================== ================ ================ ================ =====
Figure                              Release 1.1      Release 1.2      Target           Met
=================================== ================ ================ ================ =====
ECO configuration sign-off          none             SIGNOFF PASS     SIGNOFF PASS     yes
bank and 1.1 top sign-off           SIGNOFF PASS     SIGNOFF PASS     unchanged        yes
longest ring output wait            unbounded        22 cycles        41 cycles        yes
setup at SS, ECO top                +10.0 ps         +9.0 ps          +5 ps            yes
hold at FF, ECO top, both modes     +8.7 ps          +8.0 ps          +5 ps            yes
flat timing, setup / hold           +9.9 / +5.5 ps   +8.5 / +8.0 ps   met / +5 ps      yes
existing cells moved                n/a              0                0                yes
read hit, express                   34.15, 12, 4     34.15, 12, 4     unchanged        yes
top cell area                       9,912 um2        9,965 um2        11,000 um2       yes
top hold buffers                    1,964            2,172            4,000            yes
top SLVT share                      0.95%            8.1%             14.8%            yes
slice power at TT, top's workload   195.2 mW         195.6 mW         197.8 mW         yes
clock skew, both levels             83 ps            85 ps            100 ps           yes
=================================== ================ ================ ================ =====

The read hit figure is in GB/s with its latency in cycles, and the express
channel's latency in cycles. The flavour swaps of the ECO's timing stage
raise the top's SLVT share from 0.95% to 8.1%, within its 14.8%.

The slice's power under the top's workload, by class in mW (project power
check, ``build/targets/power/report.txt``):

======================= ============ ============
Class                   Release 1.1  Release 1.2
======================= ============ ============
SRAM macros (locked)    150.40       150.40
clock network           12.50        12.52
registers               16.62        16.86
combinational logic     5.40         5.55
repair buffers          5.04         5.11
hold buffers            0.62         0.62
port buffers            4.57         4.57
standard cells          44.76        45.23
total                   195.16       195.63
======================= ============ ============

Of the 0.47 mW added, 0.24 mW lies in the registers and 0.15 mW in the
combinational logic, where the age rule's 47 registers and their logic are
counted.

5 Flat timing
=============

Flat timing links the ECO top's netlist with the bank's under ``u_bank0``
to ``u_bank3`` and reads each level's routed SPEF. The following table
gives the worst slack in ps as setup/hold through the end banks' pins.

========= ====== ============ ============ ============ ============
Mode      Corner u_bank0 in   u_bank0 out  u_bank3 in   u_bank3 out
========= ====== ============ ============ ============ ============
func      SS     39.5/107.9   75.5/52.7    37.4/103.6   64.4/52.5
func      FF     286.4/24.9   274.2/33.2   298.2/18.3   254.1/36.9
shift     SS     4658.9/105.0 4680.5/52.7  4679.3/100.7 4648.7/52.5
shift     FF     4817.9/25.2  4805.7/33.2  4829.7/18.6  4785.6/36.9
========= ====== ============ ============ ============ ============

Within each bank setup is met by 12.0 ps and hold by 14.7 ps, as in 1.1.
Over the whole slice setup is met by 8.5 ps (func SS, at
``u_tag_pipe.u_mfq.acks_q[47]``) and hold by 8.0 ps (func FF, at the output
``ring_out_flit[274]``, and in shift), where 1.1 met them by 9.9 and 5.5
ps. Every port group of every bank lies within its frozen budget (budget
record, section 8). The clock reaches the top's registers at 340.0 to 398.7
ps and the banks' at 313.3 to 362.4 ps, a skew of 85 ps; the three leaf
buffers that the ECO added bring the latest top register from 396.0 to
398.7 ps (run record of the ring age ECO).

6 Hand-off views
================

``make views`` wrote both levels' GDS, LEF, Liberty per corner, netlist,
sign-off's SPEF per corner and the SDCs of each level, mode and corner. The
slice's views come from the ECO layout and its SPEF from the ECO
configuration's sign-off; the bank's from its threshold recovery variant.
Each of the eight SDCs was read back in a fresh timer session with the
kit's Liberty and these views alone: none had an unmatched object, and
every worst slack equals sign-off's, for the slice:

.. code-block:: text

   read_check: llc_slice func SS: build/handoff/llc_slice_func_slow.sdc, unmatched 0, setup +8.956 ps (sign-off +8.956), hold +25.134 ps (sign-off +25.134)
   read_check: llc_slice func FF: build/handoff/llc_slice_func_fast.sdc, unmatched 0, setup +235.881 ps (sign-off +235.881), hold +8.008 ps (sign-off +8.008)
   read_check: llc_slice shift SS: build/handoff/llc_slice_shift_slow.sdc, unmatched 0, setup +4604.356 ps (sign-off +4604.356), hold +25.134 ps (sign-off +25.134)
   read_check: llc_slice shift FF: build/handoff/llc_slice_shift_fast.sdc, unmatched 0, setup +4767.380 ps (sign-off +4767.380), hold +8.008 ps (sign-off +8.008)

The bank's four read back likewise, with the figures of its sign-off. The
top's port group slacks of the integration notes come from ``make
slice-port-slack SLICE_SIGNOFF_OUT=build/signoff/llc_slice_eco`` on this
run's ECO sign-off.

7 Release bars
==============

The three configurations were run with ``--release`` on this build, in
turn: the bank in 7 minutes (21:29 to 21:36), the 1.1 top in 58 and the ECO
configuration in 55:

.. code-block:: text

   SIGNOFF PASS llc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS llc_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS llc_slice_eco: 31 passed; not applicable: antenna, rebuilt, faults

All three pass, with the record among their checks (every recorded figure
within its tolerance of ``runs/signoff.csv``) and, for the ECO
configuration, ``frozen`` and its 13 goals. The lines are in
``release_v12_excerpt.txt``. At the release bars the ECO configuration's
mutation run, which also draws mutants in the bank's RTL under the top's
bench, leaves two survivors: 95 of release 1.1 and a stuck residue bit of
``u_bank0``'s second decoder, the bank survivor that the 1.1 top's release
run also leaves (survivor 2 there), which only the extra bench's fault
runs reach. The 1.1 top's release run leaves survivors 2, 24 and 95, as in
release 1.1.

8 Not checked
=============

* Power and IR drop remain estimates, since the SRAMs have no power model
  of their own.
* The ring model's proofs of the 1.2 rule time out (run record of the ring
  model); the bound rests on the testbench's runs.
* The hold margins of the ECO's timing stage (6 ps) and its setup margin
  (10 ps) are those of the stage's script; the top's hold in shift is read
  by sign-off and flat timing alone.
