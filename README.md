<!-- ========================================================================
     README.md
     Bemidji-LLC slice: what it is and where it stands
     ======================================================================== -->

# Bemidji-LLC

Bemidji-LLC is one 128 KB slice of the shared last-level cache of a 128-core
server processor, built in ASAP7 for 1.067 GHz (0.937 ns) at SS, 0.63 V,
100 C. The slice is 16-way set-associative with 64-byte lines and is the home
of its lines, with a directory of coarse presence vectors. Its top,
`llc_slice`, holds the ring stop, tag pipeline, pseudo-LRU replacement,
directory, miss and fill queue, spine and AXI4-Lite registers, with 13 SRAM
macros. The data sits in the bank partition `llc_bank`, hardened once and
placed four times along the south edge, each with 12 SRAM macros and a
double-error-correcting BCH code. An express channel of 144 bits each way
crosses the banks with one register per bank.

![Placed slice top with its four banks](runs/slice_r11_placed.png)

The specification is in `doc/` (`doc/specification.rst`, with the ports,
messages and registers in `doc/interface.rst`), the review record in
`doc/design_review.rst`, and the bank constraint set's budget record in
`doc/budget.rst`.

## Targets and results

The table gives each target of the requirements with the figure measured so
far, the run that measured it (records in `runs/`) and the commit it ran on.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock, setup at SS, bank | slack >= 0 at 0.937 ns | +30.0 ps (sign-off, extracted) | bank_r8 | c1f8341 |
| Hold at FF, bank | slack >= 0 | +15.7 ps | bank_r8 | c1f8341 |
| Whole sign-off, bank | SIGNOFF PASS | SIGNOFF PASS, 28 checks | bank_r8 | c1f8341 |
| Core clock, setup at SS, top | slack >= 0 at 0.937 ns | +85.9 ps, placed, ideal clocks | slice_r11 | 3d0c115 |
| Read-hit throughput | >= 34 GB/s | 34.15 GB/s | bench `+test=workload` | 3f2bf7f |
| Read-hit latency | <= 12 cycles | 12 cycles | bench `+test=workload` | 3f2bf7f |
| Express channel latency | exactly 4 cycles | 4 to 4 cycles | bench `+test=workload` | 3f2bf7f |
| Bank utilization | 52% | 53.9% (routed) | targets | e01f9fc |
| Channels between banks and spine | <= 12 um | 10.8 um between banks, 2.4 um to the spine | targets | e01f9fc |
| Clock insertion in the bank | 250 ps budget | 230 ps, skew 21.5 ps | bank_r7 | 3f2bf7f |
| Clock insertion and skew, both levels | <= 595 ps (714 ps axi_clk), skew <= 100 ps | not measured: the top has no clock tree yet | | |
| SLVT share | <= 32% of cells | bank 14.0%, top 10.4%, slice 12.1% | targets | e01f9fc |
| Static IR drop, bank | <= 1% (of 3%) | 0.70% | bank_r8 | c1f8341 |
| Static IR drop, top and sum | <= 2%, sum <= 3% | not measured: the top is not routed | | |
| Layers | bank M1 to M6, top to M7, M8 and M9 power | bank routed to M6 | bank_r7 | 3f2bf7f |
| Cells, bank | <= 42,000 (planned 21,000) | 9,248 synthesized, 14,083 routed | bank_r7 | 3f2bf7f |
| Cells, top | <= 32,000 planned, 48,000 synthesized | 40,734 synthesized | slice_r11 | 3d0c115 |

## Status

The design is not signed off. The bank partition is: its whole sign-off
(run bank_r8, commit c1f8341) ends SIGNOFF PASS with 28 checks passed. The
top is placed with setup met and is being taken through its clock tree,
routing and sign-off. Flat timing across both levels has run only on
placement estimates. Open items stand in `signoff/pending`.

The RTL is frozen at commit fa745b7 (the specification, section 13). The
testbench covers 100% of the RTL's lines and branches at both levels, and
catches 27 of 30 mutants at the top and 30 of 30 at the bank.

## Building and checking

The test command is `make ci`, which `.ci/run` calls. It runs the lock,
design, bench and mutant checks of both levels, the bank's flow through
global placement with its checks, the floorplan check, the equivalence of the
bank's netlist with its RTL, and the early constraint checks of both levels.

| Command | What it does |
|---|---|
| `make ci` | the landing checks above |
| `make bench` | the twelve testbench runs in the simulator |
| `make model` | the Murphi models of the protocol, pipeline and ring (needs `rumur`) |
| `make bank-final bank-views` | the bank to GDS and its LEF and Liberty views |
| `make slice-place` | the top through placement |
| `make targets` | the project's own target checks, flat timing and the four-state run |
| `make signoff` | the whole sign-off of the bank, then of the top |

The project needs the installed sign-off command `signoff`, OpenROAD,
OpenROAD-flow-scripts with the ASAP7 platform, Yosys, KLayout and Verilator,
and the synthesis, place-and-route, simulation and equivalence tools that
`tools/README.rst` names with their versions and steps. Builds go to `build/`,
which is best a link to a folder outside the checkout.
