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
Every input, the clock included, is driven by ``BUFx4_ASAP7_75t_R``, and
every output carries 4 fF.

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

3 Placed and routed bank
========================

Every port of the bank has its own buffer within 4 um of its pin, so an
input presents 0.53 fF (``BUFx4_ASAP7_75t_L``) and an output is driven by
``BUFx6f_ASAP7_75t_L``. The eastbound express registers sit in channel B and
the westbound ones in channel A, and their inputs cross the lanes on M6.

The placed figures are timed with ideal clocks and wires estimated from the
placement, the routed ones by sign-off with the built tree and extracted
wires. Setup is taken at the slow corner and hold at the fast one. The
following table lists the worst slack of each group.

=============== ============ =========== ============ ===========
Group           Placed setup Placed hold Routed setup Routed hold
                (ps)         (ps)        (ps)         (ps)
=============== ============ =========== ============ ===========
Command         346.4        10.3        235.9        20.7
Write data      331.8        5.0         213.5        17.1
Read data       145.6        71.8        135.2        61.6
Express in      -8.2         34.9        57.8         15.7
Express out     193.4        55.1        198.0        49.1
Scan in         -117.1       24.8        61.9         23.3
Scan out        60.2         87.9        112.8        76.1
=============== ============ =========== ============ ===========

The placed misses lie on the scan enable's buffer tree and on the express
inputs, and are repaired behind the clock tree. In the routed bank the
express inputs bind hold. Their minimum delay of 0 leaves the hold buffers
behind the input buffer to cover the hold time and uncertainty. The routed
bank's clock reaches its registers 230 ps after the bank clock pin at the
slow corner (the mean of early and late arrival), within the budget of
0.25 ns, and the SRAM clock pins arrive within the registers' spread. Every
figure on a path that starts or ends at an SRAM is an estimate, because the
SRAMs have typical-only views, and the set derates their delays by 10%.
