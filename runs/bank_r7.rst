.. ============================================================================
.. bank_r7.rst
.. First whole sign-off of the bank
.. ============================================================================

=========================================
bank_r7: first whole sign-off of the bank
=========================================

The routed bank of bank_r6 was first judged on timing alone (slack,
electrical, clocks, sdc, constrained and exceptions). All but sdc passed.
The bank's configuration gave no port budgets, and the clock port had no
driving cell:

.. code-block:: text

   FAIL  sdc          12 of 20 items passed, 244 s
         fail input_delay/func: cmd_half, cmd_inject[0], cmd_inject[1] and 272 more: no [[timing.port]] gives input_ns
         fail driver/func: clk: no set_driving_cell for both edges, min and max; ...
   figures: period_ns=0.937 setup_slack_ns=0.049113 hold_slack_ns=0.010648

The configuration now gives the budgets of the constraint set, its driver
and its load, and the clock port is driven like the others, since the views
are written from a copy without ``set_driving_cell``. The timing checks then
passed with 5.0 ps of hold slack on the express inputs at the fast corner,
which led to the hold margin of 25 ps (bank_r5).

The first whole run failed bench, coverage, mutants, gatesim, power and ir,
because the top's testbench around the bank needs the top's own macros,
which the bank's configuration did not name. With their [[macro]] entries
and the supply feed points of the top's M7 straps (``[power]``), the second
whole run passed all but mutants. Its bench ran the workload alone, and
caught 3 of 30 mutants.

The bench now runs all twelve of the top's tests. Two of them, reset_core
and reset_axi, first failed on the top's own testbench, outside the bank,
and ran in the bank's list once the top's testbench passed them:

.. code-block:: text

   fail run/test=reset_core: BENCH FAIL, after: FAIL [cycle 1023] 1 pass-through response messages lost or overtaken
   fail run/test=reset_axi: BENCH FAIL, after: FAIL [cycle 6688] traffic did not drain in 5000 cycles: 1 requests open
   PASS  bench        15 of 15 items passed, 105 s

With these runs 12 of 30 mutants were caught. Of the 18 survivors, 16 lie in
the two BCH decoders. The top's testbench reaches them only through the
bank's error injection, which flips data bits 0, 1 and 3 of word 0, so the
other root positions and the whole word 1 decoder go untested. That stands
in ``signoff/pending``.

The following table gives the sign-off runs, timing alone twice and whole
three times.

========================== ========= ========= ============ ========== ==========
Figure                     Timing 1  Timing 2  Whole 1      Whole 2    Whole 3
========================== ========= ========= ============ ========== ==========
Setup slack, SS (ps)       +49.1     +53.5     +30.0        +30.0      +30.0
Hold slack, FF (ps)        +10.6     +5.0      +15.7        +15.7      +15.7
Clock insertion, SS (ps)   n/a       n/a       230          230        230
Skew, port skew (ps)       n/a       n/a       21.5, 11.5   21.5, 11.5 21.5, 11.5
Router violations, DRC     n/a       n/a       0, 0         0, 0       0, 0
IR drop                    n/a       n/a       not run      0.70%      0.70%
Mutants caught             n/a       n/a       not run      3 of 30    12 of 30
Failed checks              sdc       none      7            mutants    mutants
========================== ========= ========= ============ ========== ==========

Whole 1 failed bench, coverage, mutants, gatesim, power and ir on the
testbench's build, and record, since ``runs/signoff.csv`` had no row for the
bank yet. Whole 2 recorded that row. The hold margin of 25 ps came between
Timing 2 and Whole 1.

Whole 3 and a fourth whole run, with all twelve tests, end open, with
mutants the only check that fails:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 820 s
   SIGNOFF OPEN llc_bank (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Excerpts of the last whole run are in ``bank_signoff_excerpt.txt``.
