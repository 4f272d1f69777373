#!/usr/bin/env python3
# ============================================================================
# slew_gap.py
# Routed against placement slew of the top's nets
# ============================================================================
"""Usage: slew_gap.py BUILD --work DIR [--threads N] [--reuse] [--worst N] [--margin PERCENT]"""

import argparse
import math
import os
import subprocess
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

# Nets whose routed slew uses more than this share of its limit are compared
SHARE = 0.5

# Bands of routed slew, as shares of the limit, for the nets unchanged
# since placement
BANDS = ((0.0, 0.125), (0.125, 0.25), (0.25, 0.5), (0.5, 100.0))

# Change of a net's span, as a share, that still counts as unchanged
SPAN_TOLERANCE = 0.05

# Margins in % of the limit that the sweep tries
MARGINS = (5, 10, 15, 20, 25)


def fail(text):
    print(f"slew_gap: {text}: FAIL")
    sys.exit(1)


def lefs(build):
    kit = f"{FLOW_HOME}/platforms/asap7/lef"
    names = ["asap7_tech_1x_201209.lef"] + [f"asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in ("L", "R", "SL")]
    names += ["fakeram7_128x64.lef", "fakeregfile_64x64.lef"]
    return [f"{kit}/{name}" for name in names] + [f"{build}/llc_bank/views/llc_bank.lef"]


# ----------------------------------------------------------------------------
# Timer sessions
# ----------------------------------------------------------------------------

def start_session(arguments, name, def_file, spef):
    nets_file = f"{arguments.work}/slew_nets_{name}.txt"
    log = f"{arguments.work}/slew_gap_{name}.log"
    if arguments.reuse and os.path.exists(nets_file):
        return None, nets_file, log
    environment = dict(os.environ, FLOW_HOME=FLOW_HOME, LEVEL="llc_slice", DEF_FILE=def_file, SPEF_FILE=spef,
                       LEF_FILES=" ".join(lefs(arguments.build)), REPORT_WORK=arguments.work,
                       BANK_VIEWS=f"{arguments.build}/llc_bank/views", NETS_FILE=nets_file)
    command = [os.environ.get("TIMER", "openroad"), "-no_init", "-no_splash", "-threads",
               str(max(1, arguments.threads // 2)), "-exit", "scripts/reports/slew_gap.tcl"]
    channel = open(log, "w")
    process = subprocess.Popen(command, cwd=REPOSITORY, env=environment, stdout=channel,
                               stderr=subprocess.STDOUT)
    return process, nets_file, log


def finish_session(name, process, nets_file, log):
    status = process.wait() if process else 0
    if status != 0 or not os.path.exists(nets_file):
        for line in open(log):
            if line.startswith(("slew_gap:", "Error", "[ERROR")):
                print(line.rstrip())
        fail(f"the {name} session failed with status {status}, see {log}")


def parse_places(text):
    """Pin, master and place of the driver and every load"""
    found = []
    for entry in text.split():
        pin, _, place = entry.partition("=")
        master, _, point = place.partition("@")
        x, _, y = point.partition(",")
        found.append((pin, master, float(x) if x else None, float(y) if y else None))
    return found


def band_label(low, high):
    return f"over {low:.1%}" if high > 1 else f"{low:.1%} to {high:.1%}"


def span(places):
    """Half perimeter of the box round the placed cells, in um"""
    xs = [x for pin, master, x, y in places if x is not None]
    ys = [y for pin, master, x, y in places if y is not None]
    return (max(xs) - min(xs) + max(ys) - min(ys)) if xs else 0.0


def read_nets(path):
    nets = {}
    for line in open(path):
        name, driver, master, clock, worst, slew, limit, places = line.rstrip("\n").split("\t")
        nets[name] = {"driver": driver, "master": master, "clock": clock == "1", "worst": worst,
                      "slew": float(slew), "limit": float(limit), "places": places}
    if not nets:
        fail(f"{path} holds no net")
    return nets


# ----------------------------------------------------------------------------
# Distribution
# ----------------------------------------------------------------------------

def percentile(values, share):
    """Nearest rank"""
    ranked = sorted(values)
    return ranked[max(0, math.ceil(share * len(ranked)) - 1)]


def summary(label, rows, margin):
    if not rows:
        print(f"slew_gap: {label:<44} no net")
        return
    ratios = [row[0] for row in rows]
    covered = sum(ratio <= 1 / (1 - margin / 100) for ratio in ratios)
    print(f"slew_gap: {label:<44} {len(rows):6d} nets  median {percentile(ratios, 0.5):6.3f}  "
          f"95th {percentile(ratios, 0.95):6.3f}  99th {percentile(ratios, 0.99):6.3f}  max {max(ratios):6.3f}  "
          f"within {margin:g}%: {100 * covered / len(rows):5.1f}%")


def slew_margin():
    """Repair margin of the top, in % of each slew limit"""
    config = f"{REPOSITORY}/flow/llc_slice/config.mk"
    for line in open(config):
        words = line.split()
        if len(words) == 4 and words[:3] == ["export", "SLEW_MARGIN", "="]:
            return float(words[3])
    fail(f"SLEW_MARGIN is not set in {config}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--reuse", action="store_true", help="keep net files of an earlier run")
    parser.add_argument("--worst", type=int, default=15, help="nets listed by ratio")
    parser.add_argument("--margin", type=float, help="repair margin in %%, the top's SLEW_MARGIN if left out")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    results = f"{arguments.build}/llc_slice/results/asap7/llc_slice"
    placed_def = f"{results}/base/3_place.def"
    routed_def = f"{results}/eco/6_final.def"
    routed_spef = f"{results}/eco/6_final_rc.spef"
    for path in (placed_def, routed_def, routed_spef):
        if not os.path.exists(path):
            fail(f"{path} is missing")

    # Both sessions run side by side, each with half the threads
    sessions = {"placed": start_session(arguments, "placed", placed_def, "placement"),
                "routed": start_session(arguments, "routed", routed_def, routed_spef)}
    for name, session in sessions.items():
        finish_session(name, *session)
    placed = read_nets(sessions["placed"][1])
    routed = read_nets(sessions["routed"][1])

    # Nets matched by name and driver, clock nets left out
    matched = []
    for name, after in routed.items():
        before = placed.get(name)
        if before is None or before["driver"] != after["driver"] or before["clock"] or after["clock"]:
            continue
        if before["slew"] <= 0.0:
            continue
        matched.append((after["slew"] / before["slew"], name, before, after))

    # A net is unchanged when its driver and loads kept their pins and cells
    # from placement on, and the span of their places within 5% or 1 um.
    # Legalization after the tree moves most cells by a few sites.
    def same(row):
        before, after = (parse_places(net["places"]) for net in row[2:4])
        if [pin for pin, master, x, y in before] != [pin for pin, master, x, y in after] or \
           [master for pin, master, x, y in before] != [master for pin, master, x, y in after]:
            return False
        return abs(span(after) - span(before)) <= max(SPAN_TOLERANCE * span(before), 1.0)

    margin = arguments.margin if arguments.margin is not None else slew_margin()
    over_half = [row for row in matched if row[3]["slew"] > SHARE * row[3]["limit"]]
    placed_half = [row for row in matched if row[2]["slew"] > SHARE * row[2]["limit"]]

    print(f"slew_gap: placement {placed_def} (wires estimated from placement), routed {routed_def} "
          f"with {os.path.basename(routed_spef)}, both at SS")
    print(f"slew_gap: {len(placed)} placed and {len(routed)} routed nets with a load, "
          f"{len(matched)} matched by name and driver without clock nets")
    print(f"slew_gap: ratio routed over placement slew at each net's worst load, repair margin {margin:g}% "
          f"(a ratio up to {1 / (1 - margin / 100):.3f} stays within the limit)")
    for name, nets in (("placement", placed), ("routed", routed)):
        over = sum(net["slew"] > net["limit"] for net in nets.values())
        near = sum(net["slew"] > (1 - margin / 100) * net["limit"] for net in nets.values())
        print(f"slew_gap: {name} nets with a load over its limit: {over}, over {100 - margin:g}% of it: {near}")
    summary("all matched nets", matched, margin)
    summary(f"routed slew over {SHARE:.0%} of its limit", over_half, margin)
    summary("  of them unchanged since placement", [row for row in over_half if same(row)], margin)
    summary("  of them changed since placement", [row for row in over_half if not same(row)], margin)
    for low, high in BANDS:
        summary(f"unchanged, routed slew {band_label(low, high)} of limit",
                [row for row in matched if same(row) and low < row[3]["slew"] / row[3]["limit"] <= high], margin)
    summary(f"placement slew over {SHARE:.0%} of its limit", placed_half, margin)
    summary("  of them unchanged since placement", [row for row in placed_half if same(row)], margin)

    # Share of each band of unchanged nets that a margin of each size would
    # keep within its limit
    print(f"slew_gap: {'share within a margin of':<44} " + "".join(f"{size:>8}%" for size in MARGINS))
    for low, high in BANDS:
        rows = [row for row in matched if same(row) and low < row[3]["slew"] / row[3]["limit"] <= high]
        if rows:
            print(f"slew_gap: {f'unchanged, routed slew {band_label(low, high)}':<44} " + "".join(
                f"{100 * sum(row[0] <= 1 / (1 - size / 100) for row in rows) / len(rows):8.1f}%" for size in MARGINS))

    # Margin that would keep each share of the nets within its limit
    for share in (0.95, 0.99, 1.0):
        if not over_half:
            break
        ratio = percentile([row[0] for row in over_half], share)
        print(f"slew_gap: margin that covers {share:.0%} of the nets over {SHARE:.0%}: "
              f"{100 * (1 - 1 / ratio):.1f}% of the limit" if ratio > 1 else
              f"slew_gap: {share:.0%} of the nets over {SHARE:.0%} read no slower once routed")

    # Worst nets of both groups
    for label, rows in (("", over_half), (", unchanged since placement", [row for row in over_half if same(row)])):
        print(f"slew_gap: worst {arguments.worst} nets over {SHARE:.0%} of the limit{label}, by ratio")
        print(f"{'ratio':>7} {'placed':>8} {'routed':>8} {'limit':>7}  {'kept':>4}  net, driver, worst routed load")
        for row in sorted(rows, key=lambda row: -row[0])[:arguments.worst]:
            ratio, name, before, after = row
            print(f"{ratio:7.3f} {before['slew']:8.1f} {after['slew']:8.1f} {after['limit']:7.1f}  "
                  f"{'yes' if same(row) else 'no':>4}  {name} {after['master']} {after['worst']}")


if __name__ == "__main__":
    main()
