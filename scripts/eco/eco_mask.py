#!/usr/bin/env python3
# ============================================================================
# eco_mask.py
# Functional patch of a routed netlist by masking source signals
# ============================================================================

"""Derives a functional ECO where the new RTL only masks some signals.

The change of the RTL is given as masks: a source signal of the old RTL
(for instance a request valid) enters the changed logic only ANDed with a
new register bit. Every routed net that carries a masked signal, or its
complement, is a mask net. The routed logic between the mask nets and the
sinks whose function changed is kept as it stands, gate for gate, and its
inputs from mask nets take the masked signal through one new gate, so the
changed paths gain one gate level and nothing else. A gate of that logic
that also serves unchanged sinks is cloned; one that serves only changed
sinks is rewired in place and keeps its placement. New registers come with
their next-state logic from the synthesized netlist of the new RTL, and
reuse every net of equal function. The patched netlist is simulated and
every register's next state, clock gate enable, output port and macro input
must equal the synthesized netlist's, or the script fails. The result is an
OpenDB Tcl script (the same procedures as eco_patch.py) and a report.
"""

import argparse
import glob
import re
import sys

import netsig
from eco_patch import compare, dead_cells, popcount, write_tcl

FAST = "_ASAP7_75t_SL"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--rtl-old", required=True)
    parser.add_argument("--rtl-new", required=True)
    parser.add_argument("--mask", action="append", default=[],
                        help="REGISTER:SIGNAL[,SIGNAL...]; a SIGNAL with a leading ~ is masked to 1 "
                             "(SIGNAL | ~bit), else to 0 (SIGNAL & bit)")
    parser.add_argument("--mask-pin", action="append", default=[],
                        help="REGISTER:INST/PIN:and|or; masks one input pin of a routed gate, where its "
                             "net also serves logic that keeps the old function")
    parser.add_argument("--scan-flop", default="SDFHx1_ASAP7_75t_R")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--explain", default="", help="scope of named signals to check on failure")
    parser.add_argument("--dump", default="")
    parser.add_argument("--tap", action="append", default=[],
                        help="signal of the new RTL whose routed net the new logic may read")
    parser.add_argument("--tap-buffer", default="", help="buffer between an existing net and the new logic")
    parser.add_argument("--fast-copy", action="store_true",
                        help="copied cells take the fastest flavour and the next drive up")
    parser.add_argument("--all-sinks", action="store_true",
                        help="every sink on the mask nets' fan-out takes the new logic")
    parser.add_argument("--search-passes", type=int, default=3)
    parser.add_argument("--unmask", action="append", default=[], help="INST/PIN left unmasked from the start")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    libs = []
    for pattern in args.liberty:
        libs.extend(glob.glob(pattern))
    cells = netsig.read_liberty(libs)
    routed = netsig.read_verilog(args.routed)
    synth = netsig.read_verilog(args.synth)
    old_rtl = netsig.read_yosys_json(args.rtl_old, "llc_slice")
    sim_routed = netsig.Simulation(routed, cells)
    sim_synth = netsig.Simulation(synth, cells)
    keys = set(sim_routed.state) | set(sim_synth.state)
    sim_old = netsig.Simulation(old_rtl, yosys=True, registers=keys)
    new_rtl = netsig.read_yosys_json(args.rtl_new, "llc_slice")
    sim_new = netsig.Simulation(new_rtl, yosys=True, registers=keys)
    new_value = {}
    for rtl_net, labels in new_rtl.synonyms.items():
        value = sim_new.value.get(rtl_net)
        if value is not None:
            for label in labels:
                new_value[label] = value.tobytes()
    log = open(args.report, "w")

    def say(text):
        print(text)
        log.write(text + "\n")

    vectors = netsig.WORDS * 64
    net = routed.net

    # ------------------------------------------------------------------------
    # Mask nets
    # ------------------------------------------------------------------------

    old_value = {}
    for rtl_net, labels in old_rtl.synonyms.items():
        value = sim_old.value.get(rtl_net)
        if value is not None:
            for label in labels:
                old_value[label] = value.tobytes()
    routed_table = sim_routed.table()

    masks = {}           # routed net -> (register key, kind) with kind 'and' or 'or'
    for spec in args.mask:
        register, signals = spec.split(":", 1)
        for signal in signals.split(","):
            inverted = signal.startswith("~")
            name = signal.lstrip("~")
            if name not in old_value:
                raise SystemExit(f"eco: no signal {name} in the old RTL")
            signature = old_value[name]
            count = popcount(signature)
            if count < 16 or count > vectors - 16:
                raise SystemExit(f"eco: {name} is nearly constant under the random state")
            found = 0
            for polarity, wanted in ((0, signature), (1, netsig.complement(signature))):
                for routed_net in routed_table.get(wanted, []):
                    # A signal masked to 0 reads 0 when the bit is clear; on
                    # its complement the mask reads 1
                    kind = "and" if polarity == inverted else "or"
                    masks[routed_net] = (register, kind)
                    found += 1
            say(f"mask {signal} by {register}: {found} routed nets")

    mask_pins = {}       # (inst, pin) -> (register key, kind)
    for spec in args.mask_pin:
        register, place, kind = spec.split(":")
        inst, pin = place.rsplit("/", 1)
        if inst not in routed.insts or pin not in routed.insts[inst][1]:
            raise SystemExit(f"eco: no pin {place} in the routed netlist")
        if kind not in ("and", "or"):
            raise SystemExit(f"eco: mask kind {kind} is neither and nor or")
        mask_pins[(inst, pin)] = (register, kind)
        say(f"mask pin {place} by {register} ({kind})")

    # ------------------------------------------------------------------------
    # Changed sinks and the logic between them and the mask nets
    # ------------------------------------------------------------------------

    checked, differing = compare(sim_routed, routed, sim_synth, synth, cells)
    say(f"sinks {checked}, changed by the new RTL {len(differing)}")
    loads = {}
    for inst, (master, pins) in routed.insts.items():
        cell = cells.get(master)
        for pin, pin_net in pins.items():
            if cell is None or pin in cell["inputs"]:
                loads.setdefault(net(pin_net), []).append((inst, pin))

    sink_pins = []       # (inst, pin) of changed sinks
    for item in differing:
        if item.startswith("register "):
            key = item.split()[1]
            if key not in sim_routed.state:
                continue
            inst = sim_routed.state[key]
            master, pins = routed.insts[inst]
            sink_pins.append((inst, "D"))
            clock = net(pins.get("CLK", ""))
            for _ in range(64):
                driver = sim_routed.driver.get(clock)
                if driver is None:
                    break
                driver_master, driver_pins = routed.insts[driver[0]]
                if driver_master.startswith("ICG"):
                    sink_pins.append((driver[0], "ENA"))
                    break
                inputs = [p for p in cells[driver_master]["inputs"] if p in driver_pins]
                if not inputs:
                    break
                clock = net(driver_pins[inputs[0]])
        elif item.startswith("macro:"):
            inst, pin = item[len("macro:"):].rsplit("/", 1)
            sink_pins.append((inst, pin))
        elif item.startswith("port:"):
            raise SystemExit(f"eco: output port {item} changes; not supported")
        else:
            raise SystemExit(f"eco: unknown sink {item}")

    def gate_of(routed_net):
        driver = sim_routed.driver.get(routed_net)
        if driver is None:
            return None
        master, pins = routed.insts[driver[0]]
        cell = cells.get(master)
        if cell is None or cell["seq"] or not cell["inputs"]:
            return None
        return driver[0]

    def inputs_of(inst):
        master, pins = routed.insts[inst]
        return [net(pins[p]) for p in cells[master]["inputs"] if p in pins]

    def outputs_of(inst):
        master, pins = routed.insts[inst]
        return [net(pins[p]) for p in cells[master]["outputs"] if p in pins]

    # Fan-out of the mask nets
    fanout = set()
    stack = list(masks)
    for inst, pin in mask_pins:
        stack.extend(outputs_of(inst))
    while stack:
        current = stack.pop()
        if current in fanout:
            continue
        fanout.add(current)
        for inst, _ in loads.get(current, []):
            master = routed.insts[inst][0]
            cell = cells.get(master)
            if cell is None or cell["seq"]:
                continue
            stack.extend(outputs_of(inst))
    # Every sink that a mask net reaches takes the new logic, whether its
    # function changes or not, so that the region is rewired in place and
    # needs no clones; the check below shows that unchanged sinks stay so
    if args.all_sinks:
        known = set(sink_pins)
        for sink, sink_net in sim_routed.sinks.items():
            if sink_net not in fanout:
                continue
            if sink.startswith("reg:"):
                pin = (sim_routed.state[sink[4:]], "D")
            elif sink.startswith("gate:"):
                pin = (sink[5:], "ENA")
            elif sink.startswith("macro:"):
                pin = tuple(sink[6:].rsplit("/", 1))
            else:
                raise SystemExit(f"eco: a mask net reaches {sink}; not supported")
            if pin not in known:
                sink_pins.append(pin)
                known.add(pin)
    # Fan-in of the changed sinks, down to the mask nets
    fanin = set()
    stack = [net(routed.insts[inst][1][pin]) for inst, pin in sink_pins]
    while stack:
        current = stack.pop()
        if current in fanin:
            continue
        fanin.add(current)
        if current in masks:
            continue
        inst = gate_of(current)
        if inst is not None:
            stack.extend(inputs_of(inst))
    region = fanin & fanout
    used_masks = [m for m in masks if m in fanin]
    say(f"changed sink pins {len(sink_pins)}, mask nets on their fan-in {len(used_masks)} "
        f"of {len(masks)}, nets between {len(region)}")
    unreached = [f"{inst}/{pin}" for inst, pin in sink_pins if net(routed.insts[inst][1][pin]) not in region]
    if unreached:
        say(f"changed sinks that no mask net reaches: {len(unreached)}")
        for item in unreached[:20]:
            say(f"  {item}")

    # ------------------------------------------------------------------------
    # New function of the region
    # ------------------------------------------------------------------------

    new_insts = {}
    new_nets = []
    counter = [0]

    def next_name(kind=""):
        counter[0] += 1
        return f"ring_age_eco_{kind}{counter[0]}"

    def fresh_net():
        name = f"ring_age_eco_net_{len(new_nets)}"
        new_nets.append(name)
        return name

    register_nets = {}

    def register_output(key, pin):
        if (key, pin) not in register_nets:
            register_nets[(key, pin)] = fresh_net()
        return register_nets[(key, pin)]

    allow_true = {}

    def allow(register):
        if register not in allow_true:
            name = next_name("mask_")
            out = fresh_net()
            new_insts[name] = ("INVx2" + FAST, {"A": register_output(register, "QN"), "Y": out})
            allow_true[register] = out
        return allow_true[register]

    def mask_gate(source, register, kind):
        name = next_name("mask_")
        out = fresh_net()
        if kind == "and":
            new_insts[name] = ("AND2x2" + FAST, {"A": source, "B": allow(register), "Y": out})
        else:
            new_insts[name] = ("OR2x2" + FAST, {"A": source, "B": register_output(register, "QN"), "Y": out})
        return out

    primed = {}          # region net -> its new net
    masked = {}          # mask net -> its masked net
    clones = {}          # original inst -> clone name
    moves = []           # (inst, pin, old net, new net)
    candidates = []      # pins that read a mask net

    def build(excluded):
        """New function of the region; a pin in excluded reads its mask net unmasked."""
        for container in (new_insts, register_nets, allow_true, primed, masked, clones):
            container.clear()
        del new_nets[:], moves[:], candidates[:]
        counter[0] = 0

        def pin_source(inst, pin, pin_net):
            if pin_net in masks:
                candidates.append((inst, pin))
                if (inst, pin) not in excluded:
                    if pin_net not in masked:
                        masked[pin_net] = mask_gate(pin_net, *masks[pin_net])
                    return masked[pin_net]
                return pin_net
            return prime(pin_net)

        def prime(region_net):
            if region_net not in region or region_net in masks:
                return region_net
            if region_net in primed:
                return primed[region_net]
            inst = gate_of(region_net)
            master, pins = routed.insts[inst]
            cell = cells[master]
            name = next_name()
            clones[inst] = name
            connections = {}
            for pin in cell["outputs"]:
                if pin in pins:
                    out = fresh_net()
                    connections[pin] = out
                    primed[net(pins[pin])] = out
            for pin in cell["inputs"]:
                if pin in pins:
                    connections[pin] = pins[pin]
            new_insts[name] = (master, connections)
            for pin in cell["inputs"]:
                if pin in pins:
                    connections[pin] = pin_source(inst, pin, net(pins[pin]))
                    if (inst, pin) in mask_pins:
                        connections[pin] = mask_gate(connections[pin], *mask_pins[(inst, pin)])
            return primed[region_net]

        for inst, pin in sink_pins:
            old = net(routed.insts[inst][1][pin])
            new = pin_source(inst, pin, old)
            if new != old:
                moves.append((inst, pin, old, new))

    # ------------------------------------------------------------------------
    # New registers and their next state from the synthesized netlist
    # ------------------------------------------------------------------------

    def assemble(removed=()):
        patched = netsig.Netlist()
        patched.inputs = list(routed.inputs) + ["SCAN_ENABLE", "SCAN_IN", "CLOCK"]
        patched.outputs = list(routed.outputs)
        patched.alias = dict(routed.alias)
        moved = {(inst, pin): new for inst, pin, _, new in moves}
        for inst, (master, pins) in routed.insts.items():
            if inst in removed:
                continue
            new_pins = dict(pins)
            for pin in pins:
                if (inst, pin) in moved:
                    new_pins[pin] = moved[(inst, pin)]
            patched.insts[inst] = (master, new_pins)
        for name, (master, pins) in new_insts.items():
            patched.insts[name] = (master, dict(pins))
        return patched

    registers_new = sorted(key for key in sim_synth.state if key not in sim_routed.state)

    def evaluate(excluded):
        """Patched netlist with the new registers' data pins still open,
        its simulation and the existing sinks that differ."""
        build(excluded)
        for key in registers_new:
            register_output(key, "QN")
        placeholder = {}
        for key in registers_new:
            # Named as in the synthesized netlist, so that it reads the same state
            name = sim_synth.state[key]
            placeholder[key] = name
            new_insts[name] = (args.scan_flop, {"QN": register_output(key, "QN"), "D": "1'b0",
                                                "SE": "SCAN_ENABLE", "SI": "SCAN_IN", "CLK": "CLOCK"})
        patched = assemble()
        sim = netsig.Simulation(patched, cells)
        for key, name in placeholder.items():
            del new_insts[name]
        _, wrong = compare(sim, patched, sim_synth, synth, cells)
        wrong = [item for item in wrong if not (item.startswith("register ") and item.split()[1] in registers_new)]
        return sim, wrong

    # A mask net may also serve logic that keeps the old function (the
    # source's own next state, say): each pin that reads a mask net is
    # tried unmasked, and stays so where fewer sinks then differ
    excluded = {tuple(item.rsplit("/", 1)) for item in args.unmask}
    sim_patched, wrong = evaluate(excluded)
    say(f"every pin masked: {len(wrong)} existing sinks differ, {len(set(candidates))} pins read mask nets")
    for search_pass in range(args.search_passes):
        changed_any = False
        for candidate in sorted(set(candidates)):
            if candidate in excluded or not wrong:
                continue
            trial_sim, trial_wrong = evaluate(excluded | {candidate})
            if len(trial_wrong) < len(wrong):
                excluded.add(candidate)
                wrong = trial_wrong
                changed_any = True
                say(f"  unmasked {candidate[0]}/{candidate[1]}: {len(wrong)} differ")
        if not changed_any or not wrong:
            break
    sim_patched, wrong = evaluate(excluded)
    say(f"pins left unmasked {len(excluded)}, existing sinks that differ {len(wrong)}")
    # Logic levels of the patched netlist: among nets of equal function the
    # new logic reads the one nearest to the registers, such as the root of
    # a buffer tree rather than one of its leaves
    patched = assemble()
    drivers = {}
    for inst, (master, pins) in patched.insts.items():
        cell = cells.get(master)
        if cell is None or cell["seq"] or not cell["inputs"]:
            continue
        for pin in cell["outputs"]:
            if pin in pins:
                drivers[patched.net(pins[pin])] = inst
    level = {}

    def level_of(start):
        order = [start]
        while order:
            current = order[-1]
            if current in level:
                order.pop()
                continue
            inst = drivers.get(current)
            if inst is None:
                level[current] = 0
                order.pop()
                continue
            master, pins = patched.insts[inst]
            inputs = [patched.net(pins[p]) for p in cells[master]["inputs"] if p in pins]
            waiting = [n for n in inputs if n not in level]
            if waiting:
                order.extend(waiting)
                continue
            level[current] = 1 + max([level[n] for n in inputs] or [0])
            order.pop()
        return level[start]

    # The new logic reads existing nets that do not depend on the masks, and
    # of the masked logic only the roots of the signals named by --tap (the
    # grants): what the routed logic derives from them further on is built
    # anew from fast cells, since the routed cells there are slow and their
    # nets long. Each existing net feeds the new logic through one new
    # buffer, so that its own paths gain one pin of load.
    tap_signatures = set()
    for name in args.tap:
        if name not in new_value:
            raise SystemExit(f"eco: no signal {name} in the new RTL")
        tap_signatures.add(new_value[name])
        tap_signatures.add(netsig.complement(new_value[name]))
    existing = set(sim_routed.value)
    reusable = {}
    for patched_net, value in sim_patched.value.items():
        if patched_net.startswith("1'b"):
            continue
        count = popcount(value.tobytes())
        if count < 16 or count > vectors - 16:
            continue
        signature = value.tobytes()
        if patched_net in existing and patched_net in fanout and patched_net not in masks \
                and signature not in tap_signatures:
            continue
        if signature not in reusable or level_of(patched_net) < level_of(reusable[signature]):
            reusable[signature] = patched_net
    taps = {}

    def tapped(patched_net):
        if patched_net not in existing or not args.tap_buffer:
            return patched_net
        if patched_net not in taps:
            name = next_name("tap_")
            out = fresh_net()
            new_insts[name] = (args.tap_buffer, {"A": patched_net, "Y": out})
            taps[patched_net] = out
        return taps[patched_net]

    def fast(master):
        """The copied logic takes the fastest flavour and the next drive up."""
        if not args.fast_copy:
            return master
        candidate = master
        match = re.match(r"^(.*)_ASAP7_75t_(L|R|SL)$", master)
        if match and match.group(1) + "_ASAP7_75t_SL" in cells:
            candidate = match.group(1) + "_ASAP7_75t_SL"
        stronger = re.sub(r"x1_ASAP7", "x2_ASAP7", candidate)
        if stronger != candidate and stronger in cells and cells[stronger]["inputs"] == cells[candidate]["inputs"]:
            candidate = stronger
        return candidate

    memo = {}
    origin = {}
    synth_register_out = {}
    for key in registers_new:
        for pin, pin_net in synth.insts[sim_synth.state[key]][1].items():
            if pin in ("Q", "QN"):
                synth_register_out[synth.net(pin_net)] = (key, pin)

    def copy(synth_net):
        synth_net = synth.net(synth_net)
        if synth_net in memo:
            return memo[synth_net]
        if synth_net.startswith("1'b"):
            return synth_net
        signature = sim_synth.sig(synth_net)
        if signature is not None and signature in reusable:
            memo[synth_net] = tapped(reusable[signature])
            return memo[synth_net]
        if synth_net in synth_register_out:
            key, pin = synth_register_out[synth_net]
            memo[synth_net] = register_output(key, pin)
            return memo[synth_net]
        if signature is not None and netsig.complement(signature) in reusable:
            name = next_name()
            out = fresh_net()
            new_insts[name] = (fast(args.inverter), {"A": tapped(reusable[netsig.complement(signature)]), "Y": out})
            origin[name] = ("complement of", synth_net, reusable[netsig.complement(signature)])
            memo[synth_net] = out
            return out
        driver = sim_synth.driver.get(synth_net)
        if driver is None:
            raise SystemExit(f"eco: no driver for {synth_net} in the synthesized netlist")
        inst, out_pin = driver
        master, pins = synth.insts[inst]
        cell = cells.get(master)
        if cell is None or cell["seq"]:
            raise SystemExit(f"eco: {synth_net} comes from {inst} ({master}), which has no routed twin")
        name = next_name()
        out = fresh_net()
        memo[synth_net] = out
        connections = {out_pin: out}
        for pin in cell["inputs"]:
            if pin in pins:
                connections[pin] = copy(pins[pin])
        new_insts[name] = (fast(master), connections)
        # Known once its inputs are, so that no input is built as its inverse
        if signature is not None:
            reusable.setdefault(signature, out)
        return out


    register_insts = {}
    for key in registers_new:
        inst = sim_synth.state[key]
        master, pins = synth.insts[inst]
        if not master.startswith(("DFFHQN", "SDFH")):
            raise SystemExit(f"eco: new register {inst} is a {master}")
        clock = synth.net(pins.get("CLK", ""))
        gate = sim_synth.driver.get(clock)
        if gate is not None and synth.insts[gate[0]][0].startswith("ICG"):
            raise SystemExit(f"eco: new register {inst} sits behind a clock gate; not supported")
        connections = {"QN": register_output(key, "QN"), "D": copy(pins["D"]),
                       "SE": "SCAN_ENABLE", "SI": "SCAN_IN", "CLK": "CLOCK"}
        new_insts[inst] = (args.scan_flop, connections)
        register_insts[inst] = key
    for (key, pin), q_net in list(register_nets.items()):
        if pin == "Q":
            name = next_name()
            new_insts[name] = (args.inverter, {"A": register_output(key, "QN"), "Y": q_net})

    # ------------------------------------------------------------------------
    # Dead logic, and clones whose original died take its place
    # ------------------------------------------------------------------------

    removed = set()
    while True:
        dead = dead_cells(assemble(removed), cells)
        if not dead:
            break
        for inst in dead:
            if inst in new_insts:
                del new_insts[inst]
            else:
                removed.add(inst)

    # An original gate that died, with a clone of the same master, is
    # rewired in place: the clone's output net is renamed to the original's
    rename = {}
    in_place = []
    for original, clone in clones.items():
        if original not in removed or clone not in new_insts:
            continue
        master, pins = routed.insts[original]
        clone_master, clone_pins = new_insts[clone]
        cell = cells[master]
        for pin in cell["outputs"]:
            if pin in pins and pin in clone_pins:
                rename[clone_pins[pin]] = net(pins[pin])
        in_place.append((original, clone))

    def renamed(pin_net):
        return rename.get(pin_net, pin_net)

    load_moves = []
    for original, clone in in_place:
        removed.discard(original)
        master, pins = routed.insts[original]
        clone_master, clone_pins = new_insts.pop(clone)
        for pin in cells[master]["inputs"]:
            if pin in pins and renamed(clone_pins[pin]) != net(pins[pin]):
                load_moves.append((original, pin, net(pins[pin]), renamed(clone_pins[pin])))
    for name, (master, pins) in new_insts.items():
        new_insts[name] = (master, {pin: renamed(pin_net) for pin, pin_net in pins.items()})
    for inst, pin, old, new in moves:
        if renamed(new) != old:
            load_moves.append((inst, pin, old, renamed(new)))
    new_nets = [n for n in new_nets if n not in rename]
    kept_moves = {(inst, pin): new for inst, pin, _, new in load_moves}

    patched = netsig.Netlist()
    patched.inputs = list(routed.inputs) + ["SCAN_ENABLE", "SCAN_IN", "CLOCK"]
    patched.outputs = list(routed.outputs)
    patched.alias = dict(routed.alias)
    for inst, (master, pins) in routed.insts.items():
        if inst in removed:
            continue
        new_pins = dict(pins)
        for pin in pins:
            if (inst, pin) in kept_moves:
                new_pins[pin] = kept_moves[(inst, pin)]
        patched.insts[inst] = (master, new_pins)
    for name, (master, pins) in new_insts.items():
        patched.insts[name] = (master, dict(pins))

    sim_patched = netsig.Simulation(patched, cells)
    checked, mismatches = compare(sim_patched, patched, sim_synth, synth, cells)
    masks_made = sum(1 for name in new_insts if name.startswith("ring_age_eco_mask_"))
    say(f"new cells {len(new_insts)} (registers {len(register_insts)}, mask gates {masks_made}, "
        f"clones {len(clones) - len(in_place)}), rewired in place {len(in_place)}, removed {len(removed)}, "
        f"pins moved {len(load_moves)}")
    say(f"unevaluated cells after the patch {len(sim_patched.unevaluated)}")
    drivers = {}
    for inst, (master, pins) in patched.insts.items():
        cell = cells.get(master)
        for pin in (cell["outputs"] if cell else []):
            if pin in pins:
                drivers[patched.net(pins[pin])] = inst
    for inst in sim_patched.unevaluated[:6]:
        master, pins = patched.insts[inst]
        missing = [(p, patched.net(n), drivers.get(patched.net(n))) for p, n in pins.items()
                   if p in cells[master]["inputs"] and patched.net(n) not in sim_patched.value]
        say(f"  {inst} {master} waits for {missing} origin {origin.get(inst)}")
    say(f"checked sinks {checked}, differing {len(mismatches)}")
    for item in mismatches[:200]:
        say(f"  differs {item}")
    if mismatches and args.explain:
        # Named signals of the region whose new net reads wrong
        names = {}
        for name, signature in old_value.items():
            if name.startswith(args.explain):
                names.setdefault(signature, []).append(name)
        for region_net in sorted(region):
            signature = sim_routed.sig(region_net)
            for polarity, wanted in ((0, signature), (1, netsig.complement(signature))):
                for name in names.get(wanted, []):
                    if name not in new_value:
                        continue
                    target = renamed(primed.get(region_net, region_net))
                    value = sim_patched.value.get(patched.net(target))
                    want = new_value[name] if polarity == 0 else netsig.complement(new_value[name])
                    if value is not None and value.tobytes() != want:
                        say(f"  wrong {'~' if polarity else ''}{name} on {region_net} -> {target}")
    for original, clone in sorted(in_place):
        say(f"  in place {original} {routed.insts[original][0]}")
    for name, (master, pins) in sorted(new_insts.items()):
        say(f"  new {name} {master}")
    if args.dump:
        import pickle
        sim_patched.compiled = {}
        with open(args.dump, "wb") as handle:
            pickle.dump(dict(patched=patched, value=sim_patched.value, primed=primed, rename=rename,
                             region=region, masks=masks, clones=clones, in_place=in_place), handle)
    write_tcl(args.tcl, new_insts, new_nets, load_moves, sorted(removed), routed, cells)
    log.close()
    if mismatches or sim_patched.unevaluated:
        sys.exit(1)


if __name__ == "__main__":
    main()
