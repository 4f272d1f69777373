.. ============================================================================
.. handoff_sdc.rst
.. Hand-off SDCs with resolved references, read fresh
.. ============================================================================

===================================================
handoff_sdc: hand-off SDCs with resolved references
===================================================

1 Design
========

Every port budget of both levels counts from the mean clock arrival at the
level's registers. The committed constraints get that reference from
sign-off's SDC procedures (``at_mean_arrival``), which give
``-clock CLOCK -reference_pin PIN`` once the tree is built, PIN being the
clock pin of the register nearest the mean. The chip team has no such
procedures, so the hand-off carries one SDC for each level, mode and corner
(``llc_slice_func_slow.sdc`` and so on) in which the shared file stands in
place of its source line and each reference pin is written out. Its banner
names the generator and the layout.

``make handoff-sdc`` writes the files. For each file one OpenROAD session
reads the kit's Liberty of the corner, the SRAMs' Liberty, the bank's view of
the corner at the top, the LEF of kit, SRAMs and bank, the sign-off layout's
netlist and its SPEF of the corner. It then reads the committed mode SDC
against the built tree, as sign-off does, and rewrites the committed text
with the pins that the procedures returned. ``make handoff-check`` reads each
file in a fresh OpenSTA session, with the kit's and macros' Liberty, the
hand-off netlist and sign-off's SPEF of the corner, and sets the worst slack
against sign-off's figure of the same mode and corner. Any message in the
read, a line left unread or a gap over 0.1 ps fails it.

The read check of section 3 comes from the release run of 1.1: ``make
views`` on a clean clone of 4138e5b, with the layouts of slice_r18 after its
ECO and of bank_r11 after its threshold recovery, and their whole sign-off.
The reference registers of section 2 were read on the release run of 1.0
(clean clone of 61452b8, slice_r17 and bank_r10), and the trial of one file
for both corners was made on slice_r15 and bank_r9.

2 Reference registers
=====================

The register nearest the mean differs between the slow and the fast corner
in every mode of both levels. Each file therefore holds for its own corner,
as the Liberty views and SPEFs of the hand-off do. The following table lists
the registers, which are those of sign-off's own constraints as read for
each mode and corner.

========= ===== ====== ========== ===================================================
Level     Mode  Corner Clock      Register (pin ``CLK``)
========= ===== ====== ========== ===================================================
llc_bank  func  SS     clk        ``u_decoder0.data_q[46]$_DFF_P_``
llc_bank  func  FF     clk        ``rdata_q[21]$_DFF_P_``
llc_bank  shift SS     scan_clk   ``u_decoder0.data_q[46]$_DFF_P_``
llc_bank  shift FF     scan_clk   ``rdata_q[21]$_DFF_P_``
llc_slice func  SS     clk        ``u_ring_stop.u_req_buffer.flit_q[10][243]$_DFFE_PP_``
llc_slice func  SS     axi_clk    ``u_regs.u_axi.have_address_q$_DFF_P_``
llc_slice func  FF     clk        ``u_ring_stop.u_req_buffer.flit_q[9][116]$_DFFE_PP_``
llc_slice func  FF     axi_clk    ``u_regs.u_axi.write_word_q[5]$_DFFE_PP_``
llc_slice shift SS     scan_clk   ``u_ring_stop.u_req_buffer.flit_q[1][167]$_DFFE_PP_``
llc_slice shift FF     scan_clk   ``u_ring_stop.u_req_buffer.flit_q[4][286]$_DFFE_PP_``
========= ===== ====== ========== ===================================================

One file for both corners was tried by reading the slow file at the fast
corner. The following table compares it with sign-off in ps. The hold of
the slice in shift turns negative, so a single file is not used.

============================ ===== ========= ========= =======
File, read at FF             Check Fresh     Sign-off  Gap
============================ ===== ========= ========= =======
``llc_bank_func_slow.sdc``   setup +106.878  +106.093  +0.785
``llc_bank_func_slow.sdc``   hold  +17.296   +17.916   -0.620
``llc_slice_func_slow.sdc``  setup +221.615  +222.888  -1.273
``llc_slice_shift_slow.sdc`` hold  -3.679    +3.380    -7.059
============================ ===== ========= ========= =======

3 Read check
============

The following table lists the fresh read of every file of the release run
of 1.1 (bank_r11, slice_r18) against sign-off of the same layouts, in ps.
Setup binds at SS and hold at FF. No object in any file matched nothing,
and every line was read. The release run of 1.0 gave the same equality,
with the top's hold in shift at FF at +9.198 ps.

============================ ========= ========= ========= ======= ========
File                         Unmatched Setup     Sign-off  Hold    Sign-off
============================ ========= ========= ========= ======= ========
``llc_bank_func_slow.sdc``   0         +11.359   +11.359   +34.123 +34.123
``llc_bank_func_fast.sdc``   0         +106.720  +106.720  +13.246 +13.246
``llc_bank_shift_slow.sdc``  0         +9074.359 +9074.359 +34.123 +34.123
``llc_bank_shift_fast.sdc``  0         +9169.720 +9169.720 +13.246 +13.246
``llc_slice_func_slow.sdc``  0         +10.029   +10.029   +37.146 +37.146
``llc_slice_func_fast.sdc``  0         +235.987  +235.987  +12.137 +12.137
``llc_slice_shift_slow.sdc`` 0         +4604.519 +4604.519 +37.146 +37.146
``llc_slice_shift_fast.sdc`` 0         +4767.488 +4767.488 +8.651  +8.651
============================ ========= ========= ========= ======= ========

.. code-block:: text

   read_check: llc_slice func SS: build/handoff/llc_slice_func_slow.sdc, unmatched 0, setup +10.029 ps (sign-off +10.029), hold +37.146 ps (sign-off +37.146)
   read_check: llc_slice func SS: PASS
   read_check: llc_slice shift FF: build/handoff/llc_slice_shift_fast.sdc, unmatched 0, setup +4781.127 ps (sign-off +4781.127), hold +9.198 ps (sign-off +9.198)
   read_check: llc_slice shift FF: PASS

The check was seen to fail on three bad copies of the files. The following
table lists them.

========================================== ===================================================
Bad input                                  Outcome
========================================== ===================================================
``scan_en`` spelt ``scan_enable`` (bank)   2 ports not found, FAIL, slack as sign-off's
``wdata[*]`` spelt ``wdat[*]`` (bank)      read stopped at line 73, 28 of 84 lines unread,
                                           setup 26.924 ps above sign-off's, FAIL
reference register misspelt (slice, axi)   pin not found, read stopped at line 107, 22 of 107
                                           lines unread, FAIL
========================================== ===================================================

.. code-block:: text

   read_check: llc_bank func SS: .../llc_bank_func_slow_port.sdc line 102: Warning 366: llc_bank_func_slow_port.sdc line 102, port 'scan_enable' not found.
   read_check: llc_bank func SS: 2 messages in the read, 2 of them on an object that matches nothing
   read_check: llc_bank func SS: FAIL

Note that the misspelt port changes no slack, so only the read shows it. A
bus pattern that matches nothing makes the timer stop with ``Error: stoi``
in place of a warning, which the check reports as a stopped read.

4 Clock gate condition
======================

The kit's clock gates give the falling CLK to GCLK arc a condition on ENA and
SE. When case analysis holds a gate open, the timer disables the gate's
unconditioned rising arc, so the registers behind it get no rising edge.
Sign-off reads the kit with that condition dropped, and both sessions here
drop it in a copy of each SEQ library. The following table gives the slice's
hold in shift with the kit's libraries as they are, in ps. It was measured
on slice run r15 with bank run r9 (section 5), an earlier layout than the
release run. Setup and the functional mode are unchanged, and the bank has
no clock gate.

====== ========== ============= ========
Corner Kit as is  Condition off Sign-off
====== ========== ============= ========
SS     +25.543    +24.982       +24.982
FF     +8.953     +3.380        +3.380
====== ========== ============= ========

In the release run (slice_r17 and bank_r10) sign-off's hold in shift at FF
is +9.198 ps (section 3). The chip team must drop the condition as well:
on slice_r15 the kit as it is read the hold in shift up to 5.6 ps
optimistic.

5 Not checked
=============

* The typical corner was not written. ``HANDOFF_CORNERS`` takes
  ``typical``, which reads the TT libraries and SPEF.
* The files hold for the release layouts alone.
* The bad-input trials and the clock gate comparison (section 4) were made
  on slice_r15 and bank_r9.
* Recovery, removal and clock gating checks were on, as in sign-off. Pulse
  width, slew and capacitance were not compared.
