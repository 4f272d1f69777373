.. ============================================================================
.. bank_r9.rst
.. Bank built against the frozen constraint set
.. ============================================================================

==========================================
bank_r9: bank built against the frozen set
==========================================

1 Change
========

The bank constraint set was rebudgeted once from flat timing (budget record,
section 5) and frozen. The bank was built again from synthesis against it,
with no other change. Its inputs now have 0.21 to 0.27 ns inside the bank
in place of 0.457 ns, its read data 0.277 ns, and its express outputs
0.337 ns. The views for the top are written with the extraction handed to
the timer, and a budget view beside them pads each data port by its slack
against the set.

2 Whole sign-off
================

The whole sign-off passed (``signoff run signoff/llc_bank.toml --record``,
-j 6), run from a work copy of the same commit, where the lock had no
reference to compare; CI compares the lock on every landing. The following
table compares it with bank_r8.

=========================== =========== ===========
Figure                      bank_r8     bank_r9
=========================== =========== ===========
Setup, SS (ps)              +30.0       +7.7
Hold, FF (ps)               +15.7       +17.9
Static IR drop              0.70%       0.61%
Cells placed                14,083      14,431
Cell area (um2)             1,880       1,901
Power (mW)                  74.4        74.6
Router violations           0           0
=========================== =========== ===========

.. code-block:: text

   PASS  slack        36 of 36 items passed, 652 s
   PASS  ir           2 of 2 items passed, 1093 s
   PASS  drc          3 of 3 items passed, 1135 s
   PASS  mutants      2 of 2 items passed, 1141 s
   SIGNOFF PASS llc_bank: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

The least slack per port group against the set, at SS, is 20.5 ps on the
write data, 40.0 ps on the westbound express inputs, 40.2 ps on the read
data and 40.3 ps on the scan inputs. The budget view takes these into the
top's layout.
