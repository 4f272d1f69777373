.. ============================================================================
.. bank_r8.rst
.. Whole sign-off of the bank with its own testbench
.. ============================================================================

============================================================
bank_r8: whole sign-off of the bank with its own testbench
============================================================

The layout of bank_r6 was judged again, whole, after the bank gained a
testbench of its own (the bank testbench description) as an extra bench of
its sign-off. Its SRAM models flip single bits under a plusarg, so both BCH
decoders see one and two errors at every position of both words, which the
slice's testbench cannot reach through ``DATA_INJECT``.

The mutants of bank_r7 were caught as follows.

============== ============ ============
Mutants        bank_r7      bank_r8
============== ============ ============
all            12 of 30     30 of 30
control        17 of 20     20 of 20
============== ============ ============

The bank's testbench also showed that a beat cancelled by a core reset
leaves its data on ``rdata`` with ``rdata_valid`` low, which the interface
specification then forbade. The top takes read data only with
``rdata_valid``, so the interface specification, section 8.2, now allows it,
and the RTL is unchanged.

The run ends in a pass, with the same layout figures as bank_r7:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 666 s
   PASS  coverage     3 of 3 items passed, 671 s
   PASS  gatesim      24 of 24 items passed, 671 s
   PASS  ir           2 of 2 items passed, 731 s
   PASS  drc          3 of 3 items passed, 816 s
   PASS  mutants      2 of 2 items passed, 817 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=74.421 period_ns=0.937 setup_slack_ns=0.029997 hold_slack_ns=0.015743
   SIGNOFF PASS llc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The run was ``signoff run signoff/llc_bank.toml -j 8`` on commit c1f8341. Its
DRC ran on a sample of the bank's windows, as the sign-off deck does; the
router's own check covers the whole die.
