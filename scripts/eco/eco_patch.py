#!/usr/bin/env python3
# ============================================================================
# eco_patch.py
# Functional patch of a routed netlist from resynthesized RTL
# ============================================================================

"""Derives a functional ECO for a routed flat netlist.

The routed netlist (old function) and the synthesized netlist of the changed
RTL (new function) are simulated under one random state, with the RTL of
both revisions as gate-level Yosys netlists to name internal signals. A
routed net that carries the old function of a changed RTL signal is a cut
point: its loads move to a copy of the new netlist's logic for that signal.
New registers and their clock gates are copied with their input logic. A
copied gate reuses a routed net of equal function wherever that net does not
depend on a cut point. Logic left without loads is removed. The patched
netlist is simulated again and every register's next state, clock gate
enable, output port and macro input must equal the new netlist's, or the
script fails. The result is an OpenDB Tcl script and a list of changes.
"""

import argparse
import glob
import sys

import numpy as np

import netsig

BUFFERS = ("BUF", "HB", "CKBUF")
INVERTERS = ("INV", "CKINV")


def kind(master):
    base = master.split("_ASAP7")[0]
    if base.startswith(INVERTERS):
        return "inv"
    if base.startswith(BUFFERS):
        return "buf"
    return "gate"


def popcount(signature):
    return int(np.unpackbits(np.frombuffer(signature, dtype=np.uint8)).sum())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--source", default="")
    parser.add_argument("--rtl-old", required=True)
    parser.add_argument("--rtl-new", required=True)
    parser.add_argument("--scope", default="u_ring_stop.")
    parser.add_argument("--scan-flop", default="SDFHx1_ASAP7_75t_R")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--select", default="")
    parser.add_argument("--select-cell", default="AO22x2_ASAP7_75t_SL")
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
    new_rtl = netsig.read_yosys_json(args.rtl_new, "llc_slice")

    sim_routed = netsig.Simulation(routed, cells)
    sim_synth = netsig.Simulation(synth, cells)
    keys = set(sim_routed.state) | set(sim_synth.state)
    sim_old = netsig.Simulation(old_rtl, yosys=True, registers=keys)
    sim_new = netsig.Simulation(new_rtl, yosys=True, registers=keys)

    # The new logic is copied from a delay-mapped netlist of the new RTL when
    # one is given, else from the reference netlist
    if args.source:
        donor = netsig.read_yosys_json(args.source, "llc_slice")
        sim_donor = netsig.Simulation(donor, cells, yosys=True, registers=keys)
    else:
        donor, sim_donor = synth, sim_synth
    log = open(args.report, "w")

    def say(text):
        print(text)
        log.write(text + "\n")

    # ------------------------------------------------------------------------
    # Changed signals of the RTL
    # ------------------------------------------------------------------------

    def named(rtl, sim):
        table = {}
        for net, labels in rtl.synonyms.items():
            value = sim.value.get(net)
            if value is None:
                continue
            for label in labels:
                if label.startswith(args.scope):
                    table[label] = value.tobytes()
        return table

    old_named = named(old_rtl, sim_old)
    new_named = named(new_rtl, sim_new)
    changed = {name: (old_named[name], new_named[name]) for name in old_named
               if name in new_named and old_named[name] != new_named[name]}
    unchanged_signatures = {sig for name, sig in new_named.items()
                            if name in old_named and old_named[name] == sig}
    say(f"rtl signals in scope {len(old_named)}, changed {len(changed)}")

    # ------------------------------------------------------------------------
    # Cut points in the routed netlist
    # ------------------------------------------------------------------------

    routed_table = sim_routed.table()
    donor_table = sim_donor.table()
    cuts = {}
    for name, (old_sig, new_sig) in sorted(changed.items()):
        for polarity, signature in ((0, old_sig), (1, netsig.complement(old_sig))):
            if signature in unchanged_signatures or netsig.complement(signature) in unchanged_signatures:
                continue
            for net in routed_table.get(signature, []):
                cuts.setdefault(net, (name, polarity, new_sig))

    def driver_master(sim, netlist, net):
        driver = sim.driver.get(net)
        return None if driver is None else netlist.insts[driver[0]][0]

    # Loads of every routed net
    loads = {}
    for inst, (master, pins) in routed.insts.items():
        cell = cells.get(master)
        for pin, net in pins.items():
            if cell and pin in cell["inputs"]:
                loads.setdefault(routed.net(net), []).append((inst, pin))

    def fanout(start, into):
        stack = list(start)
        while stack:
            net = stack.pop()
            if net in into:
                continue
            into.add(net)
            for inst, _ in loads.get(net, []):
                master, pins = routed.insts[inst]
                cell = cells.get(master)
                if cell is None or cell["seq"]:
                    continue
                for pin in cell["outputs"]:
                    if pin in pins:
                        stack.append(routed.net(pins[pin]))

    # Levels from the sources, so that cut points are taken nearest to them:
    # a cut net behind another follows it and is not driven anew
    level = {}

    def depth(net):
        order = [net]
        while order:
            current = order[-1]
            if current in level:
                order.pop()
                continue
            driver = sim_routed.driver.get(current)
            if driver is None:
                level[current] = 0
                order.pop()
                continue
            master, pins = routed.insts[driver[0]]
            cell = cells.get(master)
            if cell is None or cell["seq"]:
                level[current] = 0
                order.pop()
                continue
            inputs = [routed.net(pins[p]) for p in cell["inputs"] if p in pins]
            waiting = [n for n in inputs if n not in level]
            if waiting:
                order.extend(waiting)
                continue
            level[current] = 1 + max([level[n] for n in inputs] or [0])
            order.pop()
        return level[net]

    def attempt(roots):
        tainted = set()
        fanout(list(roots), tainted)
        # ------------------------------------------------------------------------
        # Copies of the new logic
        # ------------------------------------------------------------------------

        vectors = netsig.WORDS * 64
        reusable = {}
        for signature, nets in routed_table.items():
            count = popcount(signature)
            if count < 16 or count > vectors - 16:
                continue
            for net in nets:
                if net not in tainted and not net.startswith("1'b"):
                    reusable.setdefault(signature, net)
                    break

        new_insts = {}       # name -> (master, {pin: net})
        new_nets = []
        copied = {}
        registers_new = [key for key in sim_synth.state if key not in sim_routed.state]
        missing = [key for key in registers_new if key not in sim_donor.state]
        if missing:
            raise SystemExit(f"eco: the source netlist lacks registers {missing[:5]}")
        donor_register_out = {}
        for key in registers_new:
            inst = sim_donor.state[key]
            for pin, net in donor.insts[inst][1].items():
                if pin in ("Q", "QN"):
                    donor_register_out[donor.net(net)] = (key, pin)

        counter = [0]

        def next_name():
            counter[0] += 1
            return f"ring_age_eco_{counter[0]}"

        def fresh_net(base):
            name = f"ring_age_eco_net_{len(new_nets)}"
            new_nets.append(name)
            return name

        built = {}           # signature -> new net, shared by both copiers

        def copier(netlist, sim, register_out):
            memo = {}

            def copy(net):
                net = netlist.net(net)
                if net in memo:
                    return memo[net]
                if net.startswith("1'b"):
                    memo[net] = net
                    return net
                signature = sim.sig(net)
                if signature is not None and signature in reusable:
                    memo[net] = reusable[signature]
                    return memo[net]
                if signature is not None and signature in built:
                    memo[net] = built[signature]
                    return memo[net]
                if net in register_out:
                    key, pin = register_out[net]
                    memo[net] = register_output(key, pin)
                    return memo[net]
                if signature is not None and netsig.complement(signature) in reusable:
                    name = next_name()
                    out = fresh_net(name)
                    memo[net] = out
                    new_insts[name] = (args.inverter, {"A": reusable[netsig.complement(signature)], "Y": out})
                    return out
                driver = sim.driver.get(net)
                if driver is None:
                    if net in netlist.inputs:
                        memo[net] = net
                        return net
                    raise SystemExit(f"eco: no driver for {net} in the new netlist")
                inst, out_pin = driver
                master, pins = netlist.insts[inst]
                cell = cells.get(master)
                if cell is None or cell["seq"]:
                    raise SystemExit(f"eco: {net} comes from {inst} ({master}), which has no routed twin")
                name = next_name()
                out = fresh_net(name)
                memo[net] = out
                if signature is not None:
                    built[signature] = out
                connections = {out_pin: out}
                for pin in cell["inputs"]:
                    if pin in pins:
                        connections[pin] = copy(pins[pin])
                new_insts[name] = (master, connections)
                return out
            return copy

        copy_net = copier(donor, sim_donor, donor_register_out)
        synth_register_out = {}
        for key in registers_new:
            for pin, net in synth.insts[sim_synth.state[key]][1].items():
                if pin in ("Q", "QN"):
                    synth_register_out[synth.net(net)] = (key, pin)
        copy_synth = copier(synth, sim_synth, synth_register_out)
        synth_table = sim_synth.table()

        register_nets = {}

        def register_output(key, pin):
            if (key, pin) not in register_nets:
                register_nets[(key, pin)] = fresh_net(key)
            return register_nets[(key, pin)]

        # New registers, scan flops with QN only
        register_insts = {}
        clock_gates = {}
        for key in sorted(registers_new):
            inst = sim_donor.state[key]
            master, pins = donor.insts[inst]
            if not master.startswith(("DFFHQN", "SDFH", "$_DFF_P_")):
                raise SystemExit(f"eco: new register {inst} is a {master}")
            register_insts[inst] = key
        inverted_outputs = {}
        for inst, key in register_insts.items():
            master, pins = donor.insts[inst]
            qn = register_output(key, "QN")
            connections = {"QN": qn, "D": copy_net(pins["D"]), "SE": "SCAN_ENABLE", "SI": "SCAN_IN"}
            clock = donor.net(pins.get("CLK", pins.get("C", "")))
            gate = sim_donor.driver.get(clock)
            if gate is not None and donor.insts[gate[0]][0].startswith("ICG"):
                if gate[0] not in clock_gates:
                    gate_master, gate_pins = donor.insts[gate[0]]
                    gate_name = f"ring_age_eco_gate_{len(clock_gates)}"
                    gate_out = fresh_net(gate_name)
                    clock_gates[gate[0]] = (gate_name, gate_out)
                    new_insts[gate_name] = (gate_master, {"ENA": copy_net(gate_pins["ENA"]), "SE": "SCAN_ENABLE",
                                                          "CLK": "CLOCK", "GCLK": gate_out})
                connections["CLK"] = clock_gates[gate[0]][1]
            else:
                connections["CLK"] = "CLOCK"
            new_insts[inst] = (args.scan_flop, connections)

        # With a select register set, a cut net keeps its old logic and a
        # multiplexer takes the copy only while some select bit is clear:
        # the old function is the new one whenever every bit is set.
        select_nets = {}

        def select_signals():
            if not select_nets:
                bits = sorted(key for key in registers_new if key.startswith(args.select + "["))
                if not bits:
                    raise SystemExit(f"eco: no register {args.select}")
                inverted = [register_output(key, "QN") for key in bits]
                groups = [inverted[i:i + 3] for i in range(0, len(inverted), 3)]
                partial = []
                for group in groups:
                    name = next_name()
                    out = fresh_net(name)
                    master = {1: "BUFx2_ASAP7_75t_SL", 2: "OR2x2_ASAP7_75t_SL", 3: "OR3x1_ASAP7_75t_SL"}[len(group)]
                    pins = {"Y": out}
                    pins.update(dict(zip(["A"] if len(group) == 1 else ["A", "B", "C"], group)))
                    new_insts[name] = (master, pins)
                    partial.append(out)
                name = next_name()
                none_set = fresh_net(name)
                new_insts[name] = ("OR2x2_ASAP7_75t_SL", {"A": partial[0], "B": partial[1], "Y": none_set})
                name = next_name()
                all_set = fresh_net(name)
                new_insts[name] = ("NOR2x1_ASAP7_75t_SL", {"A": partial[0], "B": partial[1], "Y": all_set})
                select_nets["all"] = all_set
                select_nets["none"] = none_set
            return select_nets["all"], select_nets["none"]

        def select(old_net, new_net):
            all_set, not_all = select_signals()
            name = next_name()
            out = fresh_net(name)
            new_insts[name] = (args.select_cell, {"A1": old_net, "A2": all_set, "B1": new_net, "B2": not_all, "Y": out})
            return out

        # Cut points take the new function
        moves = []
        for net, (name, polarity, new_sig) in sorted(roots.items()):
            wanted = new_sig if polarity == 0 else netsig.complement(new_sig)
            source = None
            for candidate in donor_table.get(wanted, []):
                source = copy_net(candidate)
                break
            if source is None:
                for candidate in donor_table.get(netsig.complement(wanted), []):
                    inverse = copy_net(candidate)
                    inv_name = next_name()
                    source = fresh_net(inv_name)
                    new_insts[inv_name] = (args.inverter, {"A": inverse, "Y": source})
                    break
            # Signals that the delay mapping merged away come from the
            # reference netlist
            for table, copy in ((synth_table, copy_synth),):
                if source is not None:
                    break
                for candidate in table.get(wanted, []):
                    source = copy(candidate)
                    break
                if source is None:
                    for candidate in table.get(netsig.complement(wanted), []):
                        inverse = copy(candidate)
                        inv_name = next_name()
                        source = fresh_net(inv_name)
                        new_insts[inv_name] = (args.inverter, {"A": inverse, "Y": source})
                        break
            if source is None:
                raise SystemExit(f"eco: the new netlist has no net for {name}")
            if args.select:
                source = select(net, source)
            moves.append((net, source))
            say(f"  move {net} -> {source} ({'tainted' if source in tainted else 'clean'})")

        # A Q output of the new netlist is the inverse of the copy's QN
        for (key, pin), q_net in list(register_nets.items()):
            if pin == "Q":
                name = next_name()
                new_insts[name] = (args.inverter, {"A": register_output(key, "QN"), "Y": q_net})

        # ------------------------------------------------------------------------
        # Patched netlist, swept and checked
        # ------------------------------------------------------------------------

        patched = netsig.Netlist()
        patched.inputs = list(routed.inputs)
        patched.outputs = list(routed.outputs)
        patched.alias = dict(routed.alias)
        moved = {net: source for net, source in moves}
        load_moves = []
        for inst, (master, pins) in routed.insts.items():
            new_pins = dict(pins)
            cell = cells.get(master)
            for pin, net in pins.items():
                if cell is not None and pin not in cell["inputs"]:
                    continue
                if cell is None and pin.split("[")[0] in netsig.MACRO_OUTPUTS:
                    continue
                target = routed.net(net)
                if target in moved:
                    new_pins[pin] = moved[target]
                    load_moves.append((inst, pin, target, moved[target]))
            patched.insts[inst] = (master, new_pins)
        # Output ports on a cut net
        for port in routed.outputs:
            if routed.net(port) in moved:
                raise SystemExit(f"eco: output port {port} sits on a cut net")
        for name, (master, pins) in new_insts.items():
            patched.insts[name] = (master, dict(pins))

        # Dead logic
        removed = []
        while True:
            dead = dead_cells(patched, cells)
            if not dead:
                break
            for inst in dead:
                del patched.insts[inst]
                if inst in new_insts:
                    del new_insts[inst]
                else:
                    removed.append(inst)

        # Scan and clock pins of the new cells are simulated as free inputs
        for placeholder in ("SCAN_ENABLE", "SCAN_IN", "CLOCK"):
            patched.inputs.append(placeholder)
        sim_patched = netsig.Simulation(patched, cells)
        mismatches = compare(sim_patched, patched, sim_synth, synth, cells)
        say(f"new cells {len(new_insts)} (registers {len(register_insts)}, clock gates {len(clock_gates)}), "
            f"removed {len(removed)}, loads moved {len(load_moves)}")
        say(f"unevaluated cells after the patch {len(sim_patched.unevaluated)}: {sim_patched.unevaluated[:5]}")
        if sim_patched.unevaluated:
            drivers = {}
            for inst in sim_patched.unevaluated:
                master, pins = patched.insts[inst]
                for p in cells[master]["outputs"]:
                    if p in pins:
                        drivers[patched.net(pins[p])] = inst
            seen = []
            inst = sim_patched.unevaluated[0]
            while inst not in seen and len(seen) < 200:
                seen.append(inst)
                master, pins = patched.insts[inst]
                waiting = [patched.net(n) for p, n in pins.items()
                           if p in cells[master]["inputs"] and patched.net(n) in drivers]
                if not waiting:
                    break
                inst = drivers[waiting[0]]
            say(f"  loop or chain: {' <- '.join(seen[-12:])} <- {inst}")
            for name in seen[-3:]:
                say(f"    {name} {patched.insts[name]}")
                master, pins = patched.insts[name]
                for p, n in pins.items():
                    say(f"      {p} {n} -> {patched.net(n)} driven by {drivers.get(patched.net(n))} value {patched.net(n) in sim_patched.value}")
        for inst in sim_patched.unevaluated[:3]:
            master, pins = patched.insts[inst]
            missing = [(p, patched.net(n)) for p, n in pins.items()
                       if p in cells[master]["inputs"] and patched.net(n) not in sim_patched.value]
            say(f"  {inst} {master} waits for {missing}")
        say(f"checked sinks {mismatches[0]}, differing {len(mismatches[1])}")
        for item in mismatches[1][:4000]:
            say(f"  differs {item}")

        return dict(new_insts=new_insts, new_nets=new_nets, load_moves=load_moves, removed=removed,
                    patched=patched, sim=sim_patched, mismatches=mismatches)

    # Cut points nearest to the sources first; a cut net that still reads
    # wrong after a round, and feeds a differing sink, joins the next round
    roots = {}
    tainted = set()
    for net in sorted(cuts, key=depth):
        if net in tainted:
            continue
        roots[net] = cuts[net]
        fanout([net], tainted)
    for round_index in range(8):
        say(f"round {round_index}: {len(roots)} cut points")
        for net, (name, polarity, _) in sorted(roots.items(), key=lambda item: item[1][0]):
            say(f"  cut {net} = {'~' if polarity else ''}{name}")
        result = attempt(roots)
        if not result["mismatches"][1]:
            break
        patched_sim = result["sim"]
        wrong = {}
        for net, (name, polarity, new_sig) in cuts.items():
            if net in roots:
                continue
            value = patched_sim.value.get(net)
            wanted = new_sig if polarity == 0 else netsig.complement(new_sig)
            if value is not None and value.tobytes() != wanted:
                wrong[net] = cuts[net]
        added = 0
        covered = set()
        for net in sorted(wrong, key=depth):
            if net in covered:
                continue
            roots[net] = wrong[net]
            fanout([net], covered)
            added += 1
        say(f"  {len(wrong)} cut nets read wrong, {added} join the cut")
        if not added:
            break
    new_insts = result["new_insts"]
    new_nets = result["new_nets"]
    load_moves = result["load_moves"]
    removed = result["removed"]
    mismatches = result["mismatches"]
    write_tcl(args.tcl, new_insts, new_nets, load_moves, removed, routed, cells)
    log.close()
    if mismatches[1]:
        sys.exit(1)


def dead_cells(netlist, cells):
    """Combinational cells none of whose outputs has a load or a port."""
    used = set()
    for inst, (master, pins) in netlist.insts.items():
        cell = cells.get(master)
        for pin, net in pins.items():
            if cell is None or pin in cell["inputs"]:
                used.add(netlist.net(net))
    used.update(netlist.net(port) for port in netlist.outputs)
    dead = []
    for inst, (master, pins) in netlist.insts.items():
        cell = cells.get(master)
        if cell is None or cell["seq"] or not cell["outputs"] or not cell["inputs"]:
            continue
        outputs = [netlist.net(pins[p]) for p in cell["outputs"] if p in pins]
        if outputs and not any(n in used for n in outputs):
            dead.append(inst)
    return dead


def effective(sim, netlist, cells):
    """Register key -> next-state signature, with the clock gate's enable."""
    result = {}
    for key, inst in sim.state.items():
        master, pins = netlist.insts[inst]
        if "D" not in pins:
            continue
        data = sim.value.get(netlist.net(pins["D"]))
        if data is None:
            result[key] = None
            continue
        state = netsig.draw("reg:" + key)
        enable = None
        net = netlist.net(pins.get("CLK", ""))
        for _ in range(64):
            driver = sim.driver.get(net)
            if driver is None:
                break
            driver_master, driver_pins = netlist.insts[driver[0]]
            if driver_master.startswith("ICG"):
                enable = sim.value.get(netlist.net(driver_pins["ENA"]))
                break
            if kind(driver_master) == "gate":
                break
            inputs = [p for p in cells[driver_master]["inputs"] if p in driver_pins]
            net = netlist.net(driver_pins[inputs[0]])
        if enable is None:
            result[key] = data.tobytes()
        else:
            result[key] = ((enable & data) | (~enable & state)).tobytes()
    return result


def compare(sim_a, netlist_a, sim_b, netlist_b, cells):
    next_a = effective(sim_a, netlist_a, cells)
    next_b = effective(sim_b, netlist_b, cells)
    differing = []
    checked = 0
    for key, signature in next_b.items():
        if key not in next_a:
            differing.append(f"register {key} missing")
            continue
        checked += 1
        if next_a[key] != signature:
            differing.append(f"register {key}")
    for sink, net in sim_b.sinks.items():
        if sink.startswith("reg:") or sink.startswith("gate:"):
            continue
        # Scan pins are stitched after synthesis
        if sink.endswith(("/SE", "/SI")) or "scan_in" in sink or sink.startswith("port:scan_out"):
            continue
        if sink not in sim_a.sinks:
            continue
        checked += 1
        a = sim_a.value.get(sim_a.sinks[sink])
        b = sim_b.value.get(net)
        if a is None or b is None or a.tobytes() != b.tobytes():
            differing.append(sink)
    return checked, differing


def odb_name(name):
    """The database keeps the escape of a bus bit's brackets in a name."""
    return name.replace("[", "\\[").replace("]", "\\]")


def write_tcl(path, new_insts, new_nets, load_moves, removed, routed, cells):
    with open(path, "w") as out:
        out.write("# Generated by scripts/eco/eco_patch.py; do not edit\n")
        out.write("set block [ord::get_db_block]\nset db [ord::get_db]\n")
        out.write("set eco_nets {}\nset eco_insts {}\nset eco_removed {}\n")
        for net in new_nets:
            out.write(f"lappend eco_nets [odb::dbNet_create $block {{{odb_name(net)}}}]\n")
        for name, (master, pins) in sorted(new_insts.items()):
            out.write(f"set inst [odb::dbInst_create $block [$db findMaster {master}] {{{odb_name(name)}}}]\n")
            out.write("lappend eco_insts $inst\n")
            for pin, net in sorted(pins.items()):
                if net in ("SCAN_ENABLE", "SCAN_IN", "CLOCK"):
                    out.write(f"eco_special $inst {pin} {net}\n")
                elif net.startswith("1'b"):
                    out.write(f"eco_tie $inst {pin} {net[-1]}\n")
                else:
                    out.write(f"[$inst findITerm {pin}] connect [$block findNet {{{odb_name(net)}}}]\n")
        for inst, pin, old, new in load_moves:
            out.write(f"eco_move_load {{{odb_name(inst)}}} {pin} {{{odb_name(old)}}} {{{odb_name(new)}}}\n")
        for inst in removed:
            out.write(f"eco_remove {{{odb_name(inst)}}}\n")


if __name__ == "__main__":
    main()
