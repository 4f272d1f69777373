.. ============================================================================
.. index.rst
.. List of the Bemidji-LLC documents
.. ============================================================================

=====================
Bemidji-LLC documents
=====================

Bemidji-LLC is one 128 KB slice of the shared last-level cache of a 128-core
server processor, in ASAP7 at 1.067 GHz. The following table lists its
documents.

.. table:: Documents

   ========================================== ======================================================
   Document                                   Contents
   ========================================== ======================================================
   `Bemidji-LLC specification`_               design, units, memories, pipeline, ring flow control,
                                              protocol decisions, clocks and resets, floorplan,
                                              clock and power plan, bank constraint set, targets,
                                              known weaknesses
   `Bemidji-LLC interface specification`_     ports, ring, messages, coherence outcomes, resets,
                                              registers, bank ports, error codes
   `Bemidji-LLC design review`_               faults found in the plan, their fixes and the tests
                                              that cover them
   `Bemidji-LLC integration notes`_           outline, pins and edges, supply, clocks, port budgets,
                                              resets, scan, hand-off views, known weaknesses
   ========================================== ======================================================

.. _Bemidji-LLC specification: specification.html
.. _Bemidji-LLC interface specification: interface.html
.. _Bemidji-LLC design review: design_review.html
.. _Bemidji-LLC integration notes: integration.html
