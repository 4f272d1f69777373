.. ============================================================================
.. release_v14.rst
.. Clean build and sign-off of release 1.4
.. ============================================================================

===================================================
release_v14: bank and top, clean build and sign-off
===================================================

1 Run
=====

Release 1.4 lays the top out again from the mended RTL (run record
``slice_r20.rst``). Its clean run is made on a clean clone of commit
7085bf6 with ``build/`` a fresh link to an empty folder, at 8 threads a
stage:

1. ``make signoff SIGNOFF_ARGS=--record``, which built the bank and the top
   from the RTL, signed both off, ran the scan shift simulations of both
   and ran ``make targets``. It took 61 minutes (00:02 to 01:03). The
   recorded figures equal those of ``runs/signoff.csv`` as committed at
   7085bf6, so the record file did not change. ``make`` ends with an error
   because the ``buffers`` target fails on the top's cell area.
2. ``make views`` in the same clone.

The build repeats the working build's runs bank_r14 and slice_r20b figure
for figure.

2 Results
=========

The following table gives the main figures of both levels.

=============================== ================ =====================
Figure                          llc_bank         llc_slice
=============================== ================ =====================
verdict                         PASS, 28 checks  OPEN, 28 passed, goal
                                                 ``cell_area_um2`` open
setup slack, func SS            +11.4 ps         +5.1 ps
hold slack, FF, both modes      +13.2 ps         +8.4 ps
placed cells                    12,670           64,943
cell area                       1,734.2 um2      11,250.2 um2
synthesized cells               9,315            47,202
router violations, DRC          0, 0             0, 0
line and branch coverage        100%, 100%       100%, 100%
mutants caught, all and control 30/30, 20/20     28/30, 19/20
longest ring output wait        n/a              39 cycles
power at TT, sign-off           78.9 mW          400.6 mW
=============================== ================ =====================

The scan shift simulations pass on both levels (top chains of 2,737 and
2,736 flops, banks included). Eight of the nine target checks pass, and
``buffers`` fails on the top's cell area alone (11,250.2 against
11,000 um2), the item that ``signoff/pending`` lists. ``make views`` reads
every hand-off SDC back with sign-off's slack.

The file ``release_v14_excerpt.txt`` holds the verdict lines of both
sign-offs, the scan shift lines and the target checks.

3 Not run
=========

* The release bars (``--release``) were run on the bank alone, which
  passes them (SIGNOFF PASS, 29 checks, record included). They were not
  run on the top, whose sign-off is OPEN, since the bars admit nothing
  open.
* No tag was set.
