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
Command         ``cmd_valid``, ``cmd_write``, ``cmd_row``, ``cmd_half``,     in    0.45        0.655
                ``cmd_inject``, ``rst_n``
Write data      ``wdata``                                                    in    0.45        0.695
Read data       ``rdata_valid``, ``rdata``, ``rdata_corrected``,             out   0.45        0.630
                ``rdata_uncorrectable``
Express in      ``exp_e_in``, ``exp_w_in``                                   in    0.50        0.640
Express out     ``exp_e_out``, ``exp_w_out``                                 out   0.50        0.570
Scan enable     ``scan_en``                                                  in    0.45        0.45
Scan in         ``scan_in``                                                  in    0.45        0.670
Scan out        ``scan_out``                                                 out   0.45        0.565
=============== ============================================================ ===== =========== ===========

The bank clock latency is the top's insertion to the bank clock pin. It is
set as a source latency, and the timing views of the placed bank add the
bank's own planned insertion.

The following table lists the clock latency budget.

=============================== =========== ===========
Latency                         Before (ns) After (ns)
=============================== =========== ===========
Top root to bank clock pin      0.25        0.20
Bank clock pin to its registers 0.25        0.25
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

4 Flat timing of the first routed slice
=======================================

Flat timing across both levels (the flat timing script, on the routed top
of slice run r14 and the routed bank of bank run r6, with extracted
parasitics and propagated clocks, functional mode, slow corner) gives the
time outside each bank in each of the four contexts. The following table
lists it in ps against the budget, with the worst setup slack through the
group.

============ ====== ============= ============= ============= =============
Group        Budget u_bank0       u_bank1       u_bank2       u_bank3
============ ====== ============= ============= ============= =============
Command      450    511.5 (+215)  302.4 (+415)  226.2 (+482)  452.4 (+265)
Write data   450    527.3 (+176)  363.9 (+305)  415.9 (+280)  574.7 (+163)
Read data    450    765.4 (-183)  697.3 (-49)   738.1 (-90)   760.0 (-172)
Express in   500    450.9 (+164)  227.2 (+366)  250.8 (+346)  456.6 (+207)
Express out  500    525.4 (+143)  346.4 (+346)  316.7 (+378)  515.2 (+169)
Scan in      450    477.1 (+250)  520.0 (+206)  503.3 (+229)  482.5 (+245)
Scan out     450    581.4 (0)     591.2 (0)     659.6 (0)     580.1 (0)
============ ====== ============= ============= ============= =============

The read data misses in every context. The banks' registers are clocked 429
to 469 ps after the root and the top's 328 to 375 ps, so the top's capture
of the read return comes about 100 ps early, which the read data's time
outside shows. The command and write data exceed their budgets at the end
banks but keep positive slack, because the same skew helps paths into the
bank. The set is therefore not rebudgeted yet: the top's tree must first
bring its registers to the banks' arrival (the clock skew target), and the
rebudget then follows from the flat figures of that layout. The times
outside count from the mean clock arrival at the bank's registers.

The bank's timing views of that run were also wrong. They were written from
an extraction that never reached the timer, so their arcs held no wire: the
clock tree path read 136 ps for the real 249 ps, and ``clk`` to ``rdata``
read about 230 ps for the real 540 ps. The top's tree therefore clocked the
bank pins too late, and the top's own timing saw the read return 250 ps too
early. The views are now written with the extraction handed to the timer.

5 Rebudget
==========

The set was rebudgeted once, from flat timing of slice run r15a (the top
rebuilt against the corrected views) and bank run r8, both routed, with
extracted parasitics and propagated clocks, functional mode, slow corner. The
top's registers then see the clock at 407 to 456 ps and the banks' at 417 to
452 ps, and every path across a bank boundary meets setup and hold. As the
specification, section 10, prescribes, each new budget is the top's time
outside plus half of the group's worst slack, taken in the bank context that
needs most, and rounded up to 5 ps. The scan enable is held constant at the
top in both modes, so it has no flat figure and keeps its budget. The
following table lists the figures in ps, as time outside with the worst setup
slack through the group.

============ ============= ============= ============= ============= =======
Group        u_bank0       u_bank1       u_bank2       u_bank3       New
============ ============= ============= ============= ============= =======
Command      599.2 (+112)  509.6 (+210)  285.5 (+427)  558.0 (+165)  655
Write data   645.3 (+99)   524.8 (+223)  472.4 (+228)  634.2 (+90)   695
Read data    593.7 (+72)   538.4 (+124)  494.4 (+152)  578.6 (+93)   630
Express in   571.0 (+132)  239.3 (+363)  250.8 (+362)  535.1 (+175)  640
Express out  449.6 (+217)  331.0 (+362)  312.6 (+380)  456.5 (+223)  570
Scan in      564.3 (+162)  602.3 (+127)  580.4 (+127)  547.9 (+162)  670
Scan out     536.9 (+45)   492.3 (+79)   529.5 (+62)   523.8 (+38)   565
============ ============= ============= ============= ============= =======

The top's tree reached the bank clock pins 185 to 198 ps after the root, so
that latency budget becomes 0.20 ns, and the banks' own insertion of 209 to
212 ps keeps its 0.25 ns. The bank was then built once against the new set
(bank run r9), which is frozen from that build on. The top is then laid out
against a budget view of the bank, its slow view with each data port padded
by the port's slack against the set.


6 Flat timing with the frozen set
=================================

Flat timing of slice run r15, after its threshold swaps, with bank run r9
meets setup by 5.4 ps and hold by 8.4 ps over the whole slice. The following
table lists the time outside each bank in ps against the frozen budgets,
with the worst setup slack through the group.

============ ====== ============= ============= ============= =============
Group        Budget u_bank0       u_bank1       u_bank2       u_bank3
============ ====== ============= ============= ============= =============
Command      655    579.8 (+127)  440.1 (+263)  300.1 (+420)  468.7 (+254)
Write data   695    696.4 (+38)   562.5 (+168)  538.8 (+184)  663.1 (+69)
Read data    630    607.4 (+101)  540.1 (+188)  587.6 (+157)  607.8 (+82)
Express in   640    490.6 (+222)  259.9 (+439)  271.1 (+435)  495.5 (+190)
Express out  570    444.0 (+202)  212.3 (+450)  217.3 (+439)  447.5 (+228)
Scan in      670    565.7 (+149)  580.5 (+139)  582.4 (+136)  566.1 (+148)
Scan out     565    501.6 (+139)  497.2 (+149)  519.6 (+146)  509.2 (+132)
============ ====== ============= ============= ============= =============

The top kept to every budget but one, the write data of ``u_bank0``, by
1.4 ps, which the top's own timing against the budget view did not see. The
top's tree reaches the bank clock pins 193 to 205 ps after the root, so the
end banks exceed the 0.20 ns latency budget by up to 4.7 ps. The latency
moves launch and capture inside the bank alike and changes no bank check.
Both misses are listed as open items.


7 Release run
=============

The frozen set is the bank's constraint files ``constraints/llc_bank.sdc``,
``constraints/llc_bank_func.sdc`` and ``constraints/llc_bank_shift.sdc`` as
of commit 9106728. Release 1.1 changed the layouts of both levels and no
value in these files. The release run of 1.1 (bank run r11 and slice run r18, a
clean build of commit 4138e5b, both levels SIGNOFF PASS) keeps every group
of every bank within its frozen budget in both modes at both corners. Flat
timing of that run reads the bank after its threshold recovery and the top
after its ECO, and meets setup by 9.9 ps and hold by 5.5 ps over the slice,
where release 1.0 (bank run r10 and slice run r17, commit 61452b8) met them
by 20.3 and 12.8 ps. The threshold recovery of both levels gives a cell a
slower flavour only while its worst path keeps 12 ps in the bank and 10 ps
at the top (run records bank_r11 and slice_r18), and flat timing reads
12.0 ps within every bank.

The following table lists the time outside each bank in ps at SS in the
functional mode, with the worst setup slack through the group, and the
context that binds each group, the one with the longest time outside. The
scan enable is timed in shift alone, where the budget grows by the
difference of the periods to 9,513 ps.

============ ====== ============== ============== ============== ============== ========
Group        Budget u_bank0        u_bank1        u_bank2        u_bank3        Binds
============ ====== ============== ============== ============== ============== ========
Command      655    620.6 (+92)    507.0 (+220)   343.0 (+380)   537.8 (+187)   u_bank0
Write data   695    687.4 (+40)    628.3 (+113)   588.3 (+136)   684.5 (+37)    u_bank0
Read data    630    616.3 (+75)    607.2 (+96)    593.3 (+96)    613.5 (+44)    u_bank0
Express in   640    512.2 (+207)   311.0 (+391)   310.3 (+399)   468.6 (+198)   u_bank0
Express out  570    435.6 (+176)   223.4 (+409)   240.3 (+391)   459.5 (+137)   u_bank3
Scan enable  9513   1066.4 (+8467) 1005.3 (+8528) 891.8 (+8641)  988.9 (+8543)  u_bank0
Scan in      670    579.5 (+127)   575.0 (+129)   588.8 (+115)   559.3 (+148)   u_bank2
Scan out     565    456.3 (+149)   485.9 (+120)   476.1 (+153)   486.8 (+117)   u_bank3
============ ====== ============== ============== ============== ============== ========

The command, write data and read data take longer outside every bank than
in release 1.0. The write data of ``u_bank0`` comes within 7.6 ps of its
budget, where release 1.0 kept 63.8 ps on the same group and no less than
31.4 ps on any (the scan out of ``u_bank2``). The banks' registers are now
clocked 313.3 to 362.4 ps after the root and the top's 340.0 to 396.0 ps,
where in release 1.0 both lay within 440.9 to 489.3 ps.

The following table lists, for each mode and corner, the worst setup and
hold slack over the whole slice, and the least margin of any group of any
bank to its budget with the group and context where it lies. In shift each
budget grows by 9,063 ps.

====== ====== ======== ====== ======== ====================
Mode   Corner Setup    Hold   Margin   Group and context
              (ps)     (ps)   (ps)
====== ====== ======== ====== ======== ====================
func   SS     9.9      33.2   7.6      write data, u_bank0
func   FF     226.0    5.5    66.6     scan out, u_bank3
shift  SS     4,602.3  29.3   4,609.7  scan out, u_bank3
shift  FF     4,766.2  9.5    4,598.1  scan out, u_bank3
====== ====== ======== ====== ======== ====================

The top's tree reaches the bank clock pins 173.0 to 193.7 ps after the root
at SS, within the 0.20 ns budget (186.8 to 191.8 ps in release 1.0), and
the banks' own insertion is 123.7 to 124.7 ps, within 0.25 ns (237.9 to
239.3 ps in release 1.0). The top holds these budgets by its own timing at
every stage: it is laid out against a budget view of the bank whose inputs
ask 20 ps more than their budget, for the delay variation of the top's tree
ahead of the bank clock pin, and each stage reports every group of every
bank against its budget. The threshold-swap ECO takes the clock buffers on
the way to a bank clock pin later than 195 ps to the fastest flavour (run
records slice_r16 and release_v1).

The comment above the scan enable's delays in ``constraints/llc_bank.sdc``
said that the top holds ``scan_en`` constant in both modes. That held when
the set was rebudgeted (section 5), but since slice run r16 the top times
``scan_en`` in shift, as the first table above shows. For release 1.1 the
comment was corrected and no value changed, so every constraint of the set
is as frozen at commit 9106728. The comment's flat timing figures were then
brought onto those of the release run of 1.1 (891.8 to 1,066.4 ps outside
the banks in shift at SS, first table above), again with no value changed.

8 Release 1.2
=============

Release 1.2 changes the top alone, by the ring age ECO on its routed 1.1
layout (run record ``ring_age_eco.rst``), and no value of the frozen set.
The release run of 1.2 (run record ``release_v12.rst``, a clean build of
commit 913c2e9; bank run r11, top run r18 and ECO run r2, each SIGNOFF
PASS) keeps every group of every bank within its frozen budget in both
modes at both corners. Its flat timing reads the bank after its threshold
recovery and the top after the ring age ECO, and meets setup by 8.5 ps and
hold by 8.0 ps over the slice (9.9 and 5.5 ps in 1.1); within every bank
setup is met by 12.0 ps and hold by 14.7 ps, as in 1.1.

The following table lists the time outside each bank in ps at SS in the
functional mode, with the worst setup slack through the group, as in
section 7; the scan enable again in shift.

============ ====== ============== ============== ============== ============== ========
Group        Budget u_bank0        u_bank1        u_bank2        u_bank3        Binds
============ ====== ============== ============== ============== ============== ========
Command      655    624.2 (+88)    507.3 (+216)   344.4 (+379)   537.7 (+183)   u_bank0
Write data   695    687.5 (+40)    628.4 (+113)   588.2 (+136)   684.4 (+37)    u_bank0
Read data    630    611.7 (+76)    607.1 (+96)    591.8 (+96)    603.4 (+64)    u_bank0
Express in   640    510.0 (+209)   311.0 (+391)   310.3 (+399)   466.3 (+200)   u_bank0
Express out  570    433.0 (+179)   223.4 (+409)   240.4 (+391)   457.0 (+139)   u_bank3
Scan enable  9513   1066.0 (+8467) 1005.0 (+8528) 891.2 (+8641)  988.3 (+8543)  u_bank0
Scan in      670    579.5 (+127)   575.0 (+129)   588.9 (+115)   559.3 (+148)   u_bank2
Scan out     565    456.3 (+149)   485.9 (+120)   476.0 (+153)   486.8 (+117)   u_bank3
============ ====== ============== ============== ============== ============== ========

The groups move by at most 3.6 ps against 1.1 (the command of
``u_bank0``, from 620.6 to 624.2 ps); the cause of each small shift was
not traced. The write
data of ``u_bank0`` keeps the least margin, 7.5 ps.

====== ====== ======== ====== ======== ====================
Mode   Corner Setup    Hold   Margin   Group and context
              (ps)     (ps)   (ps)
====== ====== ======== ====== ======== ====================
func   SS     8.5      25.1   7.5      write data, u_bank0
func   FF     220.5    8.0    66.6     scan out, u_bank3
shift  SS     4,602.1  25.1   4,609.7  scan out, u_bank3
shift  FF     4,766.1  8.0    4,598.1  scan out, u_bank3
====== ====== ======== ====== ======== ====================

The top's tree reaches the bank clock pins 173.0 to 193.8 ps after the root
at SS, within the 0.20 ns budget, and the banks' own insertion is 123.7 to
124.7 ps, within 0.25 ns. The scan enable's times outside lie at 891.2 to
1,066.0 ps in shift at SS, so the comment in ``constraints/llc_bank.sdc``
(891.8 to 1,066.4 ps, release run of 1.1) stands within a picosecond and
is left as it is, with no value of the set changed.

9 Release 1.3
=============

Release 1.3 changes the top alone, by the ring age ECO of release 1.3 on
its routed 1.1 layout (run record ``ring_age_eco_v13.rst``), and no value
of the frozen set. Flat timing on the build of commit 582a4ee (bank run
r13 and ECO run r3, the project's ``flat_timing`` check) keeps every group
of every bank within its frozen budget in both modes at both corners, and
meets setup by 9.2 ps and hold by 11.2 ps over the slice (8.5 and 8.0 ps in
1.2). Within every bank setup is met by 12.0 ps and hold by 14.7 ps, as in
1.1 and 1.2.

The following table lists the time outside each bank in ps at SS in the
functional mode, with the worst setup slack through the group, as in
section 7; the scan enable again in shift.

============ ====== ============== ============== ============== ============== ========
Group        Budget u_bank0        u_bank1        u_bank2        u_bank3        Binds
============ ====== ============== ============== ============== ============== ========
Command      655    620.5 (+92)    506.9 (+220)   343.4 (+380)   537.9 (+187)   u_bank0
Write data   695    687.3 (+40)    628.2 (+113)   588.4 (+136)   684.6 (+37)    u_bank0
Read data    630    615.8 (+75)    607.3 (+96)    593.1 (+96)    613.4 (+44)    u_bank0
Express in   640    512.8 (+206)   311.0 (+391)   310.4 (+399)   469.3 (+197)   u_bank0
Express out  570    436.0 (+176)   223.4 (+409)   240.2 (+391)   459.9 (+137)   u_bank3
Scan enable  9513   1065.8 (+8467) 1004.7 (+8528) 892.0 (+8640)  988.4 (+8543)  u_bank0
Scan in      670    579.5 (+127)   575.0 (+129)   590.2 (+114)   559.2 (+148)   u_bank2
Scan out     565    456.3 (+149)   485.9 (+120)   471.1 (+158)   486.8 (+117)   u_bank3
============ ====== ============== ============== ============== ============== ========

The write data of ``u_bank0`` keeps the least margin, 7.7 ps (7.5 ps in
1.2). The least margin of each mode and corner is listed in the following
table.

====== ====== ======== ====== ======== ====================
Mode   Corner Setup    Hold   Margin   Group and context
              (ps)     (ps)   (ps)
====== ====== ======== ====== ======== ====================
func   SS     9.2      32.3   7.7      write data, u_bank0
func   FF     230.2    11.2   66.5     scan out, u_bank3
shift  SS     4,596.4  32.3   4,609.7  scan out, u_bank3
shift  FF     4,761.8  11.2   4,598.0  scan out, u_bank3
====== ====== ======== ====== ======== ====================

The top's tree reaches the bank clock pins 173.0 to 193.6 ps after the root
at SS, within the 0.20 ns budget, and the banks' own insertion is 123.7 to
124.7 ps, within 0.25 ns.

10 Release 1.4
==============

Release 1.4 lays the top out again from the mended RTL (slice run r20b, the
routed top of slice run r20 with its threshold-swap stage redone) and
changes no value of the frozen set. Flat timing on the build of commit
957b8a5 (bank run r14 and slice run r20b, the project's ``flat_timing``
check) keeps every group of every bank within its frozen budget in both
modes at both corners, and meets setup by 5.1 ps and hold by 8.4 ps over
the slice (9.2 and 11.2 ps in 1.3). Within every bank setup is met by
12.0 ps and hold by 14.7 ps, as in every release since 1.1.

The following table lists the time outside each bank in ps at SS in the
functional mode, with the worst setup slack through the group, as in
section 7, and the scan enable again in shift.

============ ====== ============== ============== ============== ============== ========
Group        Budget u_bank0        u_bank1        u_bank2        u_bank3        Binds
============ ====== ============== ============== ============== ============== ========
Command      655    619.3 (+95)    482.9 (+240)   429.8 (+307)   593.4 (+110)   u_bank0
Write data   695    688.0 (+30)    610.8 (+114)   603.7 (+127)   670.9 (+51)    u_bank0
Read data    630    614.0 (+69)    608.1 (+95)    604.9 (+90)    626.8 (+30)    u_bank3
Express in   640    522.3 (+195)   317.0 (+394)   305.6 (+403)   484.6 (+182)   u_bank0
Express out  570    434.5 (+177)   218.7 (+414)   237.4 (+394)   444.6 (+156)   u_bank3
Scan enable  9513   1082.5 (+8450) 994.4 (+8539)  975.1 (+8558)  1066.0 (+8466) u_bank0
Scan in      670    604.1 (+102)   585.7 (+122)   618.3 (+82)    609.9 (+95)    u_bank2
Scan out     565    455.0 (+150)   512.7 (+138)   442.2 (+160)   465.0 (+169)   u_bank1
============ ====== ============== ============== ============== ============== ========

The read data of ``u_bank3`` keeps the least margin, 3.2 ps. The write
data of ``u_bank0``, which kept the least in 1.3 (7.7 ps), follows with
7.0 ps. The least margin of each mode and corner is listed in the following
table.

====== ====== ======== ====== ======== ====================
Mode   Corner Setup    Hold   Margin   Group and context
              (ps)     (ps)   (ps)
====== ====== ======== ====== ======== ====================
func   SS     5.1      24.9   3.2      read data, u_bank3
func   FF     225.4    8.4    59.8     scan out, u_bank1
shift  SS     4,561.0  24.9   4,583.2  scan in, u_bank2
shift  FF     4,768.4  8.4    4,591.3  scan out, u_bank1
====== ====== ======== ====== ======== ====================

The top's tree reaches the bank clock pins 171.7 to 186.0 ps after the root
at SS, within the 0.20 ns budget, and the banks' own insertion is 122.5 to
124.9 ps, within 0.25 ns. The scan enable's times outside lie at 975.1 to
1,082.5 ps in shift at SS, within its budget of 9,513 ps.
