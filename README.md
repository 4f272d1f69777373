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

![Routed slice top with its four banks](runs/slice_r15_routed.png)

The specification, the interface specification (ports, messages and
registers), the design review record and the bank constraint set's budget
record are in `doc/`, the run records in `runs/`.

## Targets and results

The table gives each target of the requirements with the figure measured so
far, the run that measured it (records in `runs/`) and the commit it ran on.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Whole sign-off, bank | SIGNOFF PASS | SIGNOFF PASS, 26 checks (lock compared by CI) | bank_r9 | 9e44787 |
| Whole sign-off, top | SIGNOFF PASS | SIGNOFF FAIL, 23 checks passed; open: setup by 1.45 ps on one end, slew on one pin, levels (`signoff/pending`) | slice_r15 | 7c19ca3 |
| Core clock, setup at SS, bank | slack >= 0 at 0.937 ns | +7.7 ps (sign-off, extracted, frozen budgets) | bank_r9 | 9e44787 |
| Hold at FF, bank | slack >= 0 | +17.9 ps | bank_r9 | 9e44787 |
| Core clock, setup at SS, top | slack >= 0 at 0.937 ns | -1.45 ps on 1 of 35,294 ends | slice_r15 | 7c19ca3 |
| Hold at FF, top | slack >= 0 | +3.4 ps | slice_r15 | 7c19ca3 |
| Flat timing across both levels | slack >= 0 in every bank context | setup +5.4 ps, hold +8.4 ps; two budgets exceeded by 1.4 to 4.7 ps | flat timing on slice_r15, bank_r9 | 7c19ca3 |
| Read-hit throughput | >= 34 GB/s | 34.15 GB/s | slice_r15 bench `+test=workload` | 7c19ca3 |
| Read-hit latency | <= 12 cycles | 12 cycles | slice_r15 bench | 7c19ca3 |
| Express channel latency | exactly 4 cycles | 4 to 4 cycles | slice_r15 bench | 7c19ca3 |
| Bank utilization | 52% | 54.0% (routed) | targets on bank_r9 | 7c19ca3 |
| Channels between banks and spine | <= 12 um | 10.8 um | targets on slice_r15 | 7c19ca3 |
| Clock insertion | <= 595 ps (714 ps axi_clk) | 493 ps, 484 ps on axi_clk | targets on slice_r15 | 7c19ca3 |
| Clock skew across both levels | <= 100 ps | 49 ps | targets on slice_r15 | 7c19ca3 |
| SLVT share | <= 32% of cells | 23.1% over the slice, bank 28.4%, top 19.0% | targets on slice_r15 | 7c19ca3 |
| Static IR drop, bank | <= 1% (of 3%) | 0.61% | bank_r9 | 9e44787 |
| Static IR drop, top | <= 2% (of 3%) | 1.75% on VDD, 1.09% on VSS | slice_r15 | 7c19ca3 |
| Static IR drop, both levels | <= 3% | 2.37% | targets on slice_r15, bank_r9 | 7c19ca3 |
| Layers | bank M1 to M6, top to M7, M8 and M9 power | as required, no router violation, DRC and LVS pass | bank_r9, slice_r15 | 7c19ca3 |
| Cells, bank | <= 42,000 (planned 21,000) | 9,315 synthesized, 14,431 placed | bank_r9 | 9e44787 |
| Cells, top | 48,000 synthesized | 40,862 synthesized | slice_r15 | 7c19ca3 |

SRAM timing rests on the kit's typical-only SRAM models, derated by 10%, so
every slack on an SRAM path is an estimate.

## Status

The design is not signed off. The bank partition is: its whole sign-off
against the frozen constraint set (run bank_r9) ends SIGNOFF PASS. The top's
whole sign-off (run slice_r15, after a threshold-swap ECO on the routed
database) ends SIGNOFF FAIL with 23 checks passed, DRC, LVS, IR drop and
equivalence among them. It misses setup by 1.45 ps on one end, and one bank
output net breaks the slew limit for lack of a buffer at the top; its levels
check wants a bank run made in this checkout. Flat timing across both levels
meets setup and hold in every bank context, and the bank constraint set is
rebudgeted once and frozen (the budget record, sections 5 and 6). Every open
item stands in `signoff/pending` with its figure.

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
| `make slice-eco` | the threshold-swap ECO on the routed top, its sign-off layout |
| `make views` | the hand-off views of both levels in `build/handoff` |
| `make targets` | the project's own target checks, flat timing and the four-state run |
| `make signoff` | the whole sign-off of the bank, then of the top |

The project needs the installed sign-off command `signoff`, OpenROAD,
OpenROAD-flow-scripts with the ASAP7 platform, Yosys, KLayout and Verilator,
and the synthesis, place-and-route, simulation and equivalence tools that
the tools' own description in `tools/` names with their versions and steps. Builds go to `build/`,
which is best a link to a folder outside the checkout.
