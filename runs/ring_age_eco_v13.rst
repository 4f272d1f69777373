.. ============================================================================
.. ring_age_eco_v13.rst
.. Release 1.3 ring age ECO: causes, fixes and timing stage
.. ============================================================================

=============================================
ring_age_eco_v13: ring age ECO of release 1.3
=============================================

1 Change
========

Release 1.3 changes one term of the age rule (the interface specification,
section 3.2). While the request hold is active, the request pass-through
head is eligible only if it ranks ahead of every aged local request in the
age order. In the patch this is one more condition on the head's
eligibility, computed a cycle ahead from the existing next-state values
(``req_holding_next``, ``aged_next`` and ``older_next``), so no register is
added and the grant path keeps its depth. The ECO restarts from the
signed-off 1.1 top, as in release 1.2, with the masks method, the same
mask nets and taps, and the ``[frozen]`` table of release 1.2.

The functional patch of the routed netlist reads as in release 1.2: 22,887
sinks checked against the reference netlist, 0 differing, 18 mask gates, 21
taps, 47 registers, 183 cells of the registers' logic, 3,102 gates rewired
in place, 30 pins moved, no clone and no cell removed
(``build/ring_age/patch/patch.txt``).

2 Endpoints under zero by cause
===============================

The timing stage first reads every endpoint under zero at the slow corner
on the project's extraction of the patched layout, leaves out the bank's
input budget ends as release 1.2 did, and gives each the first cause that
its worst path shows. Paths through a mask gate form the mask group, paths
through the new logic or its registers the new logic group, paths launched
or captured by a register below a branch that took a new leaf buffer the
clock group, and paths through a net that gained a sink (tap, mask gate or
new logic) the new load group. The loss is measured against the same
endpoint of the signed-off 1.1 top (``build/ring_age/patch/slacks_v11.txt``,
endpoints under 40 ps).

.. table:: Endpoints under zero before any swap (run eco13_a, the layout of release 1.3)

   =========== ========= ============ ============= ============================================
   Group       Endpoints Worst slack  Largest loss  Worst endpoint
   =========== ========= ============ ============= ============================================
   mask        496       -72.2 ps     88.1 ps       ``u_ring_stop.out_flit_q[189]``
   new logic   0
   clock       0
   new load    1         -6.1 ps      27.0 ps       ``u_ring_stop.in_valid_q``
   other       3         -10.3 ps     23.5 ps       ``u_tag_pipe.u_mfq.acks_q[15]``
   =========== ========= ============ ============= ============================================

Release 1.2 had 891 endpoints under zero, worst -86.8 ps, before its timing
stage. The mask group is the cost of the rule's entry point: each masked
source path (source valid, mask gate, open grant, ``out_flit_q``) gains
one gate, and the 1.1 recovery had left those paths near its margin. It
is repaired by swaps alone.

No endpoint lies in the clock group. Release 1.2 hung each new leaf buffer
beside the leaf of the nearest register, whatever that branch's slack, and
its worst path at sign-off was one that the ECO did not touch, slowed by
the new load on a parent (ECO run record of release 1.2, section 3). The
patch stage now rates every ungated branch of ``clk`` that drives leaf
buffers by the least setup slack launched and hold slack captured by the
registers below it, less the margins, on the 1.1 top's extraction, and
hangs each new buffer on the best branch within 60 um of its registers,
one buffer to a branch: ``clknet_leaf_76_clk`` (63.2 ps left),
``clknet_leaf_86_clk`` (35.4 ps) and ``clknet_leaf_80_clk`` (13.9 ps).

The new load endpoint is ``in_valid_q``, whose path starts at the ring
stop's reset register: the taps that the new logic reads the reset through
add 3.4 fF to its output and 1.2 fF to the inverter after it, and the
slower edge costs 27 ps along the path's buffer chain. The three other
endpoints keep their sinks and wire lengths and lose by coupling to the
new wires beside them (``rsp_drop_q``'s output net, same 25.5 um, reads
11.30 fF against 7.05 fF).

Two fixes at these causes were tried in run eco13_b and taken back: each tap
placed beside the driver of the net that it taps, and the new registers
entered into the scan chain ahead of the nearby scan flop whose scan input
driver has most slack. The legaliser moved the taps up to 3 um from their
drivers in the crowded arbiter, and the new routes coupled with more
existing nets:

.. table:: Causes with the two further fixes (run eco13_b), against run eco13_a

   ============================== ============== ==============
   Figure                         eco13_a        eco13_b
   ============================== ============== ==============
   mask group                     496, -72.2 ps  491, -79.6 ps
   new load group                 1, -6.1 ps     1, -9.2 ps
   other group                    3, -10.3 ps    19, -15.2 ps
   cells resized                  735            739
   new SLVT cells                 415            433
   hold cells                     125            120
   ============================== ============== ==============

3 Timing stage
==============

Each endpoint's goal is the setup margin of 10 ps, or its slack on the
1.1 top where that was lower, so endpoints that the ECO did not slow are
left as they were signed off. Only cells on the present worst path of an
endpoint under its goal change flavour, one step at a time (RVT to LVT,
LVT to SLVT), the cell of largest estimated gain first (its delay on the
path times about a fifth from RVT to LVT and a sixth from LVT to SLVT,
from the kit's tables), and the endpoint is timed again after each step.
A recovery pass then takes the changed cells with most slack first back
to their old flavour, and keeps each return whose paths and those of its
input drivers keep their goals. Hold is then repaired with new delay
cells as in release 1.2.

.. table:: Timing stage of run eco13_a against release 1.2 (flow timing, SS setup and FF hold)

   ================================== ================= =================
   Figure                             Release 1.2       Release 1.3
   ================================== ================= =================
   endpoints under zero before        891               500
   setup WNS, SS, before              -86.8 ps          -72.2 ps
   flavour steps                      every cell of     919 (2 rounds)
                                      every path under
                                      10 ps
   cells changed before recovery      3,736             846
   cells returned by recovery         none              111
   cells resized                      3,736             735
   of which to SLVT                   3,736             415
   of which RVT to LVT                0                 320
   endpoints under their goal after   9 (bank inputs)   0
   hold cells                         208 on 403 nets   125 on 231 nets
   ================================== ================= =================

The setup WNS after the stage, -16.1 ps, is a bank input budget end that
reads the same on the 1.1 top and is left to the budgets.

4 Sign-off of run eco_r3
========================

Run eco_r3 is the layout of attempt eco13_a, built by ``make ring-age`` in
the build of commit 582a4ee with 8 threads a stage, after bank_r13 and
slice_r19, the whole sign-offs of the bank and of the 1.1 top in the same
build (SIGNOFF PASS each, every figure as in the release run of 1.1). Its
whole sign-off under ``signoff/llc_slice_eco.toml`` with ``--record`` ends:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 210 s
   PASS  mutants      2 of 2 items passed, 1070 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        13 of 13 items passed, 0 s
   SIGNOFF PASS llc_slice_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The following table sets its figures against the release run of 1.2.

.. table:: Sign-off of the ECO configuration, eco_r3 against eco_r2

   ================================== ================ ================
   Figure                             eco_r2 (1.2)     eco_r3 (1.3)
   ================================== ================ ================
   verdict                            PASS, 30 checks  PASS, 30 checks
   setup slack, func SS               +9.0 ps          +9.1 ps
   hold slack, FF, both modes         +8.0 ps          +11.2 ps
   ring_wait_max                      22 cycles        29 cycles
   read hit                           34.15 GB/s, 12   34.15 GB/s, 12
   cell area                          9,965.4 um2      9,960.5 um2
   placed cells                       56,117           56,019
   cells added, removed, moved        495, 0, 0        397, 0, 0
   cells resized                      3,736            735
   nets rerouted                      1,445            1,173
   IR drop                            1.51%            1.50%
   sign-off power at TT               399.2 mW         399.0 mW
   ================================== ================ ================

The longest wait rises from 22 to 29 cycles because the testbench of
release 1.3 adds cases that keep slots back on purpose: the longest is a
``MemWr`` ranked behind a ``MemRd`` (*L* = 1, *n* = 2, own bound 37). Every
message of the run stays within its own bound, the least margin being 4
cycles.

The mutation run of this sign-off used the testbench of commit 582a4ee
and left three survivors by the design's own bench: 95 of release 1.1, 24
(a stuck compare in the tag pipeline's partner word, at an error position
that the tag decoder gives only with an error, shown equivalent by a SAT
check of the decoder outside the project's checks and listed in the
testbench description) and 25 (the ``MemRd`` term of the head's rank in
the new rule, inverted). The testbench of commit 51c7608 adds two order
cases that catch 25 (section 5).

5 Function checks after the mutants
===================================

The function checks of the ECO configuration were run again on the
testbench of commit 51c7608, alone (``--only design,bench,coverage,mutants``
with an output folder of their own), on the same build:

.. code-block:: text

   PASS  design       14 of 14 items passed, 33 s
   PASS  coverage     3 of 3 items passed, 300 s
   PASS  bench        15 of 15 items passed, 375 s
   PASS  mutants      2 of 2 items passed, 468 s
   SIGNOFF PARTIAL llc_slice_eco (not signed off): 4 passed

The design's own bench now catches 28 of 30 mutants and 19 of 20 in
control logic, leaving survivors 24 and 95, with ``ring_wait_max`` 29. The
layout does not depend on the testbench, so the other checks of eco_r3
stand.

The testbench of commit fa1806d adds the cases of the ring model's bound
traces (model record, section 7). Its function checks, with ``gatesim``,
were run alone on the same build (output folder ``signoff_fn14``):

.. code-block:: text

   PASS  design       14 of 14 items passed, 76 s
   PASS  coverage     3 of 3 items passed, 656 s
   PASS  bench        15 of 15 items passed, 758 s
   PASS  mutants      2 of 2 items passed, 1000 s
   PASS  gatesim      24 of 24 items passed, 1041 s
   figures: bench_read_hit_gbps=34.15 bench_read_hit_latency_max=12 bench_express_latency_min=4 bench_express_latency_max=4 bench_cycles=1765 bench_ring_wait_max=39

The longest wait becomes 39 cycles, the ``DataS`` of the second case
(bound 40), within the goal of 41. The survivors stay 24 and 95. The
checks ran beside the release run, at a lower priority, so their times are
longer than alone.

6 Hand-off views
================

``make views`` on the same build wrote both levels' views with the ECO top
and the SPEF of eco_r3's sign-off. Each of the eight SDCs read back in a
fresh timer session with no unmatched object and the slack of sign-off,
for the slice:

.. code-block:: text

   read_check: llc_slice func SS: build/handoff/llc_slice_func_slow.sdc, unmatched 0, setup +9.054 ps (sign-off +9.054), hold +32.319 ps (sign-off +32.319)
   read_check: llc_slice func FF: build/handoff/llc_slice_func_fast.sdc, unmatched 0, setup +231.647 ps (sign-off +231.647), hold +11.190 ps (sign-off +11.190)
   read_check: llc_slice shift SS: build/handoff/llc_slice_shift_slow.sdc, unmatched 0, setup +4598.795 ps (sign-off +4598.795), hold +32.319 ps (sign-off +32.319)
   read_check: llc_slice shift FF: build/handoff/llc_slice_shift_fast.sdc, unmatched 0, setup +4763.147 ps (sign-off +4763.147), hold +11.190 ps (sign-off +11.190)

7 Release bars on the same build
================================

The ECO configuration was run with ``--release`` on the same build, with
the testbench of commit 51c7608 (04:27 to 05:41):

.. code-block:: text

   PASS  goals        13 of 13 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS llc_slice_eco: 31 passed; not applicable: antenna, rebuilt, faults

Its mutation run leaves survivors 24 and 95 and the bank decoder residue
survivor known from the release runs of 1.1 and 1.2. The bank and the 1.1
top were not run with ``--release`` in this build.

8 Open
======

- The release run of 1.3 on a clean clone, ``make views`` on it and the
  three release bars, and the tag ``v1.3``. A release run was started on a
  clean clone of commit 582a4ee and stopped during the bank's sign-off,
  because it could not end within the working session.
- Mutation survivors 24 (equivalent, above) and 95 (as in release 1.1),
  so the design's bench catches 28 of 30 mutants of this draw where the
  release 1.2 draw gave 29 of 30.
