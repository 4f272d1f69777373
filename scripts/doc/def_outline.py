#!/usr/bin/env python3
# ============================================================================
# def_outline.py
# Outline, blocks, pin groups and cell count of a DEF
# ============================================================================
"""Print what the integration notes take from a routed DEF.

Usage: def_outline.py llc_slice|llc_bank DEF

Coordinates are in um from the die's origin. A pin's place along its edge
is the centre of its shape, y on the west and east edges and x on the north
and south edges. Cells are counted as the run records count them, without
taps, fill, decap and macros.
"""

import re
import sys

SKIPPED_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACROS = re.compile(r"^(fakeram|fakeregfile|llc_bank$)")
BIT = re.compile(r"^(.*)\[(\d+)\]$")

# Origin of a cell by the instance names that the flow's steps give. Gates
# that repair remapped ("remap") stay with the synthesized logic they replace.
ORIGINS = [
    ("clock tree", re.compile(r"^(clkbuf|clkload|macro_clock_buffer)")),
    ("hold buffers", re.compile(r"^hold")),
    ("repair buffers", re.compile(r"^(rebuffer|max_length|load_slew|split|wire|max_cap)")),
    ("port buffers", re.compile(r"^(input|output|port_buffer)")),
    ("scan enable tree", re.compile(r"^scan_enable_")),
    ("scan lockups", re.compile(r"^scan_lockup")),
]


def bits(first, last):
    return lambda bit: bit is not None and first <= bit <= last


def every(bit):
    return True


# Pin groups as (label, name pattern, bit filter, direction or None)
GROUPS = {
    "llc_slice": [
        ("ring in", r"ring_in_(valid|flit|credit)", every, None),
        ("ring out", r"ring_out_(valid|flit|credit)", every, None),
        ("exp_e_in", r"exp_e_in", every, None),
        ("exp_w_out", r"exp_w_out", every, None),
        ("exp_e_out", r"exp_e_out", every, None),
        ("exp_w_in", r"exp_w_in", every, None),
        ("AXI4-Lite inputs", r"s_axi_\w+", every, "INPUT"),
        ("AXI4-Lite outputs", r"s_axi_\w+", every, "OUTPUT"),
        ("clk", r"clk", every, None),
        ("rst_n", r"rst_n", every, None),
        ("axi_rst_n", r"axi_rst_n", every, None),
        ("axi_phase", r"axi_phase", every, None),
        ("ring_node_id", r"ring_node_id", every, None),
        ("scan", r"scan_(en|in|out)", every, None),
    ],
    "llc_bank": [
        ("data, word 0", r"[wr]data", bits(0, 127), None),
        ("command, clock, scan, flags",
         r"cmd_\w+|rst_n|clk|scan_\w+|rdata_(valid|corrected|uncorrectable)", every, None),
        ("data, word 1", r"[wr]data", bits(128, 255), None),
        ("exp_e_in", r"exp_e_in", every, None),
        ("exp_w_out", r"exp_w_out", every, None),
        ("exp_e_out", r"exp_e_out", every, None),
        ("exp_w_in", r"exp_w_in", every, None),
    ],
}


def sections(path):
    """Yield (section, statement) for the DIEAREA, COMPONENTS and PINS parts."""
    section = None
    statement = []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                elif words[0] == "DIEAREA":
                    yield "DIEAREA", words
                elif words[0] == "NETS":
                    return
                continue
            if words[0] == "END":
                section = None
                continue
            statement += words
            if words[-1] == ";":
                yield section, statement
                statement = []


def read_def(path, units=1000.0):
    die = None
    blocks = {}
    cells = {}
    pins = []
    for section, words in sections(path):
        if section == "DIEAREA":
            numbers = [float(word) / units for word in words if re.match(r"-?\d", word)]
            die = numbers[2] - numbers[0], numbers[3] - numbers[1]
        elif section == "COMPONENTS":
            name, master = words[1], words[2]
            if MACROS.match(master):
                at = words.index("(")
                blocks[name] = (master, float(words[at + 1]) / units,
                                float(words[at + 2]) / units, words[at + 4])
            elif not SKIPPED_CELLS.match(master):
                origin = next((label for label, pattern in ORIGINS if pattern.match(name)),
                              "synthesized logic and registers")
                cells[origin] = cells.get(origin, 0) + 1
        else:
            pins.append(pin_of(words, units))
    return die, blocks, cells, pins


def pin_of(words, units):
    name = words[1]
    direction = words[words.index("DIRECTION") + 1]
    shapes = []
    origin = (0.0, 0.0)
    for index, word in enumerate(words):
        if word == "LAYER":
            x0, y0, x1, y1 = (float(words[index + k]) / units for k in (3, 4, 7, 8))
            shapes.append((words[index + 1], x0, y0, x1, y1))
        elif word in ("FIXED", "PLACED"):
            origin = float(words[index + 2]) / units, float(words[index + 3]) / units
    placed = [(layer, x0 + origin[0], y0 + origin[1], x1 + origin[0], y1 + origin[1])
              for layer, x0, y0, x1, y1 in shapes]
    return name, direction, placed


def edge_of(x, y, die):
    gaps = {"west": x, "east": die[0] - x, "south": y, "north": die[1] - y}
    return min(gaps, key=gaps.get)


def main():
    design, path = sys.argv[1:3]
    die, blocks, cells, pins = read_def(path)

    print(f"die {die[0]:.3f} x {die[1]:.3f} um")
    print(f"cells without taps, fill, decap and macros: {sum(cells.values())}")
    for origin, count in sorted(cells.items(), key=lambda item: -item[1]):
        print(f"  {count:>7} {origin}")
    for name in sorted(blocks):
        master, x, y, orient = blocks[name]
        print(f"block {name:<40} {master:<20} at ({x:.3f}, {y:.3f}) {orient}")

    # Signal pin groups
    signals = [pin for pin in pins if pin[0] not in ("VDD", "VSS")]
    claimed = set()
    print(f"signal pins: {len(signals)}")
    print(f"{'group':<30} {'pins':>5} {'edge':<6} {'layer':<6} {'first':>9} {'last':>9}")
    for label, pattern, keep, direction in GROUPS[design]:
        members = []
        for name, pin_direction, shapes in signals:
            match = BIT.match(name)
            base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
            if not re.fullmatch(pattern, base) or not keep(bit):
                continue
            if direction and pin_direction != direction:
                continue
            members.append((name, shapes))
        if not members:
            raise SystemExit(f"no pin in group {label}")
        report_group(label, members, die)
        claimed.update(name for name, _ in members)
    left = [name for name, _, _ in signals if name not in claimed]
    if left:
        raise SystemExit(f"pins in no group: {' '.join(left[:10])}")

    # Supply pins
    for name, _, shapes in pins:
        if name not in ("VDD", "VSS"):
            continue
        layers = sorted({shape[0] for shape in shapes})
        centres = sorted({round((shape[1] + shape[3]) / 2, 3) for shape in shapes})
        rows = sorted({round((shape[2] + shape[4]) / 2, 3) for shape in shapes})
        print(f"supply {name}: {len(shapes)} shapes on {','.join(layers)}, "
              f"x centres {centres[0]:.3f} to {centres[-1]:.3f}, "
              f"y centres {rows[0]:.3f} to {rows[-1]:.3f}")


def report_group(label, members, die):
    edges = set()
    layers = set()
    along = []
    for _, shapes in members:
        layer, x0, y0, x1, y1 = shapes[0]
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        edge = edge_of(x, y, die)
        edges.add(edge)
        layers.add(layer)
        along.append(y if edge in ("west", "east") else x)
    if len(edges) != 1:
        raise SystemExit(f"group {label} spans edges {sorted(edges)}")
    print(f"{label:<30} {len(members):>5} {edges.pop():<6} {','.join(sorted(layers)):<6} "
          f"{min(along):>9.3f} {max(along):>9.3f}")


if __name__ == "__main__":
    main()
