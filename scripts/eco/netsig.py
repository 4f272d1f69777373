# ============================================================================
# netsig.py
# Random-simulation signatures of flat netlists
# ============================================================================

"""Signatures of every net of a flat netlist under one random state.

Every register's stored value, every input port and every output pin of a
macro or hardened block gets a random vector drawn from its name, so that two
netlists of one design that keep register and macro names read the same
values. A net's signature is its value over all vectors. Equal signatures in
two netlists mark nets of equal function, complementary ones nets of
opposite function. Clock gates and clock pins are not simulated: a register
is judged by its data pin and, where a clock gate drives it, by the gate's
enable.
"""

import gzip
import hashlib
import json
import re

import numpy as np

WORDS = 32
ONES = np.uint64(0xFFFFFFFFFFFFFFFF)


def draw(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    return np.random.default_rng(seed).integers(0, 2**63, WORDS, dtype=np.uint64) * np.uint64(2) \
        + np.random.default_rng(seed + 1).integers(0, 2, WORDS, dtype=np.uint64)


def register_key(name):
    """Register name without the synthesis suffix, with a bit index."""
    name = name.lstrip("\\").strip()
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------

def _expr(text):
    text = text.replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
    return re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"v['\1']", text)


def read_liberty(paths):
    """Cell name -> {'outputs': {pin: expr or None}, 'inputs': [...], 'seq': bool}."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                char = text[index]
                if char == "{":
                    depth += 1
                elif char == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            sequential = bool(re.search(r"\b(ff|latch|clock_gating_integrated_cell)\s*\(", body))
            outputs, inputs = {}, []
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_start = pin.end()
                depth, k = 1, pin_start
                while depth:
                    if body[k] == "{":
                        depth += 1
                    elif body[k] == "}":
                        depth -= 1
                    k += 1
                pin_body = body[pin_start:k]
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                    outputs[pin.group(1)] = function.group(1) if function else None
                elif direction.group(1) == "input":
                    inputs.append(pin.group(1))
            cells[name] = {"outputs": outputs, "inputs": inputs, "seq": sequential}
    return cells


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

class Netlist:
    """Flat netlist: instances with pin -> net, ports with directions."""

    def __init__(self):
        self.insts = {}      # name -> (master, {pin: net})
        self.inputs = []
        self.outputs = []
        self.alias = {}      # net -> net, from assign statements
        self.directions = {}  # blackbox inst -> {port: direction}
        self.synonyms = {}    # net -> every public name of its bit

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


def _clean(token):
    token = token.strip()
    if token.startswith("\\"):
        token = token[1:].strip()
    return token.replace(" ", "")


def _split_escaped(text):
    """Comma-separated nets, where an escaped name ends at white space."""
    parts, current, escaped = [], "", False
    for char in text:
        if char == "\\" and not current.strip():
            escaped = True
        if escaped and char.isspace() and current.strip():
            escaped = False
        if char == "," and not escaped:
            parts.append(current)
            current = ""
            continue
        current += char
    if current.strip():
        parts.append(current)
    return parts


def read_verilog(path):
    netlist = Netlist()
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("module", "endmodule", "wire"):
            if head == "endmodule" and len(statement.split()) > 1:
                statement = statement.split(None, 1)[1]
                head = statement.split(None, 1)[0]
            else:
                continue
        if head in ("input", "output"):
            body = statement.split(None, 1)[1]
            width = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", body, re.S)
            names = (width.group(3) if width else body).split(",")
            for name in names:
                name = _clean(name)
                if not name:
                    continue
                if width:
                    high, low = int(width.group(1)), int(width.group(2))
                    bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                (netlist.inputs if head == "input" else netlist.outputs).extend(bits)
            continue
        if head == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            netlist.alias[_clean(left)] = _clean(right)
            continue
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        master, name, body = match.group(1), _clean(match.group(2)), match.group(3)
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", body):
            text = pin.group(2).strip()
            if text.startswith("{"):
                parts = [_clean(part) for part in _split_escaped(text[1:-1])]
                for index, part in enumerate(reversed(parts)):
                    pins[f"{pin.group(1)}[{index}]"] = part
            elif text:
                pins[pin.group(1)] = _clean(text)
        netlist.insts[name] = (master, pins)
    return netlist


def read_yosys_json(path, top):
    """Gate-level Yosys JSON ($_AND_ and the like) as a Netlist of bit nets."""
    with open(path) as handle:
        module = json.load(handle)["modules"][top]
    names = {}
    every = {}
    for name, entry in module["netnames"].items():
        bits = entry["bits"]
        public = not name.startswith("$")
        for index, bit in enumerate(bits):
            if isinstance(bit, str):
                continue
            label = name if len(bits) == 1 else f"{name}[{index + entry.get('offset', 0)}]"
            if bit not in names or (public and names[bit].startswith("$")):
                names[bit] = label
            if public:
                every.setdefault(bit, []).append(label)
    netlist = Netlist()
    for bit, labels in every.items():
        netlist.synonyms[names[bit]] = labels

    def bit_net(bit):
        if bit in ("0", "1"):
            return "1'b" + bit
        if isinstance(bit, str):
            return "1'b0"
        return names.get(bit, f"$bit{bit}")

    for name, entry in module["ports"].items():
        for index, bit in enumerate(entry["bits"]):
            label = name if len(entry["bits"]) == 1 else f"{name}[{index}]"
            (netlist.inputs if entry["direction"] == "input" else netlist.outputs).append(label)
            if bit_net(bit) != label:
                netlist.alias[label] = bit_net(bit)
    for name, cell in module["cells"].items():
        pins = {}
        for pin, bits in cell["connections"].items():
            if len(bits) == 1:
                pins[pin] = bit_net(bits[0])
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{index}]"] = bit_net(bit)
        netlist.insts[name] = (cell["type"], pins)
        if "port_directions" in cell and not cell["type"].startswith("$"):
            netlist.directions[name] = cell["port_directions"]
    return netlist


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

YOSYS_GATES = {
    "$_NOT_": ("Y", lambda v: ~v["A"]),
    "$_AND_": ("Y", lambda v: v["A"] & v["B"]),
    "$_OR_": ("Y", lambda v: v["A"] | v["B"]),
    "$_XOR_": ("Y", lambda v: v["A"] ^ v["B"]),
    "$_XNOR_": ("Y", lambda v: ~(v["A"] ^ v["B"])),
    "$_NAND_": ("Y", lambda v: ~(v["A"] & v["B"])),
    "$_NOR_": ("Y", lambda v: ~(v["A"] | v["B"])),
    "$_ANDNOT_": ("Y", lambda v: v["A"] & ~v["B"]),
    "$_ORNOT_": ("Y", lambda v: v["A"] | ~v["B"]),
    "$_MUX_": ("Y", lambda v: (v["A"] & ~v["S"]) | (v["B"] & v["S"])),
    "$_BUF_": ("Y", lambda v: v["A"]),
}


# Output pins of the SRAMs and the bank, which have no Liberty here
MACRO_OUTPUTS = {"rd_out", "rdata_out", "rdata_valid", "rdata", "rdata_corrected",
                 "rdata_uncorrectable", "exp_e_out", "exp_w_out", "scan_out"}


class Simulation:
    """Signatures of one netlist; registers are cut at their state."""

    def __init__(self, netlist, cells=None, yosys=False, registers=()):
        self.netlist = netlist
        self.registers = set(registers)
        self.cells = cells or {}
        self.yosys = yosys
        self.value = {}
        self.driver = {}     # net -> (inst, pin)
        self.state = {}      # register key -> inst
        self.sinks = {}      # sink key -> net (register data, enables, outputs, macro inputs)
        self.compiled = {}
        self._run()

    # A cell is simulated if every output has a function; others are sources
    def _gate(self, master):
        if self.yosys and master in YOSYS_GATES:
            pin, function = YOSYS_GATES[master]
            return {pin: function}
        if self.yosys and master not in self.cells:
            return None
        cell = self.cells.get(master)
        if cell is None or cell["seq"] or not cell["outputs"]:
            return None
        if any(function is None for function in cell["outputs"].values()):
            return None
        if master not in self.compiled:
            self.compiled[master] = {pin: eval("lambda v: " + _expr(function))
                                     for pin, function in cell["outputs"].items()}
        return self.compiled[master]

    def _run(self):
        netlist = self.netlist
        net = netlist.net
        value = self.value
        value["1'b0"] = np.zeros(WORDS, dtype=np.uint64)
        value["1'b1"] = np.full(WORDS, ONES, dtype=np.uint64)
        for name in netlist.inputs:
            value[net(name)] = draw("port:" + name)
        pending = []
        for name, (master, pins) in netlist.insts.items():
            gate = self._gate(master)
            if gate is not None:
                pending.append(name)
                continue
            self._source(name, master, pins)
        # Topological evaluation
        waiting = {}
        count = {}
        ready = []
        for name in pending:
            master, pins = netlist.insts[name]
            inputs = self._gate_inputs(master, pins)
            missing = [n for n in set(inputs.values()) if n not in value]
            count[name] = len(missing)
            for n in missing:
                waiting.setdefault(n, []).append(name)
            if not missing:
                ready.append(name)
        done = 0
        while ready:
            name = ready.pop()
            done += 1
            master, pins = netlist.insts[name]
            gate = self._gate(master)
            inputs = self._gate_inputs(master, pins)
            v = {pin: value[n] for pin, n in inputs.items()}
            for pin, function in gate.items():
                if pin not in pins:
                    continue
                out = net(pins[pin])
                self.driver[out] = (name, pin)
                result = function(v)
                if isinstance(result, int):
                    result = value["1'b1"] if result & 1 else value["1'b0"]
                value[out] = result
                for other in waiting.pop(out, []):
                    count[other] -= 1
                    if count[other] == 0:
                        ready.append(other)
        self.unevaluated = [n for n in pending if count[n] > 0]
        for name in netlist.outputs:
            self.sinks["port:" + name] = net(name)

    def _gate_inputs(self, master, pins):
        net = self.netlist.net
        if self.yosys and master in YOSYS_GATES:
            names = [p for p in ("A", "B", "S") if p in pins]
        else:
            names = [p for p in self.cells[master]["inputs"] if p in pins]
        return {pin: net(pins[pin]) for pin in names}

    def _source(self, name, master, pins):
        net = self.netlist.net
        value = self.value
        if self.yosys and master.startswith("$_") and "DFF" in master:
            key = register_key(self._yosys_register_name(pins))
            self.state[key] = name
            out = net(pins["Q"])
            value[out] = draw("reg:" + key)
            self.driver[out] = (name, "Q")
            self.sinks["reg:" + key] = net(pins["D"])
            return
        cell = self.cells.get(master)
        if cell is not None and cell["seq"]:
            key = register_key(name)
            state = draw("reg:" + key)
            self.state[key] = name
            for pin in cell["outputs"]:
                if pin in pins:
                    out = net(pins[pin])
                    self.driver[out] = (name, pin)
                    if pin in ("Q",):
                        value[out] = state
                    elif pin in ("QN",):
                        value[out] = ~state
            if "D" in pins:
                self.sinks["reg:" + key] = net(pins["D"])
            if "ENA" in pins:
                self.sinks["gate:" + name] = net(pins["ENA"])
            return
        # Macros and hardened blocks: outputs are sources, inputs are sinks
        if cell:
            outputs = set(cell["outputs"])
        else:
            directions = self.netlist.directions.get(name)
            if directions is None:
                outputs = MACRO_OUTPUTS
            else:
                outputs = {p for p, d in directions.items() if d == "output"}
        for pin, n in pins.items():
            if pin.split("[")[0] in outputs or pin in outputs:
                out = net(n)
                if out not in value:
                    value[out] = draw(f"macro:{name}/{pin}")
                    self.driver[out] = (name, pin)
            else:
                self.sinks[f"macro:{name}/{pin}"] = net(n)

    def _yosys_register_name(self, pins):
        """The Q bit's name that the other netlist gives the register."""
        out = self.netlist.net(pins["Q"])
        for label in self.netlist.synonyms.get(out, []):
            if register_key(label) in self.registers:
                return label
        return out

    # Signature helpers
    def sig(self, name):
        v = self.value.get(self.netlist.net(name))
        return None if v is None else v.tobytes()

    def table(self):
        """signature -> list of nets, and complement signature -> nets."""
        table = {}
        for n, v in self.value.items():
            if v is None:
                continue
            table.setdefault(v.tobytes(), []).append(n)
        return table


def complement(signature):
    return (~np.frombuffer(signature, dtype=np.uint64)).tobytes()
