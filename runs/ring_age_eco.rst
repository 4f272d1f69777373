.. ============================================================================
.. ring_age_eco.rst
.. Release 1.2 ring age rule: patch, tests and ECO attempts
.. ============================================================================

====================================================
ring_age_eco: ring age rule as an ECO on the 1.1 top
====================================================

1 Patch and tests
=================

The age rule is one patch (``eco/ring_age.patch``) that make applies to a
copy of ``rtl/`` and ``tb/`` (``make ring-age-src``). It adds 47 registers
to the ring stop: five wait counts of 5 bits, a 10-bit age order, two 3-bit
hold counters and the 6-bit allow register, decided a cycle ahead, so that
each source valid of the arbiter gains only an AND. Synthesis gates none of
them, so the ECO adds no clock gate.

The testbench gains ``+test=ring_age`` (pass-through streams of each class,
one-flit streams on every returned credit, responses while requests wait,
and the exact hold of 7 cycles in each class) and ``+test=ring_age_reset``.
The figures below are from the sign-off command's lock, design, bench,
coverage and mutants checks on the patched copy (before the exact-hold case
was added), and from simulator runs of the bench.

.. table:: Function of the patched copy

   ========================= ================= ===================
   Figure                    Release 1.1 RTL   Patched RTL
   ========================= ================= ===================
   ring_wait_max, ring_age   169 (fails)       22 (bound 41)
   ring_wait_max, reset run  163 (fails)       17
   read hit                  34.15 GB/s, 12    34.15 GB/s, 12
   express latency           4 to 4            4 to 4
   coverage                                    passes
   mutants                                     29 of 30, 17 of 20
   ========================= ================= ===================

The control survivors 106 and 109 (hold counter bits) were answered by the
exact-hold case, which fails on both mutated copies (pass-through released
2 and 4 cycles early) and passes on the patch. The sign-off mutation run was
not repeated after it. Survivor 95 is that of release 1.1.

2 Functional patch of the routed netlist
========================================

No tool computes the patch, so the project derives it by simulation. Both
RTL revisions, the reference netlist (the synthesized patched RTL) and the
routed 1.1 netlist are simulated under one random state (2,048 vectors,
registers and macro pins drawn by name, ``scripts/eco/netsig.py``). Two
methods were tried.

**Cut and copy** (``scripts/eco/eco_patch.py``, attempts 1 to 4). Routed
nets that carry the old function of a changed RTL signal are cut points,
and their loads move to a copy of the reference netlist's logic. The
netlist has no net for three of the six source valids, so the cut falls on
the grant nets, and the copy brings the reference netlist's grant logic,
which synthesis mapped for area: 17 cut points, 306 cells added, 56
removed, all 22,887 sinks equal, and some 300 ps of setup lost.

**Masks** (``scripts/eco/eco_mask.py``, attempt 5, the layout of release
1.2). The RTL change reaches the existing logic only through ``allow_q``:
each source valid of the arbiter is ANDed with its allow bit. So the
routed arbiter is kept gate for gate and each routed net that carries a
source's valid (or its complement) takes the masked signal through one new
gate: 14 mask nets (line, message response and writeback valids, the
request pass-through valid and pass credit, the response pass-through open
grant and lock source, the two message valids where the netlist has them)
and one gate input (``remap21284/A2``, whose net also serves local
delivery). Every sink on the masked logic takes it, so the 3,102 gates
between the mask nets and the sinks are rewired in place and none is
cloned; 30 pins move. Pins whose net also feeds logic that keeps the old
function are found by simulation: three (the line buffer's own load enable
and valid), each left unmasked where fewer sinks then differ. The 47 new
registers come with their next-state logic copied from the reference
netlist in the fastest flavour and the next drive up; it reads the grants
at the roots of their buffer trees and every other existing net through one
new tap buffer, so that no existing path gains more than one pin of load,
and it builds anew what the routed logic derives from the grants (taken
slots, credits), where the routed cells are slow and their nets long.

.. table:: Functional patch by masks (``build/ring_age/patch/patch.txt``)

   ================================== ========
   Figure                             Value
   ================================== ========
   sinks checked against reference    22,887
   sinks differing                    0
   mask gates (with allow inverters)  18
   tap buffers                        21
   registers (SDFHx2, fastest)        47
   cells of the registers' logic      198
   gates rewired in place             3,102
   pins moved                         30
   clones, cells removed              0, 0
   ================================== ========

The check was seen to fail: without the mask of ``remap21284/A2`` the
script reports 249 sinks differing (grant and output flit registers) and
exits with status 1.

3 Layout attempts
=================

``make ring-age`` copies the signed-off 1.1 top (its threshold recovery
variant) to the ``ring_age_patch`` variant and makes the patch there with
every existing cell locked: the new cells start at the mean place of their
neighbours, the 47 registers hang on three new leaf buffers of the clock
tree (siblings of the leaf buffer of the nearest register, 16 registers
each), are stitched into the chain ahead of the nearest scan flop (chain
order file renewed), and only the new cells are legalised, with two free
sites on either side except the mask gates. Only the changed nets are
routed; the router is called again from its own wires while violations
fall (``AGE_ROUTE_CALLS``). The ``ring_age`` variant then takes the timing
stage (``flow/scripts/eco_ring_age_timing.tcl``) on the project's
extraction of the patched layout: each cell on a path under the setup
margin takes the fastest flavour of its footprint (clock gates and tree
buffers excepted), and new delay cells mend hold, placed and routed with
every other cell locked.

.. table:: ECO attempts (setup at SS on the project's extraction)

   === ======================================= =========== ===================== ===============================
   No  Method                                  Cells       Setup WNS / TNS (ps)  Result
   === ======================================= =========== ===================== ===============================
   1   copy at the grant cut, draft RTL        +309 -58    -295.2 / -157,001     routed clean; 2,745 flavour
                                                                                 swaps reach -148.0 and break
                                                                                 hold, so none are made
   2   old logic kept, a multiplexer selects   +331        -358.8 / -204,242     hold -13.7 (SS), -11.4 (FF);
       the copy while an allow bit is clear                                      route left violations
   3   copy from a netlist mapped for delay    not placed                        1,433 sinks still differ after
       (``scripts/eco/rtl_mapped.sh``)                                           6 rounds
   4   method 1, final RTL                     +306 -56                          route leaves 1,682 violations
                                                                                 at the east end of the output
                                                                                 multiplexer; extraction refuses
                                                                                 it
   5a  masks, changed sinks only (40 clones),  +303        -275.1 / -108,643     routed clean after 5 calls;
       copied logic as synthesized, existing                                     clones far from their loads,
       leaves                                                                    leaves slowed by new sinks
   5b  5a, every sink on the masked logic      +263        -254.5                no clone, 30 pins moved
   5c  5b, copied logic in the fastest flavour +263        -201.1                the allow path reads the old
                                                                                 taken and credit logic
   5d  5c, taps, grants at their roots, new    +287        -86.8 / -18,588       routed clean at the first call
       leaf buffers (before the timing stage)
   5e  5d with the timing stage, margin 3 ps   +395        -15.9 / -68 (bank     sign-off slack +3.3 ps at SS
       (eco_r1)                                            input budgets only)   (partial run): under the 5 ps
                                                                                 target
   5f  5d with the timing stage, margin 10 ps  +495        -15.9 / -68 (bank     the layout of release 1.2,
       (eco_r2)                                            input budgets only)   section 4
   === ======================================= =========== ===================== ===============================

The bank input budget ends read -16.1 ps on the 1.1 layout by the same
timing and pass at sign-off, which times the bank by its own views; the
timing stage leaves them out of its goal.

In 5a to 5c the worst path ran from the request credits through the old
taken and credit logic (an inverter driving 30 fF, 145 ps) into the copied
allow logic, and the grant trees, loaded by the copy's reads, lost 50 to
80 ps; in 5a the new registers also slowed the leaves that they joined
(``ring_stop_rst_q`` 28 ps later). In 5e the worst path at sign-off, ``u_tag_pipe.u_mfq.state_q[26]`` to
``fifo_q[26]``, is one that the ECO did not touch, slowed by the extra load
of the new leaf buffers' parents; margin 10 covers it.

4 Release 1.2 layout (run eco_r2)
=================================

The layout of release 1.2 is attempt 5f, built by ``make ring-age`` at
commit cec01c6 with 8 threads a stage. The timing stage swapped 3,736 cells
to the fastest flavour (``ring_age_swaps.txt`` in the variant's results)
and added 208 hold cells on 403 nets, routed clean at the first call. The
following table gives its timing by the flow on the project's extraction
before and after the stage, the after column from the extraction of the
final layout.

.. table:: Timing stage of eco_r2 (flow timing, SS setup and FF hold)

   ================================ =============== ===============
   Figure                           Before          After
   ================================ =============== ===============
   setup WNS, SS                    -86.8 ps        -16.0 ps
   setup TNS, SS                    -18,587.7 ps    -68.0 ps
   hold WNS, FF                     -9.5 ps         +8.0 ps
   ends under 0, setup              891             9 (bank inputs)
   ================================ =============== ===============

The first whole sign-off of the ECO configuration on this layout passed 29
checks and failed ``levels``: the layout rebuild of this build had written
the bank's GDS again, so the bank's last own run (on the file of the 1.1
build) no longer judged it. The bank's whole run on the rebuilt GDS (run
bank_r12) ends SIGNOFF PASS with the figures of bank_r11 (setup +11.4 ps,
hold +13.2 ps, IR drop 0.97%), and the second whole run of the ECO
configuration gives the verdict below.

.. table:: Sign-off of the ECO configuration, run eco_r2, against the 1.1 top (slice_r18)

   ================================== ================ ================
   Figure                             1.1 top          ECO top
   ================================== ================ ================
   verdict                            PASS, 29 checks  29 of 30 [1]_  
   setup slack, func SS               +10.0 ps         +9.0 ps
   hold slack, FF                     +8.7 ps          +8.0 ps
   ring_wait_max (bound 41)           n/a              22 cycles
   read hit                           34.15 GB/s, 12   34.15 GB/s, 12
   express latency                    4 to 4 cycles    4 to 4 cycles
   cell area                          9,912 um2        9,965 um2
   synthesized cells                  41,125           41,430
   cells added, removed, moved        n/a              495, 0, 0
   cells resized (flavour swaps)      n/a              3,736
   nets rerouted                      n/a              within 1,641 [2]_
   mutants, all and control           29/30, 19/20     28/30, 19/20
   ================================== ================ ================

.. [1] The first whole run failed only ``levels``, as above. The second
   whole run had passed every check up to the mutation run when the
   machine that ran it was shut down; its verdict and reports were lost
   with the build folder.
.. [2] The goal on rerouted nets passed in the first whole run; its
   figure was lost with the build folder.

The project's target checks (``make targets``) on this layout all pass:
flat timing setup +8.5 ps and hold +8.0 ps in every bank context, both
modes and corners, slice power 195.6 mW at TT, top SLVT share 8.1%, 2,172
hold cells at the top, clock skew 85 ps, IR drop 2.48% for both levels.
The scan shift simulation of the ECO netlist passes 21,916 checks with the
47 new registers in chain 5 (2,635 flops).

The mutation run leaves survivor 25, the wait count of one-flit responses
that never counts up (``llc_ring_stop.sv``, the increment of
``wait_count_next`` for ``SRC_MSG_RSP``): ``+test=ring_age`` gives the aged
role in the response class to line data, so that one-flit responses are
never the only waiting source. Survivor 95 is that of release 1.1.

The patch's testbench therefore gains the phase ``age_lone_response_case``
of ``+test=ring_age``: a write-back acknowledgement, a one-flit response,
waits alone behind a pass-through stream. In a simulation of the patched
RTL it waits 16 and 18 cycles and the run passes; with mutant 25 applied
it waits 145 cycles and the bench fails. The sign-off's design, bench,
coverage and mutation checks of the ECO configuration, run alone on commit
913c2e9 (``--only design,bench,coverage,mutants``), pass with this phase:
the design's bench catches 29 of 30 mutants and 19 of 20 in control logic,
and only survivor 95 is left.


5 Release run
=============

The release run of 1.2 (run record ``release_v12.rst``, a clean clone of
commit 913c2e9) rebuilt the 1.1 top and repeated this ECO cell for cell:
287 cells of the patch, 208 hold cells on 403 nets and 3,736 flavour
swaps, with the timing stage's figures of the table above. Its whole
sign-off of the ECO configuration ends:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 487 s
   PASS  goals        13 of 13 items passed, 0 s
   SIGNOFF PASS llc_slice_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

with setup +9.0 ps at SS and hold +8.0 ps at FF in both modes, and the
goals' figures: 0 cells moved, 0 removed, 495 added (bound 520), 3,736
resized (bound 3,800) and 1,445 nets rerouted (bound 1,641). The longest
wait at the ring output is 22 cycles, within the bound of 41.

The clock skew across both levels reads 85 ps in the release run's flat
timing, against 83 ps in 1.1: the top's registers are clocked 340.0 to
398.7 ps after the root, where the latest was 396.0 ps. A reading of the
clock arrivals on the release run's flat timing netlists and parasitics
(func, SS, a one-off timer session, not a project check) puts the 47 new
registers at 388.4 to 399.0 ps, on the three new leaf buffers, and the
35 latest registers of the top are all new ones. The ECO therefore adds
about 3 ps of skew through its own leaves, which hang one level below the
tree's existing leaf buffers' parents; the frozen tree was not rebuilt.

6 Open
======

- The ring model's proofs of the 1.2 rule, of the uncapped hold and of
  three mutants time out at 300 s and stand as misses (run record of the
  ring model).
- Mutation survivor 95, as in release 1.1.
