.. ============================================================================
.. slice_r16.rst
.. Closure of the top by class: setup, slew, budgets, scan enable
.. ============================================================================

=====================================================================
slice_r16: closure of the top by class, setup, slew, budgets and scan
=====================================================================

1 Runs
======

Three top layouts were built on the routed bank of bank_r9, each from the
floorplan: r16 with the changes of sections 3 to 6 less the kept bank output
buffers and the input margin, r16b with the buffers kept, and r16c with the
input margin as well. Each was timed by the router's own timer reading the
routed SPEF with vias (section 2), which reads the same as sign-off's timing.
A timing-only sign-off run (``--only timing``) was made on r16. It met
setup by 9.8 ps at SS and hold by 2.6 ps at FF, and failed electrical on
three pins (section 4). Flat timing was run on r16b and r16c. The whole sign-off of the release run follows in
its own record.

2 Extraction
============

Cause. The ECO of slice_r15 passed the end ``u_spine.line_valid_q`` to
``u_ring_stop.out_flit_q[81]`` at +6.3 ps, and sign-off read it at -1.45 ps.
Over the 642 worst setup ends of that layout, the router's own extraction
read slack 4.3 ps lower than sign-off's on average, but up to 10.2 ps higher
on the ring output ends. With the kit's via resistances set on the cut
layers, the router wrote the same SPEF as without them, so it leaves the
vias out. OpenROAD's extraction from the routed DEF with those resistances
gives the SPEF that sign-off extracts, byte for byte apart from its date.

Fix. The routed views of the bank, the ECO of the top and flat timing read
that SPEF (``flow/scripts/extract_spef.tcl``). The router's timer on it reads
the slice_r15 end at -1.65 ps against sign-off's -1.45 ps, so the ECO's
margin of 5 ps stands on a difference of 0.2 ps. The bank's view gained
2.5 ps of clock tree insertion from its vias.

3 Setup after routing
=====================

Cause. Setup fell from +14.5 ps after the tree to -95.5 ps at global routing
and -25.8 ps after detailed routing (slice_r15, timed on the SPEF with vias).
Comparing each end's slack after the tree with its routed slack showed two
classes. The read data from the banks into the spine lost 15.2 ps on
average and up to 75.7 ps, because the placement-stage repair takes a bank
output for the view's strong driver and leaves the long wire behind it
unbuffered. The ring outputs lost up to 47.9 ps.

Fix. Every bank output net whose farthest load lies more than 40 um from the
pin gets a buffer just outside the bank edge at the pin after global
placement (``flow/scripts/llc_slice_bank_outputs.tcl``, 700 of 3,044 nets).
In r16 setup repair took 122 of them out again and the routed top missed
setup by 23.1 ps, on the input ports whose hold buffers the global-route
repair had added. With the buffers kept (r16b), the read data end 3 ps
better routed than estimated on average, and the routed top meets setup
before its ECO.

The following table gives the worst setup slack at the slow corner.

============================== ========== ========= ========= =========
Stage                          slice_r15  r16       r16b      r16c
============================== ========== ========= ========= =========
after the tree (ps)            +14.5      +12.4     +23.5     0.0 (1)
global routing (ps)            -95.5      -69.3     -80.1     -35.5
routed, before the ECO (ps)    -25.8      -24.3     0.0 (1)   0.0 (1)
after the ECO (ps)             +5.2 (2)   0.0 (1)   +6.3      +15.3
cells swapped by the ECO       59         531       8         8
hold at FF after the ECO (ps)  +8.4 (2)   +3.0      +11.5     +12.8
============================== ========== ========= ========= =========

(1) The worst end is a scan lockup latch that borrows, at zero slack.
(2) The router's own extraction, which reads kinder (section 2).

The remaining loss at global routing lies on the ring inputs, whose hold
buffers the repair against the global routes adds (up to ten on
``ring_node_id``), and which the routed extraction then finds 60 to 80 ps
more than needed at FF. Detailed routing gives that back, so it was left.

4 Slew behind the bank outputs
==============================

Cause. The one slew miss of slice_r15, ``remap42492/A2`` at 0.4745 ns, was
the load of ``u_bank0/rdata[141]``, 176.6 um from the pin with no buffer at
the top. The listing of all 3,044 nets driven by a bank output pin
(``flow/scripts/report_bank_outputs.tcl``) put 280 of them beyond 40 um.

Fix. The buffers of section 3. In r16 the worst bank output net's load had
308.8 ps, and no bank output net breaks the limit in r16b or r16c. Three
other nets broke the limit in r16b at 322 to 360 ps, long wires behind
strong buffers that setup repair had placed. A third ECO session buffers
each net that is still over its limit at the middle of its wire, legalises
the new cells alone and routes the cut nets again
(``flow/scripts/eco_slew_buffers.tcl``, 18 s, no router violation). In r16c
no pin was over its limit.

5 Bank budgets and clock latency
================================

Every stage of the top now reports each bank's port groups against the
frozen budgets (``flow/scripts/llc_slice_bank_budgets.tcl``). Flat timing of
r16b still put ``u_bank3``'s write data at 700.6 ps against 695. Bank inputs
read 4 to 17 ps longer in flat timing than against the budget view, because
the top's tree adds its own delay variation ahead of each bank clock pin,
which the bank's constraints, with an ideal source latency, leave out. The
budget view therefore asks 20 ps more of every bank input.

The tree reached the bank clock pins at 193 to 213 ps in r16 and 204 to
230 ps in r16b, the tree builder hanging each pin at the depth of its branch.
A stronger leaf buffer made the pin later, not earlier (226 ps against 213
ps with BUFx24). The ECO now takes the clock buffers on the way to a bank
clock pin that is later than 195 ps to the fastest flavour, from the pin up.

The following table gives the flat figures at SS in the functional mode.

=============================== ============ ============ ============
Figure                          slice_r15    r16b         r16c
=============================== ============ ============ ============
clock pin, u_bank0 to u_bank3   193 to 205   188 to 195   187 to 192
write data, u_bank0 (695)       696.4        639.9        631.2
write data, u_bank3 (695)       663.1        700.6        622.9
setup over the slice (ps)       +5.4         +14.4        +20.3
hold over the slice (ps)        +8.4         +11.4        +12.8
groups over budget              2            1            0
=============================== ============ ============ ============

6 Scan enable
=============

``scan_en`` was held constant in both modes at the top, so its tree was
timed nowhere. The shift mode now leaves it free, and it is timed against
``scan_clk`` with the scan ports' budget of 515 ps. Flat timing of r16c
gives the time outside each bank's ``scan_en`` in shift as 895 to 984 ps,
with 8.64 ns of slack or more. The bank's budget of 450 ps holds against ``clk``
at 937 ps, and the bank keeps the same share of the 10 ns ``scan_clk``
period in shift, so the budget there is 9,513 ps.

7 Not checked
=============

The r16 runs were not signed off whole. DRC, LVS, IR drop and the function
checks of these layouts were not run here.
