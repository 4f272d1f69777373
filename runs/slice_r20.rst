.. ============================================================================
.. slice_r20.rst
.. Release 1.4 top: new layout from the mended RTL
.. ============================================================================

==========================================================
slice_r20: top of release 1.4, laid out from the RTL again
==========================================================

1 Change
========

Release 1.4 mends four defects in the top's RTL (commit 9b7ff8c). Each
ring class's input buffer held the flits for the slice and the passing
flits in one arrival-order queue with one head, so a read hit waited behind
a passing request that lacked a downstream slot, and a passing request
behind a ``GetS`` that lacked a response buffer line. The tag pipeline took
the data flits of a ``PutM``, ``MemData`` or ``FwdData`` only from its
compare stage, which held a passing response two cycles behind a
``MemData`` and a ``GetS`` one cycle behind a ``PutM``. The miss and fill
queue's invalidation sequencer took the lowest waiting entry, so an entry
with a higher index could wait for ``Inv`` without bound.

The buffer now keeps one store in arrival order with a pass-through head
and a head for the slice, the tag pipeline takes data flits in the cycles
after the grant into two line-data registers, and the sequencer, the sender
of forwards and ``MemRd`` and the replay and writeback pick serve their
entries in rotation. The testbench cases of commit 64960d1 fail on the RTL
of release 1.3 and pass on the mended RTL:

.. code-block:: text

   case A      DataS not by +40, 57 cycles after the GetS once slots returned (12)
   case B      pass-through not by +20, after 40 cycles once slots returned (3)
   case C      pass-through after 5 cycles (3), line data credit after 7 (5)
   case D      DataS after 13 cycles (12), PutM credit 7 (6), GetS credit 5 (4)
   depth 8     first Inv not within 616 and 608 cycles, 23 batches first (7)
   depth 24    first Inv not within 1098 and 1089 cycles, 60 and 61 first (23)

The change needs storage that an ECO on the signed-off database cannot
give without remaking most of the ring stop: 1,129 registers and a second
read port for each buffer. The top is therefore laid out again from the
committed RTL by the top's own flow and its threshold-swap ECO stage, with
the outline, pins, floorplan, clock plan and flow settings of release 1.1,
and the bank of bank_r11 (rebuilt as bank_r14 with every figure equal).
The ring age ECO of releases 1.2 and 1.3 is left out of the build.

2 Runs
======

slice_r20 is the first layout, on the build of commit 9b7ff8c. Synthesis
gives 47,202 cells (41,447 for the RTL of release 1.3 under the same
script, 48,000 allowed), global routing leaves 6 gcell edges over
capacity and detailed routing none. The routed top misses setup by
54.8 ps (TNS -322 ps), and the ECO stage's 45 flavour swaps and its
threshold recovery leave +10.0 ps by the flow's timing. Sign-off's timing
and electrical checks (``--only placement,size,slack,electrical,goals``)
passed slack (setup +9.6 ps at SS, hold +8.4 ps at FF) and failed one
pin's slew in both modes:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst clockgate$_2018/SE 0.3993 ns (at most 0.32)
   fail cell_area_um2: 11250 (at most 11000)

The scan enable hook builds its tree from 20 um bins after placement, and
the clock gate had later moved 175 um east of its leaf buffer. The flow's
slew repair never sees the tree, because the functional constraints hold
``scan_en`` low. The slew buffer stage now reads the violators a second
time with ``scan_en`` free and keeps those on the tree's nets (commit
957b8a5), and slice_r20b is the ECO stage redone on the routed database of
slice_r20 with that check. It adds one buffer on the leaf net beside the
44 that the stage puts on long bank output wires, and its whole sign-off
passes every check but the area goal. The incremental routing behind the
buffers moved the worst setup path, a grant into ``out_flit_q[43]`` of the
ring stop, from +9.6 to +5.1 ps, which still meets the +5 ps target of
release 1.1.

.. table:: The top of release 1.3 and that of release 1.4

   =============================== ==================== ====================
   Figure                          eco_r3 (1.3)         slice_r20b (1.4)
   =============================== ==================== ====================
   verdict                         PASS, 30 checks      OPEN, 28 passed, goal
                                                        ``cell_area_um2`` open
   setup slack, func SS            +9.1 ps              +5.1 ps
   hold slack, FF                  +11.2 ps             +8.4 ps
   synthesized cells               41,430               47,202
   placed cells                    56,019               64,943
   cell area                       9,960.5 um2          11,250.2 um2
   hold cells                      2,089                2,614
   top SLVT share                  2.16%                2.33%
   IR drop, top VDD                1.50%                1.84%
   clock insertion, skew           400 ps, 87 ps        403 ps, 91 ps
   sign-off power at TT            399.0 mW             400.6 mW
   slice power, top's workload     195.3 mW             197.0 mW
   flat timing setup, hold         +9.2 ps, +11.2 ps    +5.1 ps, +8.4 ps
   longest ring output wait        39 cycles            39 cycles
   =============================== ==================== ====================

3 Area
======

The top's standard cells take 11,250 um2 against the goal of 11,000 um2
that release 1.1 set. Synthesis adds 988 um2 to the top: 329 um2 of
registers (a second head of 288 bits for each buffer and the two 256-bit
line-data registers) and 656 um2 of logic, most of it the second read port
of each store. The layout adds about 300 um2 more in repair and hold
buffers around the new high-fanout selects. The flops' share follows from
the storage that keeps each kind from waiting on the other, and a store
of one entry less per class cannot hold a full class of one kind. The
goal stands in ``signoff/pending`` with this cause, and ``make targets``
fails its ``buffers`` check on the same figure.

4 Not checked
=============

* slice_r20's own whole sign-off was not run, only its timing and
  electrical checks.
* The area that registered read selects or a buffer without head
  registers would save was estimated, not laid out.
