#!/usr/bin/env python3
# ============================================================================
# repair_buffers.py
# Top repair buffers by net class and cause
# ============================================================================
"""Usage: repair_buffers.py BUILD --work DIR [--paths FILE] [--threads N] [--detail FILE]

BUILD is a build folder holding llc_slice and llc_bank. The top's sign-off
layout is read from its ECO variant, eco/6_final.def.
"""

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
KIT_LEFS = [f"asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in ("L", "R", "SL")]
TOP_SRAMS = ["fakeram7_128x64", "fakeregfile_64x64"]

# Cause by the instance name that the repair gives, first match counting
CAUSES = [
    ("setup", re.compile(r"^(rebuffer|split)")),
    ("slew", re.compile(r"^load_slew")),
    ("capacitance", re.compile(r"^max_cap")),
    ("wire length", re.compile(r"^(max_length|wire)")),
    ("fanout", re.compile(r"^fanout")),
]

CLASSES = [
    "ring",
    "express",
    "bank read data",
    "bank command and write data",
    "high-fanout control",
    "SRAM",
    "scan",
    "spine internal",
    "ring stop internal",
    "tag pipeline internal",
    "AXI4-Lite registers internal",
    "between units",
    "other",
]

# Paths between registers of one unit
UNIT_CLASSES = {
    "u_spine": "spine internal",
    "u_ring_stop": "ring stop internal",
    "u_tag_pipe": "tag pipeline internal",
    "u_regs": "AXI4-Lite registers internal",
}

# Loads that a net may reach through its buffer tree before it counts as
# high-fanout control
FANOUT_LIMIT = 32

BUFFER_MASTER = re.compile(r"^(BUF|HB|INV|CKINV)[^_]*_ASAP7_75t_(L|R|SL)$")
BANK_PIN = re.compile(r"^u_bank[0-3]/")
SRAM_PIN = re.compile(r"^u_tag_pipe\..*u_macro/")


def fail(text):
    print(f"repair_buffers: {text}: FAIL")
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# LEF: cell area and pin directions
# ----------------------------------------------------------------------------

def read_lef(path, sizes, directions):
    if not os.path.exists(path):
        fail(f"LEF {path} is missing")
    macro = None
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            directions.setdefault(macro, {})
        elif macro is None:
            continue
        elif words[0] == "SIZE" and pin is None:
            sizes[macro] = float(words[1]) * float(words[3])
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "DIRECTION" and pin is not None:
            directions[macro][pin] = words[1].rstrip(";").lower()
        elif words[0] == "END" and len(words) > 1:
            if words[1] == pin:
                pin = None
            elif words[1] == macro:
                macro = None


# ----------------------------------------------------------------------------
# DEF: components and net connections
# ----------------------------------------------------------------------------

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    if not os.path.exists(path):
        fail(f"DEF {path} is missing")
    masters = {}
    nets = {}
    listed = {}
    section = None
    statement = None
    with open(path) as channel:
        for line in channel:
            stripped = line.strip()
            if section is None:
                match = re.match(r"^(COMPONENTS|NETS)\s+(\d+)\s*;", stripped)
                if match:
                    section = match.group(1)
                    listed[section] = int(match.group(2))
                continue
            if stripped.startswith("END " + section):
                section = None
                statement = None
                continue
            if section == "COMPONENTS":
                if stripped.startswith("- "):
                    words = stripped.split()
                    masters[unescape(words[1])] = words[2]
                continue

            # A net's connections come before its first option, and its
            # wiring after it
            if stripped.startswith("- "):
                name, _, rest = stripped[2:].partition(" ")
                statement = unescape(name)
                nets[statement] = []
                text = rest
            elif statement is None:
                continue
            else:
                text = stripped
            cut = min([at for at in (text.find("+"), text.find(";")) if at >= 0], default=-1)
            if cut >= 0:
                text = text[:cut]
            for owner, pin in CONNECTION.findall(text):
                nets[statement].append((unescape(owner), unescape(pin)))
            if cut >= 0:
                statement = None
    for section, count in (("COMPONENTS", len(masters)), ("NETS", len(nets))):
        if section not in listed:
            fail(f"{os.path.basename(path)} has no {section} section")
        if listed[section] != count:
            fail(f"{os.path.basename(path)}: {count} {section.lower()} read of {listed[section]}")
    return masters, nets


# ----------------------------------------------------------------------------
# Netlist graph
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, masters, nets, directions, ports):
        self.masters = masters
        self.directions = directions
        self.driver = {}
        self.loads = defaultdict(list)
        self.input_net = {}
        self.output_net = {}
        for net, connections in nets.items():
            for owner, pin in connections:
                # An input port drives its net, an output port loads it
                if owner == "PIN":
                    if pin not in ports:
                        fail(f"port {pin} of net {net} has no direction")
                    end = ("port", pin)
                    drives = ports[pin] == "input"
                else:
                    end = (owner, pin)
                    drives = self.is_output(owner, pin)
                if drives:
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = end
                    if owner != "PIN":
                        self.output_net[owner] = net
                else:
                    self.loads[net].append(end)
                    if owner != "PIN" and self.is_buffer(owner):
                        self.input_net[owner] = net

    def is_output(self, owner, pin):
        master = self.masters.get(owner)
        if master is None:
            fail(f"instance {owner} is in no component")
        if pin not in self.directions.get(master, {}):
            fail(f"{master} of {owner} has no pin {pin} in the LEFs read")
        return self.directions[master][pin] == "output"

    def is_buffer(self, owner):
        return owner != "port" and bool(BUFFER_MASTER.match(self.masters.get(owner, "")))

    def root(self, instance):
        """First driver that is no buffer or inverter, back from one"""
        seen = set()
        while True:
            net = self.input_net.get(instance)
            if net is None or net not in self.driver:
                return None, net
            driver = self.driver[net]
            if driver[0] == "port" or not self.is_buffer(driver[0]) or driver[0] in seen:
                return driver, net
            seen.add(instance)
            instance = driver[0]

    def ends(self, net):
        """Loads that are no buffer or inverter, forward from a net"""
        found = []
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load in self.loads.get(net, []):
                if load[0] != "port" and self.is_buffer(load[0]) and load[0] in self.output_net:
                    stack.append(self.output_net[load[0]])
                else:
                    found.append(load)
        return found


# ----------------------------------------------------------------------------
# Timed paths
# ----------------------------------------------------------------------------

def timed_paths(arguments, def_file, spef_file, lefs):
    """Worst setup path through each repair buffer, from a timer session"""
    paths_file = arguments.paths or f"{arguments.work}/repair_paths.txt"
    if not arguments.paths:
        os.makedirs(arguments.work, exist_ok=True)
        log = f"{arguments.work}/repair_paths.log"
        environment = dict(os.environ, FLOW_HOME=FLOW_HOME, LEVEL="llc_slice", DEF_FILE=def_file,
                           SPEF_FILE=spef_file, LEF_FILES=" ".join(lefs), REPORT_WORK=arguments.work,
                           BANK_VIEWS=f"{arguments.build}/llc_bank/views", PATHS_FILE=paths_file)
        command = [os.environ.get("TIMER", "openroad"), "-no_init", "-no_splash", "-threads",
                   str(arguments.threads), "-exit", "scripts/reports/repair_paths.tcl"]
        with open(log, "w") as channel:
            status = subprocess.call(command, cwd=REPOSITORY, env=environment, stdout=channel,
                                     stderr=subprocess.STDOUT)
        if status != 0 or not os.path.exists(paths_file):
            for line in open(log):
                if line.startswith(("repair_buffers:", "Error", "[ERROR")):
                    print(line.rstrip())
            fail(f"the timer session failed with status {status}, see {log}")
    if not os.path.exists(paths_file):
        fail(f"{paths_file} is missing")
    paths = {}
    for line in open(paths_file):
        instance, slack, start, end, timed = line.split()
        paths[instance] = (slack, start, end, timed == "timed")
    return paths


# ----------------------------------------------------------------------------
# Net class of one buffer
# ----------------------------------------------------------------------------

def unit(point):
    """Unit of a register pin by its instance name, top for the top's own"""
    instance = point.rpartition("/")[0]
    return instance.split(".")[0] if "." in instance else "top"


def net_class(start, end, driver, ends, tree_loads):
    points = [point for point in [start, end, driver] + ends if point and point != "-"]
    ports = [point for point in points if "/" not in point]
    pins = [point for point in points if "/" in point]

    if any(port.startswith("ring_") for port in ports):
        return "ring"
    if any(port.startswith("exp_") for port in ports) or \
       any(BANK_PIN.match(pin) and pin.partition("/")[2].startswith("exp_") for pin in pins):
        return "express"
    if any(point and BANK_PIN.match(point) and point.partition("/")[2].startswith("rdata")
           for point in (start, driver)):
        return "bank read data"
    if any(BANK_PIN.match(point) and re.match(r"^(cmd_|wdata|rst_n$)", point.partition("/")[2])
           for point in [end] + ends if point and "/" in point):
        return "bank command and write data"
    if tree_loads > FANOUT_LIMIT:
        return "high-fanout control"
    if any(SRAM_PIN.match(pin) for pin in pins):
        return "SRAM"
    if end.endswith("/SI") or any(point.endswith("/SI") for point in ends) or \
       any(port.startswith("scan_") for port in ports):
        return "scan"
    if ports or "/" not in start or "/" not in end:
        return "other"
    if unit(start) == unit(end):
        return UNIT_CLASSES.get(unit(start), "other")
    return "between units"


def point_name(end):
    owner, pin = end
    return pin if owner == "port" else f"{owner}/{pin}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build")
    parser.add_argument("--work", required=True, help="folder for the timer session")
    parser.add_argument("--paths", help="paths of an earlier session, in place of a new one")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--detail", help="file for one line per repair buffer")
    arguments = parser.parse_args()

    build = arguments.build
    layout = f"{build}/llc_slice/results/asap7/llc_slice/eco"
    def_file = f"{layout}/6_final.def"
    spef_file = f"{layout}/6_final_rc.spef"

    sizes = {}
    directions = {}
    lef_dir = f"{FLOW_HOME}/platforms/asap7/lef"
    lefs = [f"{lef_dir}/asap7_tech_1x_201209.lef"]
    for lef in KIT_LEFS:
        read_lef(f"{lef_dir}/{lef}", sizes, directions)
        lefs.append(f"{lef_dir}/{lef}")
    kit_sizes = dict(sizes)
    for sram in TOP_SRAMS:
        read_lef(f"{lef_dir}/{sram}.lef", sizes, directions)
        lefs.append(f"{lef_dir}/{sram}.lef")
    read_lef(f"{build}/llc_bank/views/llc_bank.lef", sizes, directions)
    lefs.append(f"{build}/llc_bank/views/llc_bank.lef")

    masters, nets = read_def(def_file)

    # Port directions from the DEF's PINS section
    ports = {}
    with open(def_file) as channel:
        inside = False
        name = None
        for line in channel:
            if line.startswith("PINS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END PINS"):
                break
            match = re.match(r"^\s*-\s+(\S+)", line)
            if match:
                name = unescape(match.group(1))
            match = re.search(r"\+\s+DIRECTION\s+(\w+)", line)
            if match and name:
                ports[name] = match.group(1).lower()
    if not ports:
        fail(f"{os.path.basename(def_file)} has no port with a direction")

    netlist = Netlist(masters, nets, directions, ports)
    paths = timed_paths(arguments, def_file, spef_file, lefs)

    # Buffer trees by their root net, counted once
    tree_size = {}

    def tree_loads(net):
        if net not in tree_size:
            tree_size[net] = len(netlist.ends(net)) if net else 0
        return tree_size[net]

    count = defaultdict(int)
    area = defaultdict(float)
    detail = []
    untimed = 0
    for instance, master in sorted(masters.items()):
        cause = next((name for name, pattern in CAUSES if pattern.match(instance)), None)
        if cause is None:
            continue
        if master not in kit_sizes:
            fail(f"{master} of {instance} is in no cell LEF of the kit")
        if instance not in netlist.output_net or instance not in netlist.input_net:
            fail(f"repair buffer {instance} ({master}) is not a connected buffer or inverter")
        if instance not in paths:
            fail(f"repair buffer {instance} was not timed")
        slack, start, end, timed = paths[instance]
        untimed += not timed
        driver, root_net = netlist.root(instance)
        driver = point_name(driver) if driver else None
        ends = [point_name(end) for end in netlist.ends(netlist.output_net[instance])]
        loads = tree_loads(root_net)
        found = net_class(start, end, driver, ends, loads)
        count[found, cause] += 1
        area[found, cause] += kit_sizes[master]
        detail.append((instance, master, cause, found, slack, start, end, loads, driver or "-", len(ends)))

    if not detail:
        fail(f"no repair buffer in {def_file}")
    if len(detail) != len(paths):
        fail(f"{len(paths)} buffers timed, {len(detail)} in the DEF")

    if arguments.detail:
        with open(arguments.detail, "w") as channel:
            for row in detail:
                channel.write("\t".join(str(value) for value in row) + "\n")

    # Table by class and cause
    causes = [name for name, pattern in CAUSES if any(count[found, name] for found in CLASSES)]
    print(f"repair_buffers: {def_file}")
    print(f"repair_buffers: {len(detail)} repair buffers, worst setup path at SS on {os.path.basename(spef_file)}, "
          f"{untimed} on no timed path, fanout limit {FANOUT_LIMIT} loads")
    print(f"{'Class':<28}" + "".join(f"{name:>13}{'um2':>9}" for name in causes) + f"{'total':>9}{'um2':>9}")
    for found in CLASSES + ["total"]:
        members = CLASSES if found == "total" else [found]
        cells = sum(count[member, name] for member in members for name in causes)
        line = f"{found:<28}"
        for name in causes:
            line += f"{sum(count[member, name] for member in members):>13d}"
            line += f"{sum(area[member, name] for member in members):>9.1f}"
        line += f"{cells:>9d}{sum(area[member, name] for member in members for name in causes):>9.1f}"
        print(line)


if __name__ == "__main__":
    main()
