.. ============================================================================
.. budget.rst
.. Bank port budgets before and after rebudgeting
.. ============================================================================

==================================
Bank constraint set budget record
==================================

1 Design
========

The bank partition ``llc_bank`` is hardened once and placed four times under
the spine, so one constraint set must hold in every bank context. Each budget
is the time allowed outside the bank, counted from the mean clock arrival at
the bank's registers, at the core clock period of 937 ps. Every bank port is
registered inside the bank, so the rest of the period belongs to the wire,
buffers and setup inside. The minimum delay of every port is 0.

The set applies the margins of the specification to both modes: a setup
uncertainty of 30 ps, a hold uncertainty of 10 ps, 5% early and late derates
on cells and nets, and 10% on the SRAMs, which have a typical view only.
Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs carry 4 fF.

2 Budgets
=========

The first budgets come from the floorplan of the specification, section 10.
The command and write-data budget covers the path from the spine centre to an
end bank, and the two express budgets let two banks and the channel between
them share one cycle. The scan ports take the command budget, since the
specification leaves them open. The column "after" is filled in once, from
flat timing with extracted parasitics across both levels, and the set is then
frozen.

The following table lists the budget of each port group.

=============== ============================================================ ===== =========== ===========
Group           Ports                                                        Dir   Before (ns) After (ns)
=============== ============================================================ ===== =========== ===========
Command         ``cmd_valid``, ``cmd_write``, ``cmd_row``, ``cmd_half``,     in    0.45
                ``cmd_inject``, ``rst_n``
Write data      ``wdata``                                                    in    0.45
Read data       ``rdata_valid``, ``rdata``, ``rdata_corrected``,             out   0.45
                ``rdata_uncorrectable``
Express in      ``exp_e_in``, ``exp_w_in``                                   in    0.50
Express out     ``exp_e_out``, ``exp_w_out``                                 out   0.50
Scan            ``scan_en``, ``scan_in`` (in), ``scan_out`` (out)            both  0.45
=============== ============================================================ ===== =========== ===========

The bank clock latency is the top's insertion to the bank clock pin. It is
set as a source latency, and the timing views of the placed bank add the
bank's own planned insertion.

The following table lists the clock latency budget.

=============================== =========== ===========
Latency                         Before (ns) After (ns)
=============================== =========== ===========
Top root to bank clock pin      0.25
Bank clock pin to its registers 0.25
=============================== =========== ===========

3 Placed bank
=============

The first placed bank (ideal clocks, slow corner for setup, fast for hold,
estimated wires) leaves the following worst slack in each group. Hold is
repaired after the clock tree, so the small misses here are expected.

=============== ========== =========
Group           Setup (ps) Hold (ps)
=============== ========== =========
Command         351.4      -5.8
Write data      327.8      -5.9
Read data       151.1      43.1
Express in      10.1       -6.7
Express out     104.1      42.1
=============== ========== =========

The express inputs bind. The eastbound register sits near the east edge
that it drives, so the wire from the west pins crosses the whole bank within
the 0.437 ns that the budget leaves. These figures rest on the SRAMs'
typical-only views and are estimates.
