.. ============================================================================
.. README.rst
.. Table of the runs of both levels
.. ============================================================================

====
Runs
====

1 Runs
======

Each run that decided something has a record of its own beside this table.
Slack is at the slow corner in the functional mode, hold at the fast corner.
Placed runs are timed with ideal clocks and wires estimated from placement,
a clock tree run with its tree and estimated wires, a routing run with wires
estimated from global routing, and a sign-off run by sign-off itself, with
extracted wires. Area is that of the standard cells, without macros. Overflow
is that of global placement up to the clock tree, and the gcell edges over
capacity in global routing after it. DRC is not counted before routing.

The following table lists the runs.

========== ========= ============== ========= ============ ========= ========= ===== ========== =======
Run        Level     Stage reached  WNS (ps)  TNS (ps)     Hold (ps) Overflow  DRC   Area (um2) Cells
========== ========= ============== ========= ============ ========= ========= ===== ========== =======
bank_r1    llc_bank  synthesis      met (1)   n/a          n/a       n/a       n/a   1,306      9,248
bank_r2    llc_bank  placement      +10.1     0            -6.7      0.0994    n/a   1,693      11,814
bank_r3    llc_bank  views          n/a       n/a          n/a       n/a       n/a   n/a        n/a
bank_r4    llc_bank  placement      -117.1    -12,175      -3.4      0.1000    n/a   1,870      12,044
bank_r5    llc_bank  clock tree     +27.4     0            +25.1     n/a       n/a   2,032      13,653
bank_r6    llc_bank  GDS, views     +24.0     0            +25.0     0         0     1,880      14,083
bank_r7    llc_bank  sign-off       +30.0     0            +15.7     0         0     1,880      14,083
bank_r8    llc_bank  sign-off       +30.0     0            +15.7     0         0     1,880      14,083
slice_r1   llc_slice synthesis      met (0)   n/a          n/a       n/a       n/a   9,425      65,666
slice_r2   llc_slice placement      -1,958.9  -2,539,673   -12.9     0.0997    n/a   11,932     93,552
slice_r3   llc_slice placement      -686.8    -88,004      -1.7      0.0958    n/a   9,744      59,666
slice_r4   llc_slice placement      +15.6     0            -1.6      0.0948    n/a   10,263     60,706
slice_r5   llc_slice placement      +60.1     0            -2.3      0.0928    n/a   10,337     61,270
slice_r6   llc_slice placement      -300.5    -5,096       -2.4      0.0945    n/a   9,655      60,703
slice_r7   llc_slice placement      +52.3     0            -1.6      0.0936    n/a   10,177     60,188
slice_r8   llc_slice placement      +75.8     0            -15.0     0.0939    n/a   10,227     60,746
slice_r9   llc_slice placement      +59.7     0            -2.0      0.0936    n/a   10,131     60,196
slice_r10  llc_slice placement      +69.4     0            -1.7      0.0946    n/a   10,289     60,673
slice_r11  llc_slice placement      +85.9     0            -2.9      0.0929    n/a   10,354     60,893
slice_r12  llc_slice sign-off (1)   -106.2    -9,345       +3.3      2         0     n/a        n/a
slice_r13  llc_slice sign-off       -66.4     -1,881       +5.7      2         0     12,275     76,220
slice_r14  llc_slice sign-off (1)   +29.4     0            +11.9     1         0     12,115     74,578
bank_r9    llc_bank  sign-off       +7.7      0            +17.9     0         0     1,901      14,431
slice_r15a llc_slice routing        -15.7     -37          +15.0     1         0     n/a        n/a
slice_r15  llc_slice sign-off       -1.5      -1           +3.4      7         0     12,050     n/a
slice_r16  llc_slice sign-off (1)   +9.8      0            +2.6      n/a       0     n/a        n/a
slice_r16b llc_slice ECO            +6.3      0            +11.5     3         0     n/a        n/a
slice_r16c llc_slice ECO            +15.3     0            +12.8     4         0     n/a        n/a
bank_r10   llc_bank  sign-off       +7.7      0            +17.9     0         0     1,901      14,431
slice_r17  llc_slice sign-off       +20.6     0            +9.2      4         0     12,260     73,875
bank_r11   llc_bank  sign-off       +11.4     0            +13.2     1         0     1,734      12,670
slice_r18  llc_slice sign-off       +10.0     0            +8.7      1         0     9,912      55,622
bank_r14   llc_bank  sign-off       +11.4     0            +13.2     1         0     1,734      12,670
slice_r20  llc_slice sign-off (1)   +9.6      0            +8.4      6         0     11,250     64,942
slice_r20b llc_slice sign-off       +5.1      0            +8.4      6         0     11,250     64,943
========== ========= ============== ========= ============ ========= ========= ===== ========== =======

Synthesis slack is the synthesis tool's estimate of the layout, in ps to
spare. Sign-off (1) is a run of the timing checks alone. An ECO row gives
the router's timing after the threshold-swap ECO, read on the routed SPEF
with vias, which reads as sign-off's timing does. The placed and clock tree areas of the bank count its taps, and the
routed ones, as sign-off gives them, count neither taps nor fill. The placed
pictures are ``bank_r2_placed.png`` and ``slice_r2_placed.png``, and those of
the slice from slice_r3 on show its units in colour (``slice_rN_placed.png``).
From slice_r4 on, the slice's placement ends with a setup repair, and from slice_r6 on it reads the
routed bank's views. The routed
bank is shown in ``bank_r6_routed.png`` and the routed top in
``slice_r14_routed.png`` and ``slice_r15_routed.png``, and the release top
(slice_r17) with its macros and units in colour in ``slice_r17_units.png``,
that of release 1.1 (slice_r18) in ``slice_r18_units.png``. bank_r10 and
slice_r17 are the release run of 1.0 (``release_v1.rst``), bank_r11 and
slice_r18 that of 1.1 (``release_v11.rst``, with the release bars in
``release_bars_excerpt.txt``). The release run of 1.2 (``release_v12.rst``,
with its verdict lines in ``release_v12_excerpt.txt``) rebuilds bank_r11
and slice_r18 and makes the ring age ECO eco_r2 on the routed top (run
record ``ring_age_eco.rst``, pictures ``ring_age_eco_r2.png`` and
``ring_age_eco_r2_zoom.png``). Release 1.3 rebuilds both in bank_r13 and
slice_r19 on commit 582a4ee and makes its ring age ECO eco_r3 (run record
``ring_age_eco_v13.rst``, pictures ``ring_age_eco_r3.png`` and
``ring_age_eco_r3_zoom.png``), with the ring model's runs in
``ring_age_model.rst``. The release run of 1.3 (``release_v13.rst``, with
its verdict lines in ``release_v13_excerpt.txt``) repeats bank_r13,
slice_r19 and eco_r3 on commit f15834d. Release 1.4 lays the top out
again from the mended RTL (run record ``slice_r20.rst``): slice_r20 is the
first layout and slice_r20b its ECO stage redone with the scan enable
slew check, on the bank of bank_r14, a rebuild of bank_r11 with every
figure equal (picture ``slice_r20b_units.png``). The clean run of 1.4
(``release_v14.rst``, with its verdict lines in
``release_v14_excerpt.txt``) repeats bank_r14 and slice_r20b on commit
7085bf6. The slice's router violations are those of the
router's own check, and its cell counts leave out taps, fill and decap.
