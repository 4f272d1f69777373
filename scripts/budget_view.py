#!/usr/bin/env python3
# ============================================================================
# budget_view.py
# Partition timing view padded to its port budgets
# ============================================================================
"""Write a copy of a partition's slow timing view in which every data port
uses its whole budget.

Each output's clock-to-output arcs grow by the port's setup slack against
the partition's constraint set, and each input's setup checks by its slack.
The level above, laid out against this view, then keeps to the budgets that
the partition was closed to, however much faster the partition is.

Each input's setup checks grow by INPUT_MARGIN (ps) more, if given. The level
above reaches the partition's clock pin through its own tree, whose delay
variation the partition's constraints, with an ideal source latency, leave
out, and which adds up to that much to an input's time outside.

Usage: budget_view.py VIEW.lib SLACK.txt OUT.lib [INPUT_MARGIN]
"""

import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def shifted(values, offset):
    return NUMBER.sub(lambda match: f"{float(match.group()) + offset:.2f}", values)


def main():
    view, slack_file, out = sys.argv[1:4]
    input_margin = float(sys.argv[4]) if len(sys.argv) > 4 else 0.0
    slack = {}
    for line in open(slack_file):
        name, value = line.split()
        slack[name] = max(0.0, float(value))

    lines = open(view).read().split("\n")
    result = []
    pin = None
    timing_type = None
    table = None
    padded = 0
    for line in lines:
        stripped = line.strip()
        match = re.match(r'pin\("(.+)"\)\s*\{', stripped)
        if match:
            pin = match.group(1)
            timing_type = None
        match = re.match(r"timing_type\s*:\s*(\w+)\s*;", stripped)
        if match:
            timing_type = match.group(1)
        match = re.match(r"(\w+)\s*\(", stripped)
        if match and match.group(1) in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint",
                                        "rise_transition", "fall_transition"):
            table = match.group(1)
        offset = slack.get(pin, 0.0)
        if timing_type == "setup_rising" and pin in slack:
            offset += input_margin
        wanted = (timing_type == "rising_edge" and table in ("cell_rise", "cell_fall")) or \
                 (timing_type == "setup_rising" and table in ("rise_constraint", "fall_constraint"))
        if offset and wanted and stripped.startswith(("values(", '"')):
            head, quote, rest = line.partition('"')
            body, quote_end, tail = rest.rpartition('"')
            line = head + quote + shifted(body, offset) + quote_end + tail
            padded += 1
        if stripped.endswith("}") and not stripped.startswith("values"):
            if table is not None:
                table = None
        result.append(line)

    with open(out, "w") as handle:
        handle.write("\n".join(result))
    print(f"budget_view: {len(slack)} ports, {padded} table rows padded, inputs {input_margin:+.1f} ps more, "
          f"written to {out}")


if __name__ == "__main__":
    main()
