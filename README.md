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

![Routed slice top with its four banks](runs/slice_r14_routed.png)

The specification, the interface specification (ports, messages and
registers), the design review record and the bank constraint set's budget
record are in `doc/`, the run records in `runs/`.

## Targets and results

The table gives each target of the requirements with the figure measured so
far, the run that measured it (records in `runs/`) and the commit it ran on.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Whole sign-off, bank | SIGNOFF PASS | SIGNOFF PASS, 28 checks | bank_r8 | c1f8341 |
| Whole sign-off, top | SIGNOFF PASS | not passed: slack, slew, IR drop, equivalence open (`signoff/pending`) | slice_r13 | 27c59d3 |
| Core clock, setup at SS, bank | slack >= 0 at 0.937 ns | +30.0 ps (sign-off, extracted) | bank_r8 | c1f8341 |
| Hold at FF, bank | slack >= 0 | +15.7 ps | bank_r8 | c1f8341 |
| Core clock, setup at SS, top alone | slack >= 0 at 0.937 ns | +29.4 ps (sign-off timing checks, extracted) | slice_r14 | e339200 |
| Hold at FF, top alone | slack >= 0 | +11.9 ps | slice_r14 | e339200 |
| Flat timing across both levels, SS and FF | slack >= 0 in every bank context | setup -183.3 ps (read data from the end banks), hold -21.6 ps (scan lockups) | flat timing on slice_r14 | e339200 |
| Read-hit throughput | >= 34 GB/s | 34.15 GB/s | bench `+test=workload` | 858bfd2 |
| Read-hit latency | <= 12 cycles | 12 cycles | bench `+test=workload` | 858bfd2 |
| Express channel latency | exactly 4 cycles | 4 to 4 cycles | bench `+test=workload` | 858bfd2 |
| Bank utilization | 52% | 53.9% (routed) | targets | e01f9fc |
| Channels between banks and spine | <= 12 um | 10.8 um between banks, 2.4 um to the spine | targets | e01f9fc |
| Clock insertion | <= 595 ps (714 ps axi_clk) | 469 ps at the latest bank register, 355 ps on axi_clk | flat timing on slice_r14 | e339200 |
| Clock skew across both levels | <= 100 ps | 141 ps (top registers early against the banks') | flat timing on slice_r14 | e339200 |
| SLVT share | <= 32% of cells | bank 14.0%, top 20.0% | bank_r6, slice_r14 | e339200 |
| Static IR drop, bank | <= 1% (of 3%) | 0.70% | bank_r8 | c1f8341 |
| Static IR drop, top | <= 2% (of 3%) | 4.34% on VDD, 3.65% on VSS | slice_r13 | 27c59d3 |
| Layers | bank M1 to M6, top to M7, M8 and M9 power | as required, no router violation | bank_r8, slice_r14 | e339200 |
| Cells, bank | <= 42,000 (planned 21,000) | 9,248 synthesized, 14,083 routed | bank_r8 | c1f8341 |
| Cells, top | <= 32,000 planned, 48,000 synthesized | 40,734 synthesized, 74,578 routed | slice_r14 | e339200 |
| Placed cells, slice | about 100,000 | 74,578 top + 4 x 14,083 banks = 130,910 | slice_r14 | e339200 |

SRAM timing rests on the kit's typical-only SRAM models, derated by 10%, so
every slack on an SRAM path is an estimate.

## Status

The design is not signed off. The bank partition is: its whole sign-off
(run bank_r8, commit c1f8341) ends SIGNOFF PASS with 28 checks passed. The
top is routed to GDS with the banks merged, and its timing checks meet setup
and hold at both corners (slice_r14), but its whole sign-off is open on the
IR drop of its grid, the scan enable's slew, and the equivalence of the
banks' stitched scan inputs, and flat timing across both levels misses on
the read return and on skew, because the top's registers are clocked about
100 ps before the banks'. Every open item stands in `signoff/pending` with its
figure. The bank constraint set has its first budgets and the flat figures
of each port group (the budget record, section 5), and is not yet
rebudgeted or frozen.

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
the tools' own description in `tools/` names with their versions and steps. Builds go to `build/`,
which is best a link to a folder outside the checkout.
