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

![Routed slice top: four banks along the south edge (blue), the tag, directory and pseudo-LRU SRAMs (pink) along the north edge, the ring stop (green), spine (yellow), tag pipeline (magenta), miss and fill queue (cyan) and registers (red); rulers outside the die mark each port group](runs/slice_r17_units.png)

The routed top of the release run, with supply and signal wiring left out
(`make slice-picture-units`). Each ruler outside the die spans one port
group, labelled with its name and span in um: the ring pins (`ring_in`,
`ring_out`) on the west and east edges above the banks, the express channel
pins (`exp_*`) on the same edges beside the banks, and the AXI4-Lite, clock,
reset and node number pins (`s_axi`) and the scan pins on the north edge.
The integration notes give every pin group's edge and span.

The specification, the interface specification (ports, messages and
registers), the design review record, the integration notes and the bank
constraint set's budget record are in `doc/`, the run records in `runs/`.

## Release

Release 1.0 is the tag `v1.0`. Its figures come from the release run
(`runs/release_v1.rst`) on a clean clone of commit 61452b8 with a fresh
build folder: `make signoff SIGNOFF_ARGS=--record`, in which both levels end
SIGNOFF PASS, the scan shift simulations pass and all seven project target
checks pass; `make views`, whose eight hand-off SDCs read back with sign-off's
slack; and `signoff run signoff/NAME.toml --release` at each level, which passes
at both.
The commits after 61452b8 up to the tag hold only the run records, the
recorded figures and the documents.

## Targets and results

The table gives each target of the requirements with the figure measured in
the release run (bank run bank_r10 and top run slice_r17, commit 61452b8).

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Whole sign-off, bank | SIGNOFF PASS | SIGNOFF PASS, 28 checks; release bars pass (29 checks) | bank_r10 | 61452b8 |
| Whole sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks; release bars pass (30 checks) | slice_r17 | 61452b8 |
| Core clock, setup at SS, bank | slack >= 0 at 0.937 ns | +7.7 ps | bank_r10 | 61452b8 |
| Hold at FF, bank | slack >= 0 | +17.9 ps | bank_r10 | 61452b8 |
| Core clock, setup at SS, top | slack >= 0 at 0.937 ns | +20.6 ps | slice_r17 | 61452b8 |
| Hold at FF, top | slack >= 0 | +9.2 ps (shift), +12.8 ps (func) | slice_r17 | 61452b8 |
| Flat timing across both levels | slack >= 0 and the frozen budgets in every bank context | setup +20.3 ps, hold +12.8 ps, every group within budget | flat timing, release run | 61452b8 |
| Read-hit throughput | >= 34 GB/s | 34.15 GB/s | slice_r17 bench `+test=workload` | 61452b8 |
| Read-hit latency | <= 12 cycles | 12 cycles | slice_r17 bench | 61452b8 |
| Express channel latency | exactly 4 cycles | 4 to 4 cycles | slice_r17 bench | 61452b8 |
| Bank utilization | 52% | 54.0% (routed), inside the 3-point band | targets, release run | 61452b8 |
| Channels between banks and spine | <= 12 um | 10.8 um | targets, release run | 61452b8 |
| Clock insertion | <= 595 ps (714 ps axi_clk) | 489 ps, 483 ps on axi_clk | targets, release run | 61452b8 |
| Clock skew across both levels | <= 100 ps | 48 ps | targets, release run | 61452b8 |
| Bank clock pin latency | <= 0.20 ns (frozen budget) | 187 to 192 ps | flat timing, release run | 61452b8 |
| SLVT share | <= 32% of cells | 20.8% over the slice, bank 28.4%, top 14.8% | targets, release run | 61452b8 |
| Static IR drop, bank | <= 1% (of 3%) | 0.70% VDD, 0.79% VSS | bank_r10 | 61452b8 |
| Static IR drop, top | <= 2% (of 3%) | 1.43% VDD, 1.48% VSS | slice_r17 | 61452b8 |
| Static IR drop, both levels | <= 3% | 2.27% | targets, release run | 61452b8 |
| Layers | bank M1 to M6, top to M7, M8 and M9 power | as required, no router violation, DRC and LVS pass | bank_r10, slice_r17 | 61452b8 |
| Outline | 27,800 to 29,200 um2 bank, 186,400 to 190,200 um2 top | 28,066 um2, 188,293 um2 | bank_r10, slice_r17 | 61452b8 |
| Cells, bank | <= 42,000 (planned 21,000) | 9,315 synthesized, 14,431 placed | bank_r10 | 61452b8 |
| Cells, top | 48,000 synthesized | 40,900 synthesized, 73,875 placed | slice_r17 | 61452b8 |
| Line and branch coverage | 90% | 100% and 100% at both levels | bank_r10, slice_r17 | 61452b8 |
| Mutants caught, top | 26 of 30, 14 of 20 in control | 29 of 30 and 19 of 20; 28 of 30 by the design bench alone, as a release counts | slice_r17 | 61452b8 |
| Mutants caught, bank | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 by the bank's own bench | bank_r10 | 61452b8 |
| Power at TT | no limit (estimate) | 80.1 mW a bank, 409.0 mW the slice with its banks | bank_r10, slice_r17 | 61452b8 |

SRAM timing rests on the kit's typical-only SRAM models, derated by 10%, so
every slack on an SRAM path is an estimate, as are power and IR drop, which
take the SRAMs' power from their Liberty and the locked macro power.

## Status

Closed: both levels pass their whole sign-off with no item pending, and
both pass the release bars (`signoff run --release`). Flat timing across
both levels meets setup and hold in both modes at both corners in all four
bank contexts, and keeps every port group
of every bank within the bank constraint set frozen at commit 9106728 (the
budget record, section 7). The hand-off views of both levels are built by
`make views`, and each hand-off SDC reads back in a fresh timer session with
no unmatched object and sign-off's slack (`runs/handoff_sdc.rst`). No locked
limit was found to misstate the requirements, so none is pending.

Open: the known weaknesses listed in the specification, section 12 (zero
credit margin at the read-hit rate, no age limit at the ring output), and
the top's mutant survivors that no test reaches, explained in the testbench
description. The slice's power and IR drop are estimates, since the SRAMs
have no power model of their own.

The RTL is frozen at commit fa745b7 (the specification, section 13).

## Building and checking

The test command is `make ci`, which `.ci/run` calls. It runs the lock,
design, bench and mutant checks of both levels, the bank's flow through
global placement with its checks, the floorplan check, the equivalence of the
bank's netlist with its RTL, and the early constraint checks of both levels.

| Command | What it does |
|---|---|
| `make ci` | the landing checks above |
| `make bench` | the testbench runs in the simulator |
| `make model` | the Murphi models of the protocol, pipeline and ring (needs `rumur`) |
| `make bank-final bank-views` | the bank to GDS and its LEF and Liberty views |
| `make slice-place` | the top through placement |
| `make slice-eco` | the ECO on the routed top (threshold swaps, bank clock pins, slew buffers), its sign-off layout |
| `make views` | the hand-off views of both levels in `build/handoff`, with the SDCs resolved and read back |
| `make targets` | the project's own target checks, flat timing and the four-state run |
| `make slice-port-slack` | each top port group's worst slack and the mean clock arrival, from the last whole sign-off |
| `make slice-picture-units` | the README's picture of the routed top |
| `make signoff` | the whole sign-off of the bank, then of the top, the scan shift simulations and the targets (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `signoff run signoff/NAME.toml --release --out build/signoff_release/NAME` | the release bars of one level, after `make signoff` (the command refuses `--release` with `--record`) |

The project needs the installed sign-off command `signoff`, OpenROAD,
OpenROAD-flow-scripts with the ASAP7 platform, Yosys, KLayout and Verilator,
and the synthesis, place-and-route, simulation and equivalence tools that
the tools' own description in `tools/` names with their versions and steps. Builds go to `build/`,
which is best a link to a folder outside the checkout.
