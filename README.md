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

![Routed slice top: four banks along the south edge (blue), the tag, directory and pseudo-LRU SRAMs (pink) along the north edge, the ring stop (green), spine (yellow), tag pipeline (magenta), miss and fill queue (cyan) and registers (red); rulers outside the die mark each port group](runs/slice_r18_units.png)

The routed top of the release run of 1.1, with supply and signal wiring
left out (`make slice-picture-units`). Each ruler outside the die spans one port
group, labelled with its name and span in um: the ring pins (`ring_in`,
`ring_out`) on the west and east edges above the banks, the express channel
pins (`exp_*`) on the same edges beside the banks, and the AXI4-Lite, clock,
reset and node number pins (`s_axi`) and the scan pins on the north edge.
The integration notes give every pin group's edge and span.

The specification, the interface specification (ports, messages and
registers), the design review record, the integration notes and the bank
constraint set's budget record are in `doc/`, the run records in `runs/`.

## Release

Release 1.3 bounds every wait at the slice's ring output by an age rule
that the ring model proves and the testbench checks at every grant (the
interface specification, section 3.2). Release 1.2 let a pass-through head
that aged after a waiting local message take the slot kept for it, so a
`MemWr` could wait 27 cycles against its own bound of 25. Release 1.3 grants
a held head only if it ranks ahead of every aged local message of its
class, and states the bound that follows from the rule at any constants,
54 cycles at most. The change is one patch (`eco/ring_age.patch`) that `make
ring-age-src` applies to a copy of the RTL and testbench, made as a
scripted functional ECO on the signed-off 1.1 top (`make ring-age`) and
signed off under `signoff/llc_slice_eco.toml` with the `[frozen]` table of
release 1.2. The ECO was redone at its causes: the endpoints under zero are
grouped by cause before any swap, the new leaf buffers hang on clock
branches with slack, and only cells of failing paths change flavour, with a
recovery pass (run record `runs/ring_age_eco_v13.rst`). `make model` proves
the rule, the bound and freedom from deadlock at small constants within
300 s a run (run record `runs/ring_age_model.rst`). The bank and the 1.1
top are unchanged.

Release 1.3 is the tag `v1.3`. Its figures below come from its release run
(`runs/release_v13.rst`) on a clean clone of commit f15834d with a fresh
build folder: `make signoff SIGNOFF_ARGS=--record`, in which the bank, the
1.1 top and the ECO configuration each end SIGNOFF PASS with every figure
of runs bank_r13, slice_r19 and eco_r3 (run record
`runs/ring_age_eco_v13.rst`), the scan shift simulations pass and all nine
project target checks pass; `make views`; and the release bars of the three
configurations. The testbench of commit fa1806d, which the tag carries,
adds the cases of the ring model's bound traces. Its function checks were
run on a build whose layouts equal the release run's and renew the
recorded bench figures; the release bars were not run again with it.

![Slice top after the ring age ECO of release 1.3, around the ring stop: the ring stop's cells in green, the cells that the ECO added in red](runs/ring_age_eco_r3_zoom.png)

The routed top of run eco_r3 around the ring stop, wiring left out (`make
ring-age-picture`, which also draws the whole die,
`runs/ring_age_eco_r3.png`). The cluster in the middle holds the age rule's
registers, their logic and the mask gates; the scattered cells are the hold
cells of the ECO's timing stage.

| Figure | 1.2 (release run of 1.2, eco_r2) | 1.3 (release run of 1.3, eco_r3) |
|---|---|---|
| Whole sign-off, bank and 1.1 top | SIGNOFF PASS | SIGNOFF PASS, every figure as in 1.1 |
| Whole sign-off, ECO configuration | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks, `[frozen]` and 13 goals passing |
| Release bars (`--release`), bank, 1.1 top, ECO configuration | SIGNOFF PASS, 29, 30 and 31 checks | SIGNOFF PASS, 29, 30 and 31 checks, record included |
| `make model` | rule, uncapped hold and three mutants time out | 19 runs within 300 s, each with its expected verdict |
| Longest wait at the ring output | 22 cycles (bound 41 as then stated) | 39 cycles with the bound cases of fa1806d (29 before them), each message within its own bound (bound 54) |
| The 1.2 miss replayed (`age_order_case`) | `MemWr` 27 cycles against its bound of 25 | 21 cycles |
| Setup at SS / hold at FF, ECO top, both modes | +9.0 / +8.0 ps | +9.1 / +11.2 ps |
| Flat timing, every bank context, both modes and corners | setup +8.5 ps, hold +8.0 ps | setup +9.2 ps, hold +11.2 ps, every group within budget |
| Existing cells moved, removed | 0, 0 | 0, 0 |
| Cells resized (target 1,800) | 3,736 | 735 |
| Top SLVT share (target 4.0%) | 8.1% | 2.16% |
| Cells added, nets rerouted | 495, 1,445 | 397 (272 of the patch, 125 hold cells), 1,173 |
| Read hit, express channel | 34.15 GB/s, 12 cycles, 4 cycles | 34.15 GB/s, 12 cycles, 4 cycles |
| Top cell area (limit 11,000 um2), hold buffers (limit 4,000) | 9,965 um2, 2,172 | 9,961 um2, 2,089 |
| Slice power at TT, top's workload (target 195.6 mW) | 195.6 mW | 195.3 mW |
| Clock insertion, skew across both levels | 399 ps, 85 ps | 400 ps, 87 ps |
| Static IR drop, top (limit 2%) | 1.51% | 1.50% |
| Mutants of the patched RTL, top, by the design bench (target 29 of 30) | 29 of 30, 19 of 20 in control | 28 of 30, 19 of 20 in control, missed and listed in `signoff/pending` (survivor 24 shown equivalent, 95 as in 1.1) |

The 1.2 column comes from the release run of 1.2 (commit 913c2e9), the 1.3
column from the release run of 1.3 (commit f15834d), its longest wait from
the function checks with the testbench of commit fa1806d.

Release 1.2 is the tag `v1.2`. It first bounded the wait at the ring output
by the same patch and ECO method (run records `runs/ring_age_eco.rst` and
`runs/release_v12.rst`), with the miss of its per-message bound that release
1.3 fixes (the specification, section 12).

Release 1.1 is the tag `v1.1`. It takes area and power out of release 1.0
by the layouts alone, with the same RTL, outline, floorplan, clock gates
and frozen bank constraint set (run records `runs/bank_r11.rst` and
`runs/slice_r18.rst`). Its figures come from the release run
(`runs/release_v11.rst`) on a clean clone of commit 4138e5b with a fresh
build folder: `make signoff SIGNOFF_ARGS=--record`, in which both levels end
SIGNOFF PASS, the scan shift simulations pass and all nine project target
checks pass; `make views`, whose eight hand-off SDCs read back with
sign-off's slack; and `signoff run signoff/NAME.toml --release` at each
level, which passes at both. The commits after 4138e5b up to the tag hold
only the run records, the recorded figures and the documents.

Release 1.0 is the tag `v1.0` (commit 61452b8 for its layouts,
`runs/release_v1.rst`). Its checks are those of its own tag: the buffer,
per-level SLVT and power checks of 1.1 are not part of it.

To build release 1.3, 1.2, 1.1 or 1.0, clone the repository, check out the
tag (`v1.3`, `v1.2`, `v1.1` or `v1.0`), link `build/` to an empty folder and run `make
signoff` there, then `make views`. Each tag's checks are its own. The tags
stand on these commits, whose layouts were built from the release commit
named beside them; a clone without the tags can check out the commits:

| Tag | Commit | Release run on commit |
|---|---|---|
| `v1.0` | 0d67d63 | 61452b8 |
| `v1.1` | 4302dd6 | 4138e5b |
| `v1.2` | 904f547 | 913c2e9 |
| `v1.3` | 12e3857 | f15834d |

## Targets and results

The first table gives each target of the requirements with the figure of
release 1.1 (bank run bank_r11 and top run slice_r18, commit 4138e5b) beside
that of release 1.0 (bank run bank_r10 and top run slice_r17, commit
61452b8), each from its release run. "Targets" names the project's target
checks (`make targets`) and "flat" its flat timing.

Releases 1.2 and 1.3 change the top alone. Their figures stand in the
table of the release section above and in the run records
`runs/release_v12.rst` and `runs/release_v13.rst`; every target below
holds on the 1.3 layouts too.

| Target | Limit | Release 1.1 | Run, 1.1 | Release 1.0 | Run, 1.0 |
|---|---|---|---|---|---|
| Whole sign-off, bank | SIGNOFF PASS | SIGNOFF PASS, 28 checks; release bars pass (29 checks) | bank_r11 | SIGNOFF PASS, 28 checks; release bars pass (29 checks) | bank_r10 |
| Whole sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks; release bars pass (30 checks) | slice_r18 | SIGNOFF PASS, 29 checks; release bars pass (30 checks) | slice_r17 |
| Core clock, setup at SS, bank | slack >= 0 at 0.937 ns | +11.4 ps | bank_r11 | +7.7 ps | bank_r10 |
| Hold at FF, bank | slack >= 0 | +13.2 ps | bank_r11 | +17.9 ps | bank_r10 |
| Core clock, setup at SS, top | slack >= 0 at 0.937 ns | +10.0 ps | slice_r18 | +20.6 ps | slice_r17 |
| Hold at FF, top | slack >= 0 | +8.7 ps (shift), +12.1 ps (func) | slice_r18 | +9.2 ps (shift), +12.8 ps (func) | slice_r17 |
| Flat timing across both levels | slack >= 0 and the frozen budgets in every bank context | setup +9.9 ps, hold +5.5 ps, every group within budget | flat, release run | setup +20.3 ps, hold +12.8 ps, every group within budget | flat, release run |
| Read-hit throughput | >= 34 GB/s | 34.15 GB/s | slice_r18 bench `+test=workload` | 34.15 GB/s | slice_r17 bench |
| Read-hit latency | <= 12 cycles | 12 cycles | slice_r18 bench | 12 cycles | slice_r17 bench |
| Express channel latency | exactly 4 cycles | 4 to 4 cycles | slice_r18 bench | 4 to 4 cycles | slice_r17 bench |
| Bank utilization | 52% | 53.4% (routed), inside the 3-point band | targets | 54.0% | targets |
| Channels between banks and spine | <= 12 um | 10.8 um | targets | 10.8 um | targets |
| Clock insertion | <= 595 ps (714 ps axi_clk) | 396 ps, 364 ps on axi_clk | targets | 489 ps, 483 ps on axi_clk | targets |
| Clock skew across both levels | <= 100 ps | 83 ps | targets | 48 ps | targets |
| Bank clock pin latency | <= 0.20 ns (frozen budget) | 173 to 194 ps | flat | 187 to 192 ps | flat |
| SLVT share | <= 32% of cells | 3.2% over the slice, bank 5.7%, top 0.95% | targets | 20.8%, bank 28.4%, top 14.8% | targets |
| Static IR drop, bank | <= 1% (of 3%) | 0.85% VDD, 0.97% VSS | bank_r11 | 0.70% VDD, 0.79% VSS | bank_r10 |
| Static IR drop, top | <= 2% (of 3%) | 1.50% VDD, 1.46% VSS | slice_r18 | 1.43% VDD, 1.48% VSS | slice_r17 |
| Static IR drop, both levels | <= 3% | 2.48% | targets | 2.27% | targets |
| Layers | bank M1 to M6, top to M7, M8 and M9 power | as required, no router violation, DRC and LVS pass | bank_r11, slice_r18 | as required | bank_r10, slice_r17 |
| Outline | 27,800 to 29,200 um2 bank, 186,400 to 190,200 um2 top | 28,066 um2, 188,293 um2 | bank_r11, slice_r18 | 28,066 um2, 188,293 um2 | bank_r10, slice_r17 |
| Cells, bank | <= 42,000 (planned 21,000) | 9,315 synthesized, 12,670 placed | bank_r11 | 9,315, 14,431 | bank_r10 |
| Cells, top | 48,000 synthesized | 41,125 synthesized, 55,622 placed | slice_r18 | 40,900, 73,875 | slice_r17 |
| Line and branch coverage | 90% | 100% and 100% at both levels | bank_r11, slice_r18 | 100% and 100% | bank_r10, slice_r17 |
| Mutants caught, top | 26 of 30, 14 of 20 in control | 29 of 30 and 19 of 20; 28 of 30 and 19 of 20 by the design bench alone, as a release counts | slice_r18 | 29 of 30, 19 of 20; 28 of 30 alone | slice_r17 |
| Mutants caught, bank | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 by the bank's own bench | bank_r11 | 30 of 30, 20 of 20 | bank_r10 |
| Power at TT, sign-off | no limit (estimate) | 78.9 mW a bank, 398.8 mW the slice with its banks | bank_r11, slice_r18 | 80.1 mW, 409.0 mW | bank_r10, slice_r17 |

The second table gives the targets of release 1.1, which take area and
power out of release 1.0, with the figures of the same release runs.

| Target of release 1.1 | Limit | Release 1.1 | Release 1.0 | Check |
|---|---|---|---|---|
| Top cell area, without taps, fill and decap | <= 11,000 um2 | 9,912 um2 | 12,260 um2 | sign-off goal, `buffers` |
| Bank cell area | <= 1,750 um2 | 1,734 um2 | 1,901 um2 | sign-off goal, `buffers` |
| Top hold buffers | <= 4,000 | 1,964 | 8,043 | `buffers` |
| Bank hold buffers | <= 1,100 | 999 | 2,305 | `buffers` |
| Bank SLVT share | <= 20% | 5.7% | 28.4% | `slvt` |
| Top SLVT share | <= 14.8% | 0.95% | 14.8% | `slvt` |
| Slice power at TT, top's workload, every cell annotated | <= 197.8 mW (3% below 1.0) | 195.2 mW | 203.9 mW | `power` |
| Setup at SS, both levels | >= +5 ps | +11.4 ps bank, +10.0 ps top | +7.7 ps, +20.6 ps | sign-off |
| Hold at FF, both levels and modes | >= +5 ps | +13.2 ps bank, +8.7 ps top | +17.9 ps, +9.2 ps | sign-off |
| Flat timing hold, every bank context, both modes and corners | >= +5 ps | +5.5 ps | +12.8 ps | `flat_timing` |

SRAM timing rests on the kit's typical-only SRAM models, derated by 10%, so
every slack on an SRAM path is an estimate, as are power and IR drop, which
take the SRAMs' power from their Liberty and the locked macro power.

## Status

Closed (figures from the release run of 1.3 on commit f15834d): release
1.3's age rule is proven by `make model` (rule at every grant, order, the
per-message bound and freedom from deadlock, each run within 300 s at four
threads, with the 1.1 order, the 1.2 rule, the bound of 1.2 and the three
mutants failing as expected), and the testbench's `ring_age` run replays
the 1.2 miss and the model's bound traces, checks the rule at every grant
and each message against its own bound, and fails on the 1.2 patch. The
bank, the 1.1 top and the ECO configuration each pass their whole sign-off,
`[frozen]` and the ECO's goals included (no existing cell moved or
removed), and each passes its release bars in the release run (29, 30 and 31 checks, the record of `runs/signoff.csv` included). Every target of release 1.3 but one is met:
the ECO resizes 735 cells (target 1,800), the top's SLVT share is 2.16%
(target 4.0%), setup and hold of the ECO top keep 9.1 and 11.2 ps, flat
timing meets setup by 9.2 ps and hold by 11.2 ps in every bank context,
both modes and corners, with every port group within the bank constraint
set frozen at commit 9106728, and the slice's power at TT under the top's
workload is 195.3 mW. `make ci` passes on a clean clone of commit 11b8e16, which carries the testbench of the tag.
No locked limit was found to misstate the requirements.

The target missed is the design bench's mutants of the patched top, at
least 29 of 30 as in 1.2: the draw of the 1.3 RTL gives 28 of 30 (19 of 20
in control), and the item stands in `signoff/pending` as the project's own
row. Its new survivor 24, a stuck compare in the tag pipeline's partner
word at an error position that the tag decoder gives only with an error,
changes no output. A SAT check of the decoder outside the project's checks
shows it, and the testbench description lists it; sign-off's own proof
leaves it undecided, so no test can catch it. Survivor 95, as in 1.1, acts
only in cycles that a core reset also holds.

Open: the known weaknesses listed in the specification,
section 12 (zero credit margin at the read-hit rate; the wait bound holds
only while no hold runs out after the message ages). The bound is checked
by the model at holds of 2, 3 and 5, not at the design constants, where
the testbench checks it in its own runs, the model's bound traces among
them. The release bars ran with the testbench of f15834d, not with that of
fa1806d, whose function checks alone were run and recorded. The slice's
power and IR drop are estimates, since the SRAMs have no power model of
their own. The bank's IR drop (0.97% of its 1%) keeps little in hand (cause
and fix in `runs/bank_ir_v11.rst`).

The RTL is frozen at commit fa745b7 (the specification, section 13); the
ring age patch under `eco/` is the one change after the freeze.

## Building and checking

The test command is `make ci`, which `.ci/run` calls. It runs the lock,
design, bench and mutant checks of both levels, the bank's flow through
global placement with its checks, the floorplan check, the equivalence of the
bank's netlist with its RTL, the early constraint checks of both levels, and
the lock, design and bench checks of the ring age patch's copy.

| Command | What it does |
|---|---|
| `make ci` | the landing checks above |
| `make bench` | the testbench runs in the simulator |
| `make model` | the Murphi models of the protocol, pipeline and ring, each run within 300 s at four threads (needs `rumur`, Debian's package) |
| `make bank-eco bank-views` | the bank to GDS, its threshold recovery (the bank's sign-off layout) and its LEF and Liberty views |
| `make slice-place` | the top through placement |
| `make slice-eco` | the ECO on the routed top (threshold swaps, bank clock pins, threshold recovery, slew buffers), the sign-off layout of 1.1 |
| `make ring-age` | the ring age functional ECO on that layout (patch, placement, route, timing stage), the sign-off layout of 1.3 |
| `make ring-age-picture` | the README's pictures of the ECO top with the added cells marked |
| `make views` | the hand-off views of both levels in `build/handoff`, with the SDCs resolved and read back |
| `make targets` | the project's own target checks, among them flat timing, the buffer counts, the slice power at TT under the top's workload and the four-state run, on the layouts and RTL of release 1.3 (`TARGETS_RELEASE=1.1` takes those of 1.1) |
| `scripts/reports/*` | the repair and hold buffers of a build by cause and the top's routed slew against the placement's (`runs/buffers_v1_v11.rst`) |
| `make slice-port-slack` | each top port group's worst slack and the mean clock arrival, from the last whole sign-off |
| `make slice-picture-units` | the README's picture of the routed top |
| `make signoff` | the whole sign-off of the bank, the 1.1 top and the ECO configuration, the scan shift simulations and the targets (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `signoff run signoff/NAME.toml --release --out build/signoff_release/NAME` | the release bars of one level, after `make signoff` (the command refuses `--release` with `--record`) |

The project needs the installed sign-off command `signoff`, OpenROAD,
OpenROAD-flow-scripts with the ASAP7 platform, Yosys, KLayout and Verilator,
and the synthesis, place-and-route, simulation and equivalence tools that
the tools' own description in `tools/` names with their versions and steps. Builds go to `build/`,
which is best a link to a folder outside the checkout.
