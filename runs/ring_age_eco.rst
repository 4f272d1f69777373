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

No tool computes the patch, so ``scripts/eco/eco_patch.py`` derives it.
Both RTL revisions, the reference netlist and the routed 1.1 netlist are
simulated under one random state (2,048 vectors, registers and macro pins
drawn by name). Routed nets that carry the old function of a changed RTL
signal are cut points, taken nearest to the registers, and their loads move
to a copy of the reference netlist's logic. A round adds cut points until
every register's next state, output port and macro input equals the
reference's. On the final patch three rounds end with 17 cut points
(grant bits, two taken-slot signals and three source valids), 306 cells
added (47 registers), 56 removed and 48 loads moved, and 22,887 sinks equal.
The check was seen to fail: rounds 0 and 1 leave 1,327 and 3 sinks
differing, and the delay-mapped attempt below stopped with 1,433.

The netlist has no net for three of the six source valids, so the cut
falls on the grant nets and the copy brings the reference netlist's grant
logic, which synthesis mapped for area.

3 Layout attempts
=================

``make ring-age`` copies the signed-off 1.1 top to the ``ring_age``
variant, makes the patch with every existing cell locked, stitches the new
registers into the chain ahead of the nearest scan flop (chain order file
renewed), and routes the changed nets.

.. table:: ECO attempts (SS setup on the project's extraction)

   ===  ===================================  ==========  ================  ==============================
   No   Method                               Cells       Setup WNS / TNS   Result
   ===  ===================================  ==========  ================  ==============================
   1    copy at the grant cut, draft RTL     +309 -58    -295.2 / -157,001 routed clean; 2,745 flavour
                                                         ps                swaps reach -148.0 and break
                                                                           hold, so none are made
   2    old logic kept, a multiplexer        +331        -358.8 / -204,242 hold -13.7 (SS), -11.4 (FF);
        selects the copy while an allow bit                                route left violations
        is clear
   3    copy from a netlist mapped for       not placed                    1,433 sinks still differ
        delay (``scripts/eco/rtl_mapped.sh``)                              after 6 rounds
   4    method 1, final RTL                  +306 -56                      route leaves 1,682
                                                                           violations at the east end
                                                                           of the output multiplexer
                                                                           (352 to 359, 265 to 272 um);
                                                                           extraction refuses it
   ===  ===================================  ==========  ================  ==============================

The worst path of attempt 1 runs from ``ring_stop_rst_q`` through six
copied cells into the old grant buffer tree and the output multiplexer to
``out_flit_q[189]``: arrival 1,484.7 ps against 1,189.5 ps required. The
copied grant logic alone spans 390 ps, where the routed logic that it
replaces fitted in the 10 ps left by the threshold recovery.

4 Open
======

The ECO is not closed, so release 1.2 is not signed off and not tagged, and
``make signoff`` and ``make views`` remain those of release 1.1. The next
step is a grant implementation of the depth of the routed one: the allow
bits ANDed into the existing source terms, which needs the cut taken at the
arbiter's inputs (register outputs) rather than at the grant nets, and a
route of the changed nets that closes in the crowded east end. Not run on
any ECO layout: the whole sign-off of ``signoff/llc_slice_eco.toml``,
equivalence, frozen, scan shift, flat timing, targets and views. The ring
model's 1.2 run times out (run record ring_age_model).
