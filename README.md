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

![Routed slice top: four banks along the south edge (blue), the tag, directory and pseudo-LRU SRAMs (pink) along the north edge, the ring stop (green), spine (yellow), tag pipeline (magenta), miss and fill queue (cyan) and registers (red); rulers outside the die mark each port group](runs/slice_r20b_units.png)

The routed top of release 1.4 (run slice_r20b), with supply and signal
wiring left out (`make slice-picture-units`). Each ruler outside the die spans one port
group, labelled with its name and span in um: the ring pins (`ring_in`,
`ring_out`) on the west and east edges above the banks, the express channel
pins (`exp_*`) on the same edges beside the banks, and the AXI4-Lite, clock,
reset and node number pins (`s_axi`) and the scan pins on the north edge.
The integration notes give every pin group's edge and span.

The specification, the interface specification (ports, messages and
registers), the design review record, the integration notes and the bank
constraint set's budget record are in `doc/`, the run records in `runs/`.

## Release

Release 1.4 mends the ring stop's input and the order of the miss and fill
queue. Each ring class's input buffer keeps the flits for the slice and the
passing flits in one store in arrival order, and each kind leaves from a
head of its own, so a message for the slice never waits behind a passing
message, nor a passing message behind one for the slice. Once the slice
has taken a `PutM`, `MemData` or `FwdData`, its data flits leave the buffer
as they arrive, so its slot is freed as that of a passing message of its
length. The invalidation sequencer, the sender of forwards and `MemRd` and
the tag pipeline's choice among replays and writebacks serve their entries
in rotation, so no entry waits for more than `MFQ_DEPTH` - 1 others (the
interface specification, sections 3.2, 3.3 and 5.2). Each defect has a
testbench case that fails on the RTL of release 1.3 and passes on that of
1.4 (the testbench description), and every figure of earlier releases
holds: read hit 12 cycles at 34.15 GB/s, express channel 4 cycles,
pass-through 3 cycles, 4 request and 5 response slots with the two-slot
rule, and the wait bound of section 3.2 (longest wait 39 cycles).

The change needs more storage than an ECO on the signed-off top could
give, so the top is laid out again from the committed RTL by its own flow,
with the outline, pins, floorplan and clock plan of release 1.1, and the
bank is unchanged (run record `runs/slice_r20.rst`). The ring age ECO of
releases 1.2 and 1.3 (`flow/ring_age.mk`, its scripts in `scripts/eco/`
and `flow/scripts/eco_ring_age*.tcl`, the patch `eco/ring_age.patch` and
the configuration `signoff/llc_slice_eco.toml`) stays in the tree outside
the build and CI. It runs at tag `v1.3` (commit 12e3857).

The bank's whole sign-off passes (bank_r14, every figure of bank_r11). The
top's whole sign-off (slice_r20b) passes every check but one goal and ends
SIGNOFF OPEN: its standard cells take 11,250 um2 against the 11,000 um2
that release 1.1 set. The second head and read port of each buffer and the
tag pipeline's two line-data registers add 1,129 registers and 988 um2 to
the synthesized top, and the item stands in `signoff/pending` with this
cause. The function checks were run again with the testbench of the
release (`--only lock,design,bench,coverage,mutants,gatesim --record`)
and give the same figures. A clean clone of commit 7085bf6 with a fresh
build folder repeats every figure of both sign-offs, the scan shift
simulations, the targets and the hand-off views (`make signoff
SIGNOFF_ARGS=--record`, 61 minutes, and `make views`; run record
`runs/release_v14.rst` with its verdict lines in
`runs/release_v14_excerpt.txt`), and `make ci` passes 12 of 12 steps on a
clean clone of commit 5183fd7.

| Figure | 1.3 (eco_r3) | 1.4 (slice_r20b) |
|---|---|---|
| Whole sign-off, bank | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks (bank_r14) |
| Whole sign-off, top | SIGNOFF PASS, 30 checks | SIGNOFF OPEN, 28 passed, goal `cell_area_um2` pending |
| Setup at SS / hold at FF, top, both modes | +9.1 / +11.2 ps | +5.1 / +8.4 ps |
| Flat timing, every bank context, both modes and corners | setup +9.2 ps, hold +11.2 ps | setup +5.1 ps, hold +8.4 ps, every group within budget |
| Read hit, throughput, express channel | 12 cycles, 34.15 GB/s, 4 cycles | 12 cycles, 34.15 GB/s, 4 cycles |
| Read hit behind a waiting pass-through request (case A) | 57 cycles, once downstream slots return | 12 cycles |
| Pass-through behind a waiting read hit (case B) | 40 cycles, once downstream slots return | 3 cycles |
| Pass-through behind line data for the slice (case C) | 5 cycles | 3 cycles |
| Credit of a `MemData` taken at once, of a `PutM` | 7, 7 cycles | 5, 6 cycles (*n* + 3) |
| First `Inv` of the last entry behind refilled lower ones, 8 and 24 entries | none within 616 and 1,098 cycles | 419 and 757 cycles, behind 6 and 22 batches |
| Longest wait at the ring output | 39 cycles | 39 cycles |
| Synthesized cells, top (1.5 x the 32,000 setting) | 41,430 | 47,202 |
| Top cell area (goal 11,000 um2), hold buffers (limit 4,000) | 9,961 um2, 2,089 | 11,250 um2 (pending), 2,614 |
| Top SLVT share (limit 14.8%) | 2.16% | 2.33% |
| Slice power at TT, top's workload (target 197.8 mW) | 195.3 mW | 197.0 mW |
| Clock insertion, skew across both levels | 400 ps, 87 ps | 403 ps, 91 ps |
| Static IR drop, top (limit 2%), both levels (3%) | 1.50%, 2.48% | 1.84%, 2.81% |
| Mutants of the top by the design bench (target 29 of 30) | 28 of 30, 19 of 20 in control | 28 of 30, 19 of 20 in control, the same two unreachable survivors, listed in `signoff/pending` |

Release 1.3 is the tag `v1.3`. It bounds every wait at the slice's ring
output by an age rule that the ring model proves (`make model`) and the
testbench checks at every grant, made as a functional ECO on the routed
1.1 top (run records `runs/ring_age_eco_v13.rst` and `runs/release_v13.rst`).
Release 1.2 (`v1.2`) first bounded that wait by the same method and missed
its per-message bound (the specification, section 12). Release 1.1
(`v1.1`) took area and power out of release 1.0 by the layouts alone
(`runs/release_v11.rst`), and release 1.0 (`v1.0`) is the first signed-off
slice (`runs/release_v1.rst`). Each tag's checks are its own. To build a
release, clone the repository, check out its tag, link `build/` to an
empty folder and run `make signoff`, then `make views`. The tags stand on
these commits, whose layouts were built from the release commit named
beside them:

| Tag | Commit | Release run on commit |
|---|---|---|
| `v1.0` | 0d67d63 | 61452b8 |
| `v1.1` | 4302dd6 | 4138e5b |
| `v1.2` | 904f547 | 913c2e9 |
| `v1.3` | 12e3857 | f15834d |

## Targets and results

The following table gives each target of the requirements with the figure
of release 1.4 (bank run bank_r14 and top run slice_r20b) beside that of
release 1.1 (bank_r11 and slice_r18), each from its whole sign-off and
`make targets` on its layouts. "Flat" names the project's flat timing.

| Target | Limit | Release 1.4 | Run, 1.4 | Release 1.1 | Run, 1.1 |
|---|---|---|---|---|---|
| Whole sign-off, bank | SIGNOFF PASS | SIGNOFF PASS, 28 checks | bank_r14 | SIGNOFF PASS, 28 checks | bank_r11 |
| Whole sign-off, top | SIGNOFF PASS | SIGNOFF OPEN, 28 checks pass, the area goal pending | slice_r20b | SIGNOFF PASS, 29 checks | slice_r18 |
| Core clock, setup at SS, bank | slack >= 0 at 0.937 ns | +11.4 ps | bank_r14 | +11.4 ps | bank_r11 |
| Hold at FF, bank | slack >= 0 | +13.2 ps | bank_r14 | +13.2 ps | bank_r11 |
| Core clock, setup at SS, top | slack >= 0 at 0.937 ns | +5.1 ps | slice_r20b | +10.0 ps | slice_r18 |
| Hold at FF, top | slack >= 0 | +8.4 ps (both modes) | slice_r20b | +8.7 ps (shift), +12.1 ps (func) | slice_r18 |
| Flat timing across both levels | slack >= 0 and the frozen budgets in every bank context | setup +5.1 ps, hold +8.4 ps, every group within budget | flat | setup +9.9 ps, hold +5.5 ps, every group within budget | flat |
| Read-hit throughput | >= 34 GB/s | 34.15 GB/s | bench `+test=workload` | 34.15 GB/s | bench |
| Read-hit latency | <= 12 cycles | 12 cycles | bench | 12 cycles | bench |
| Express channel latency | exactly 4 cycles | 4 to 4 cycles | bench | 4 to 4 cycles | bench |
| Bank utilization | 52% | 53.4% (routed), inside the 3-point band | targets | 53.4% | targets |
| Channels between banks and spine | <= 12 um | 10.8 um | targets | 10.8 um | targets |
| Clock insertion | <= 595 ps (714 ps axi_clk) | 403 ps, 380 ps on axi_clk | targets | 396 ps, 364 ps on axi_clk | targets |
| Clock skew across both levels | <= 100 ps | 91 ps | targets | 83 ps | targets |
| Bank clock pin latency | <= 0.20 ns (frozen budget) | 172 to 186 ps | flat | 173 to 194 ps | flat |
| SLVT share | <= 32% of cells | 3.8% over the slice, bank 5.7%, top 2.33% | targets | 3.2%, bank 5.7%, top 0.95% | targets |
| Static IR drop, bank | <= 1% (of 3%) | 0.85% VDD, 0.97% VSS | bank_r14 | 0.85% VDD, 0.97% VSS | bank_r11 |
| Static IR drop, top | <= 2% (of 3%) | 1.84% VDD, 1.46% VSS | slice_r20b | 1.50% VDD, 1.46% VSS | slice_r18 |
| Static IR drop, both levels | <= 3% | 2.81% | targets | 2.48% | targets |
| Layers | bank M1 to M6, top to M7, M8 and M9 power | as required, no router violation, DRC and LVS pass | bank_r14, slice_r20b | as required | bank_r11, slice_r18 |
| Outline | 27,800 to 29,200 um2 bank, 186,400 to 190,200 um2 top | 28,066 um2, 188,293 um2 | bank_r14, slice_r20b | 28,066 um2, 188,293 um2 | bank_r11, slice_r18 |
| Cells, bank | <= 42,000 (planned 21,000) | 9,315 synthesized, 12,670 placed | bank_r14 | 9,315, 12,670 | bank_r11 |
| Cells, top | 48,000 synthesized | 47,202 synthesized, 64,943 placed | slice_r20b | 41,125, 55,622 | slice_r18 |
| Line and branch coverage | 90% | 100% and 100% at both levels, by each level's own bench | bank_r14, slice_r20b | 100% and 100% | bank_r11, slice_r18 |
| Mutants caught, top | 26 of 30, 14 of 20 in control | 28 of 30 and 19 of 20 by the design bench | slice_r20b | 28 of 30 and 19 of 20 by the design bench | slice_r18 |
| Mutants caught, bank | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 by the bank's own bench | bank_r14 | 30 of 30, 20 of 20 | bank_r11 |
| Power at TT, sign-off | no limit (estimate) | 78.9 mW a bank, 400.6 mW the slice with its banks | bank_r14, slice_r20b | 78.9 mW, 398.8 mW | bank_r11, slice_r18 |

The second table gives the targets of release 1.1, which took area and
power out of release 1.0, with the figures of the same runs.

| Target of release 1.1 | Limit | Release 1.4 | Release 1.1 | Check |
|---|---|---|---|---|
| Top cell area, without taps, fill and decap | <= 11,000 um2 | 11,250 um2, missed and pending | 9,912 um2 | sign-off goal, `buffers` |
| Bank cell area | <= 1,750 um2 | 1,734 um2 | 1,734 um2 | sign-off goal, `buffers` |
| Top hold buffers | <= 4,000 | 2,614 | 1,964 | `buffers` |
| Bank hold buffers | <= 1,100 | 999 | 999 | `buffers` |
| Bank SLVT share | <= 20% | 5.7% | 5.7% | `slvt` |
| Top SLVT share | <= 14.8% | 2.33% | 0.95% | `slvt` |
| Slice power at TT, top's workload, every cell annotated | <= 197.8 mW (3% below 1.0) | 197.0 mW | 195.2 mW | `power` |
| Setup at SS, both levels | >= +5 ps | +11.4 ps bank, +5.1 ps top | +11.4 ps, +10.0 ps | sign-off |
| Hold at FF, both levels and modes | >= +5 ps | +13.2 ps bank, +8.4 ps top | +13.2 ps, +8.7 ps | sign-off |
| Flat timing hold, every bank context, both modes and corners | >= +5 ps | +8.4 ps | +5.5 ps | `flat_timing` |

SRAM timing rests on the kit's typical-only SRAM models, derated by 10%, so
every slack on an SRAM path is an estimate, as are power and IR drop, which
take the SRAMs' power from their Liberty and the locked macro power.

## Status

Closed: the four defects of the ring stop's input and the miss and fill
queue's order are mended in the RTL, each with a testbench case that fails
on release 1.3 and passes on 1.4. The top is laid out again from the RTL
and its whole sign-off passes every check but the area goal; the bank's
passes. Setup and hold keep the +5 ps targets of release 1.1 at both
levels and in flat timing, where every port group of every bank lies within
the bank constraint set frozen at commit 9106728. Eight of the nine project
targets pass. The documents state the new rules (the interface
specification, sections 3.2, 3.3 and 5.2), and the design review rows H1
to H5 record the review of the plan of release 1.4. No locked limit was
found to misstate the requirements.

Open:

- The top's cell area, 11,250 um2 against the goal of 11,000 um2 of
  release 1.1 (2.3% over), for the storage of the change. It makes the
  top's sign-off SIGNOFF OPEN rather than PASS and fails the `buffers`
  target, and stands in `signoff/pending` with its cause.
- Mutants of the top by the design bench, 28 of 30 against the target of
  29 of 30 of releases 1.2 and 1.3: survivor 25 is shown equivalent by a
  SAT check outside the project's checks and survivor 93 acts only under
  core reset (the project's own row in `signoff/pending`).
- The known weaknesses of the specification, section 12 (zero credit
  margin at the read-hit rate; the wait bound holds only while no hold
  runs out). The ring model checks the bound at holds of 2, 3 and 5, not at
  the design constants, where the testbench checks it.
- No tag is set for release 1.4.
- The slice's power and IR drop are estimates, since the SRAMs have no
  power model of their own, and so is every slack on an SRAM path.

The RTL is frozen at commit fa745b7 with the two changes that the
specification, section 13, names. The testbench files of the freeze stay as
they are, and the cases added since are the patch `tb/llc_tb_cases.patch`,
which `make tb-src` applies to a copy in `build/tb_src`.

## Building and checking

The test command is `make ci`, which `.ci/run` calls. It runs the lock,
design, bench and mutant checks of both levels, the bank's flow through
global placement with its checks, the floorplan check, the equivalence of the
bank's netlist with its RTL, the early constraint checks of both levels, and
the invalidation order case at 24 miss and fill queue entries.

| Command | What it does |
|---|---|
| `make ci` | the landing checks above |
| `make tb-src` | the testbench with its added cases, in `build/tb_src` |
| `make bench` | the testbench runs in the simulator, also the second build at 24 miss and fill queue entries |
| `make model` | the Murphi models of the protocol, pipeline and ring, each run within 300 s at four threads (needs `rumur`, Debian's package) |
| `make bank-eco bank-views` | the bank to GDS, its threshold recovery (the bank's sign-off layout) and its LEF and Liberty views |
| `make slice-place` | the top through placement |
| `make slice-eco` | the ECO stage on the routed top (threshold swaps, bank clock pins, threshold recovery, slew buffers), the top's sign-off layout |
| `make views` | the hand-off views of both levels in `build/handoff`, with the SDCs resolved and read back |
| `make targets` | the project's own target checks, among them flat timing, the buffer counts, the slice power at TT under the top's workload and the four-state run, on the sign-off layouts and the RTL |
| `scripts/reports/*` | the repair and hold buffers of a build by cause and the top's routed slew against the placement's (`runs/buffers_v1_v11.rst`) |
| `make slice-port-slack` | each top port group's worst slack and the mean clock arrival, from the last whole sign-off |
| `make slice-picture-units` | the README's picture of the routed top |
| `make signoff` | the whole sign-off of the bank and the top, the scan shift simulations and the targets (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `signoff run signoff/NAME.toml --release --out build/signoff_release/NAME` | the release bars of one level, after `make signoff` (the command refuses `--release` with `--record`) |

The project needs the installed sign-off command `signoff`, OpenROAD,
OpenROAD-flow-scripts with the ASAP7 platform, Yosys, KLayout and Verilator,
and the synthesis, place-and-route, simulation and equivalence tools that
the tools' own description in `tools/` names with their versions and steps. Builds go to `build/`,
which is best a link to a folder outside the checkout.
