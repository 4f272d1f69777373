.. ============================================================================
.. slice_r15a.rst
.. Top rebuilt against bank views with wires
.. ============================================================================

===============================================
slice_r15a: top rebuilt against corrected views
===============================================

1 Cause and fix
===============

Flat timing of slice_r14 missed setup by 183 ps on the read return, while
the top alone met it by 29 ps. The bank's timing views were the cause. The
view script extracted the routed bank, but the extraction never reached the
timer, so the views were written without any wire: the clock tree path of
the bank read 136 ps against the real 249 ps, and ``clk`` to ``rdata[206]``
about 230 ps against 540 ps. The top's tree therefore clocked the bank pins
as if the bank's registers were 100 ps earlier than they are, and the top's
own timing saw the read data arrive 250 ps early.

The views are now written with the extraction handed to the timer. The top
was rebuilt from synthesis against them, with no other change. The bank is
that of bank_r8, whose layout the rebuild reproduced exactly.

2 Results
=========

The tree builder now sees the banks' real insertion and clocks every
register within 49 ps across both levels.

.. code-block:: text

   post_cts slow  setup_wns     12.9 setup_tns        0.0 hold_wns     28.4
   global_route slow  setup_wns    -15.7 setup_tns      -37.3 hold_wns     22.8
   global_route fast  setup_wns    215.4 setup_tns        0.0 hold_wns     15.0

The following table compares flat timing (functional mode, setup at SS and
hold at FF) with that of slice_r14.

=============================== ============ ============
Figure                          slice_r14    slice_r15a
=============================== ============ ============
Flat setup, worst (ps)          -183.3       -16.1
Flat hold, worst (ps)           -21.6        +6.9
Top register clock (ps)         328 to 375   407 to 456
Bank register clock (ps)        429 to 469   417 to 452
Skew across levels (ps)         141          49
=============================== ============ ============

The worst flat path now lies inside the top, at the ring input registers,
and every path across a bank boundary meets setup and hold. The top took
more time outside the banks than the first budgets allow (up to 645 ps on
the write data against 450 ps), with positive slack in every context. These
figures gave the rebudget, which the budget record, section 5, lists. The
layout was not judged by sign-off.
