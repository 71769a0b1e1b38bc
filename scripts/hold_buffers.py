#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import statistics
import sys
from collections import Counter, defaultdict

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
TIE = re.compile(r"^TIE(HI|LO)")
CLASSES = ["scan link", "scan link with functional loads", "functional clk", "functional hclk", "SRAM input", "port"]
PS = 1e12


class InputError(Exception):
    pass


def read_table(path):
    if not os.path.isfile(path):
        raise InputError(f"no file {path}")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise InputError(f"{path} holds no rows")
    return rows


def read_paths(path):
    """Every check of a file of one or more JSON path reports, in order."""
    if not os.path.isfile(path):
        raise InputError(f"no file {path}")
    with open(path) as handle:
        text = handle.read()
    decoder = json.JSONDecoder()
    checks = []
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position >= len(text):
            break
        try:
            document, position = decoder.raw_decode(text, position)
        except json.JSONDecodeError as error:
            raise InputError(f"{path}: unreadable at character {position}: {error.msg}")
        checks.extend(document["checks"])
    return checks


def port(name):
    return "/" not in name


def instance_of(pin):
    return pin.rsplit("/", 1)[0]


def lib_pin(pin):
    return pin.rsplit("/", 1)[1]


def median(values):
    return statistics.median(values) if values else float("nan")


def quantile(values, fraction):
    if not values:
        return float("nan")
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def spread(values):
    if not values:
        return "-"
    return (f"median {median(values):.1f}, 10% {quantile(values, 0.1):.1f}, 90% {quantile(values, 0.9):.1f}, "
            f"range {min(values):.1f} to {max(values):.1f}")


class Path:
    """The figures of one hold path, in ps."""

    def __init__(self, check, mode, buffers):
        self.mode = mode
        self.start = check["startpoint"]
        self.end = check["endpoint"]
        self.capture_clock = check.get("target_clock", "")
        points = check["source_path"]
        self.end_cell = points[-1]["cell"]
        self.slack = check["slack"] * PS
        self.library_hold = check["margin"] * PS
        self.crpr = -check["crpr"] * PS + 0.0
        capture = check.get("target_clock_path") or []
        if not capture:
            raise InputError(f"path to {self.end} has no capture clock path")
        self.capture = capture[-1]["arrival"] * PS
        self.uncertainty = check["required_time"] * PS - self.capture - self.library_hold + self.crpr
        source = check.get("source_clock_path") or []
        # An input port launches at its input delay, which counts from the reference register's clock arrival.
        self.launch = source[-1]["arrival"] * PS if source else points[0]["arrival"] * PS
        self.launch_pin = source[-1]["pin"] if source else ""
        self.capture_pin = capture[-1]["pin"]
        self.skew = self.capture - self.launch - self.crpr
        self.nominal_skew = None
        self.buffer_delay = {}
        first = last = None
        for index, point in enumerate(points):
            name = point.get("instance", "")
            if name in buffers and point["pin"].endswith("/A") and index + 1 < len(points):
                self.buffer_delay[name] = (points[index + 1]["arrival"] - point["arrival"]) * PS
                first = index if first is None else first
                last = index + 1
        # What the buffers of this path add, from the first buffer input to the pin after the last one, wires
        # included. Without them the path would have about this much less slack.
        self.added = 0.0
        if first is not None and last + 1 < len(points):
            self.added = (points[last + 1]["arrival"] - points[first]["arrival"]) * PS
        self.bare_slack = self.slack - self.added
        self.data_delay = check["data_arrival_time"] * PS - self.launch
        self.bare_delay = self.data_delay - self.added

    def need(self, margin):
        """Launch-to-capture data delay that the repair worked to."""
        return self.skew + self.uncertainty + self.library_hold + margin


def load_kind(pin, cell, buffers):
    if cell == "port":
        return "port"
    name = instance_of(pin)
    if name in buffers:
        return "hold"
    if not STANDARD_CELL.search(cell):
        return "macro"
    if FLOP.match(cell):
        return "scan input" if lib_pin(pin) == "SI" else "flop"
    return "logic"


def end_kinds(name, cells, memo, depth=0):
    """Kinds of the pins that a buffer's output reaches through further hold buffers."""
    if name in memo:
        return memo[name]
    if depth > 1000:
        raise InputError(f"hold buffers in a loop at {name}")
    kinds = set()
    for pin, cell in cells[name]["loads"]:
        kind = load_kind(pin, cell, cells)
        if kind == "hold":
            kinds |= end_kinds(instance_of(pin), cells, memo, depth + 1)
        else:
            kinds.add(kind)
    memo[name] = kinds
    return kinds


def classify(path, kinds):
    if path is None:
        return None
    if port(path.start) or port(path.end):
        return "port"
    if not STANDARD_CELL.search(path.end_cell):
        return "SRAM input"
    if lib_pin(path.end) == "SI":
        return "scan link" if kinds == {"scan input"} else "scan link with functional loads"
    if path.capture_clock in ("clk", "hclk"):
        return f"functional {path.capture_clock}"
    return None


def root_of(name, cells):
    seen = 0
    while cells[name]["driver"] != "-" and instance_of(cells[name]["driver"]) in cells and seen < 1000:
        name = instance_of(cells[name]["driver"])
        seen += 1
    return name


def read_power(path, buffers):
    rows = read_table(path)
    power = {}
    total = None
    for row in rows:
        figures = [float(row[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
        if row["instance"] == "design":
            total = figures
        else:
            power[row["instance"]] = figures
    if total is None:
        raise InputError(f"{path} has no design row")
    missing = sorted(set(buffers) - set(power))
    if missing:
        raise InputError(f"{path} lacks {len(missing)} buffers, such as {missing[0]}")
    return power, total


def clock_pins(folder):
    """Early and late arrival and the clock cells above, by register clock pin."""
    pins = {}
    for row in read_table(os.path.join(folder, "clock_pins.tsv")):
        try:
            early, late = float(row["early_ps"]), float(row["late_ps"])
        except ValueError:
            continue
        if abs(early) > 1e6 or abs(late) > 1e6:
            continue
        pins[row["pin"]] = (row["clock"], early, late, row["clock_cells"].split(",") if row["clock_cells"] else [])
    return pins


def clock_cells(folder):
    cells = {}
    for row in read_table(os.path.join(folder, "clock_cells.tsv")):
        try:
            cells[row["cell"]] = (float(row["early_ps"]), float(row["late_ps"]))
        except ValueError:
            raise InputError(f"clock cell {row['cell']} has no arrival")
    return cells


def scan_links(folder, pins, tree):
    """Links from flop to flop, with the clock cells above each end."""
    clock = {instance_of(pin): figures for pin, figures in pins.items() if lib_pin(pin) == "CLK"}
    links = []
    tied = 0
    starts = {}
    for row in read_table(os.path.join(folder, "scan_links.tsv")):
        capture = instance_of(row["capture"])
        if TIE.match(row["launch_cell"]):
            tied += 1
            continue
        if row["launch"].startswith("port:"):
            starts[row["launch"][5:]] = capture
            continue
        launch = instance_of(row["launch"])
        if not FLOP.match(row["launch_cell"]) or launch not in clock or capture not in clock:
            raise InputError(f"scan input {row['capture']} is driven by {row['launch']} ({row['launch_cell']}), "
                             "which is no clocked flop")
        level, common = divergence(clock[launch][3], clock[capture][3])
        if common not in tree:
            raise InputError(f"the clock paths of {launch} and {capture} share no clock cell")
        credit = tree[common][1] - tree[common][0]
        links.append({"launch": launch, "capture": capture, "hold": int(row["hold_buffers"]),
                      "other": int(row["other_buffers"]), "clock": clock[capture][0],
                      "launch_cells": clock[launch][3], "capture_cells": clock[capture][3], "level": level,
                      "skew": (clock[capture][1] + clock[capture][2] - clock[launch][1] - clock[launch][2]) / 2,
                      "timed_skew": clock[capture][2] - clock[launch][1] - credit, "slack": row["slack_ps"]})
    return links, starts, tied


def divergence(launch_cells, capture_cells):
    """Levels above the capture's leaf at which the two clock paths part, 0 for one leaf, and the last shared cell."""
    above = set(launch_cells)
    for level, cell in enumerate(capture_cells):
        if cell in above:
            return level, cell
    return len(capture_cells), ""


def main():
    parser = argparse.ArgumentParser(description="Hold buffers of a routed database, classed by the end they serve.")
    parser.add_argument("folder", help="the folder that the timing and power sessions wrote")
    parser.add_argument("--margin", type=float, required=True, help="the repair's hold margin, ps")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--report", required=True, help="written only when every buffer is classed")
    args = parser.parse_args()
    try:
        return report(args)
    except InputError as error:
        print(f"hold_buffers: {error}", file=sys.stderr)
        return 1


def report(args):
    folder = args.folder
    cells = {}
    for row in read_table(os.path.join(folder, "cells.tsv")):
        loads = [tuple(entry.rsplit(" ", 1)) for entry in row["loads"].split(",") if entry]
        cells[row["buffer"]] = dict(row, loads=loads, area=float(row["area_um2"]))
    if not cells:
        raise InputError("no hold buffer in the database")
    summary = os.path.join(folder, "design.txt")
    if not os.path.isfile(summary):
        raise InputError(f"no file {summary}")
    with open(summary) as handle:
        design = dict(line.rstrip("\n").split("\t", 1) for line in handle if "\t" in line)
    if not {"core_area_um2", "design", "parasitics"} <= set(design):
        raise InputError(f"{summary} lacks the core area or the names of its inputs")
    core_area = float(design["core_area_um2"])

    # WORST PATH OF EACH BUFFER OVER THE MODES
    paths = {}
    timed = Counter()
    for mode in args.modes.split(","):
        checks = read_paths(os.path.join(folder, f"{mode}.paths.json"))
        parsed = {}
        for row in read_table(os.path.join(folder, f"{mode}.buffers.tsv")):
            if row["path"] == "-":
                continue
            index = int(row["path"])
            if index >= len(checks):
                raise InputError(f"{mode}: path {index} of {row['buffer']} is missing")
            if index not in parsed:
                parsed[index] = Path(checks[index], mode, cells)
            path = parsed[index]
            timed[mode] += 1
            if row["buffer"] not in paths or path.slack < paths[row["buffer"]].slack:
                paths[row["buffer"]] = path

    # CLASSES
    memo = {}
    classes = {}
    unclassified = []
    for name in sorted(cells):
        kind = classify(paths.get(name), end_kinds(name, cells, memo))
        if kind is None:
            unclassified.append(name)
        else:
            classes[name] = kind
    if unclassified:
        for name in unclassified:
            path = paths.get(name)
            reason = "on no timed hold path in any mode" if path is None else f"path {path.start} to {path.end}"
            print(f"hold_buffers: unclassified {name}: {reason}", file=sys.stderr)
        raise InputError(f"{len(unclassified)} of {len(cells)} buffers are unclassified")

    pins = clock_pins(folder)
    for path in set(paths.values()):
        if path.launch_pin in pins and path.capture_pin in pins:
            launch, capture = pins[path.launch_pin], pins[path.capture_pin]
            path.nominal_skew = (capture[1] + capture[2] - launch[1] - launch[2]) / 2
    power, block = read_power(os.path.join(folder, "power.tsv"), cells)
    lines = []
    out = lines.append
    total_area = sum(cell["area"] for cell in cells.values())
    out(f"Hold buffers of {design['design']}, with the parasitics of {design['parasitics']}")
    out("")
    out(f"buffers          {len(cells)}, in {len(set(root_of(name, cells) for name in cells))} trees")
    out(f"area             {total_area:.2f} um2, {100 * total_area / core_area:.2f}% of the core's {core_area:.1f} um2")
    out("timed            " + ", ".join(f"{count} buffers in {mode}" for mode, count in timed.items())
        + "; each buffer takes its worst hold path over the modes")
    out(f"repair margin    {args.margin:.1f} ps")
    out(f"block power      {1e3 * block[3]:.3f} mW at TT in the workload (internal {1e3 * block[0]:.3f}, "
        f"switching {1e3 * block[1]:.3f}, leakage {1e3 * block[2]:.4f})")
    out("")

    # TABLE OF CLASSES
    members = defaultdict(list)
    for name, kind in classes.items():
        members[kind].append(name)
    header = (f"{'class':32} {'buffers':>7} {'ends':>5} {'um2':>7} {'util':>5} {'hold':>5} {'skew':>5} {'timed':>5} "
              f"{'need':>5} {'bare':>5} {'buf':>5} {'uW':>8} {'%':>6}")
    out(header)
    out("-" * len(header))
    for kind in CLASSES:
        names = members.get(kind, [])
        if not names:
            out(f"{kind:32} {0:7d}")
            continue
        ends = list({id(paths[name]): paths[name] for name in names}.values())
        area = sum(cells[name]["area"] for name in names)
        watts = sum(power[name][3] for name in names)
        delays = [paths[name].buffer_delay[name] for name in names if name in paths[name].buffer_delay]
        nominal = [end.nominal_skew for end in ends if end.nominal_skew is not None]
        out(f"{kind:32} {len(names):7d} {len(ends):5d} {area:7.2f} {100 * area / core_area:5.2f} "
            f"{median([end.library_hold for end in ends]):5.1f} {median(nominal):5.1f} "
            f"{median([end.skew for end in ends]):5.1f} {median([end.need(args.margin) for end in ends]):5.1f} "
            f"{median([end.bare_delay for end in ends]):5.1f} {median(delays):5.1f} {1e6 * watts:8.2f} "
            f"{100 * watts / block[3]:6.3f}")
    watts = sum(figures[3] for figures in power.values())
    out("-" * len(header))
    out(f"{'all':32} {len(cells):7d} {'':5} {total_area:7.2f} {100 * total_area / core_area:5.2f} {'':5} {'':5} "
        f"{'':5} {'':5} {'':5} {'':5} {1e6 * watts:8.2f} {100 * watts / block[3]:6.3f}")
    out("")
    out("ends: distinct worst hold paths under the class's buffers. um2, util: cell area and its share of the core")
    out("area in percent. hold: the library's hold time at the capture pin. skew: capture minus launch clock")
    out("arrival, each midway between early and late. timed: late capture minus early launch less the CRPR")
    out("credit, as the hold check sees it. need: timed + uncertainty + hold + repair margin, the launch-to-capture")
    out("data delay that the repair worked to. bare: that data delay without the path's hold buffers. buf: delay of")
    out("one buffer from its input to its output. uW, %: power at TT in the workload, and its share of the block.")
    out("Times in ps, medians over ends, at FF.")
    out("")

    # EACH CLASS
    for kind in CLASSES:
        names = members.get(kind, [])
        if not names:
            continue
        ends = list({id(paths[name]): paths[name] for name in names}.values())
        per_end = Counter(id(paths[name]) for name in names)
        out(f"== {kind}")
        types = Counter(cells[name]["cell"] for name in names)
        out("cells            " + ", ".join(f"{cell} {count}" for cell, count in types.most_common()))
        for cell in sorted(types):
            delays = [paths[name].buffer_delay[name] for name in names
                      if cells[name]["cell"] == cell and name in paths[name].buffer_delay]
            out(f"delay {cell:18} {spread(delays)}")
        out(f"buffers per end  {spread(list(per_end.values()))}")
        out(f"library hold     {spread([end.library_hold for end in ends])}")
        out(f"uncertainty      {spread([end.uncertainty for end in ends])}")
        out(f"CRPR credit      {spread([end.crpr for end in ends])}")
        out(f"skew             {spread([end.nominal_skew for end in ends if end.nominal_skew is not None])}")
        out(f"timed skew       {spread([end.skew for end in ends])}")
        out(f"need             {spread([end.need(args.margin) for end in ends])}")
        out(f"data delay       {spread([end.data_delay for end in ends])}")
        out(f"bare delay       {spread([end.bare_delay for end in ends])}")
        out(f"slack            {spread([end.slack for end in ends])}")
        out(f"bare slack       {spread([end.bare_slack for end in ends])}")
        bare = [end for end in ends if end.bare_slack >= 0]
        out(f"margin only      {len(bare)} of {len(ends)} ends ({sum(per_end[id(end)] for end in bare)} buffers) "
            "meet hold at 0 ps without their buffers")
        figures = [sum(power[name][index] for name in names) for index in range(4)]
        out(f"power uW         internal {1e6 * figures[0]:.2f}, switching {1e6 * figures[1]:.2f}, "
            f"leakage {1e6 * figures[2]:.3f}, total {1e6 * figures[3]:.2f}, {100 * figures[3] / block[3]:.3f}% of the block")
        captures = Counter(end.capture_clock for end in ends)
        out("capture clocks   " + ", ".join(f"{clock} {count}" for clock, count in captures.most_common()))
        if kind == "port":
            sides = Counter(re.sub(r"\[\d+\]", "[*]", "from " + end.start if port(end.start) else "to " + end.end)
                            for end in ends)
            out("ports            " + ", ".join(f"{side} {count}" for side, count in sides.most_common()))
        if kind == "SRAM input":
            macro_pins = Counter(re.sub(r"\[\d+\]", "[*]", lib_pin(end.end)) for end in ends)
            out("macro pins       " + ", ".join(f"{pin} {count}" for pin, count in macro_pins.most_common()))
        worst = min(ends, key=lambda end: end.slack)
        out(f"worst end        {worst.start} to {worst.end}, slack {worst.slack:.1f}, timed skew {worst.skew:.1f}")
        out("")

    # SCAN LINKS
    links, starts, tied = scan_links(folder, pins, clock_cells(folder))
    out("== scan links from flop to flop, by where the clock paths of launch and capture part")
    out(f"links {len(links)}, chains {len(starts)}, spare flops with a tied scan input {tied}")
    header = (f"{'clock paths part':26} {'links':>6} {'with':>6} {'buffers':>8} {'per link':>8} "
              f"{'skew median':>11} {'90%':>5} {'range':>13} {'timed median':>12} {'90%':>5}")
    out(header)
    out("-" * len(header))
    groups = defaultdict(list)
    for link in links:
        groups[min(link["level"], 3)].append(link)
    labels = {0: "at one leaf", 1: "one level up", 2: "two levels up", 3: "three or more up"}
    for level, group in sorted(groups.items()):
        skews = [link["skew"] for link in group]
        timed_skews = [link["timed_skew"] for link in group]
        count = sum(link["hold"] for link in group)
        out(f"{labels[level]:26} {len(group):6d} {sum(1 for link in group if link['hold']):6d} {count:8d} "
            f"{count / len(group):8.2f} {median(skews):11.1f} {quantile(skews, 0.9):5.1f} "
            f"{min(skews):6.1f} {max(skews):6.1f} {median(timed_skews):12.1f} {quantile(timed_skews, 0.9):5.1f}")
    out("-" * len(header))
    different = [link for link in links if link["level"] > 0]
    out(f"links whose flops sit on different leaf cells: {len(different)} of {len(links)}, with "
        f"{sum(link['hold'] for link in different)} of the {sum(link['hold'] for link in links)} buffers on links")
    for label, subset in (("one leaf", [link for link in links if link["level"] == 0]), ("different leaves", different)):
        by_count = Counter(link["hold"] for link in subset)
        out(f"buffers per link, {label}: " + ", ".join(f"{count} on {number}" for count, number in sorted(by_count.items())))
    out("skew: capture minus launch, midway between early and late; timed: late capture minus early launch, less the")
    out("CRPR credit at the last clock cell the two share. The with column counts links that carry hold buffers.")

    # Chains as stitched, and the fewest leaf changes that an order grouped by leaf would leave in each.
    following = {link["launch"]: link for link in links}
    leaf_of = {}
    for link in links:
        leaf_of[link["launch"]] = link["launch_cells"][0] if link["launch_cells"] else ""
        leaf_of[link["capture"]] = link["capture_cells"][0] if link["capture_cells"] else ""
    changes = grouped = 0
    under = set()
    for scan_in, flop in sorted(starts.items()):
        order = []
        while flop is not None and flop not in order:
            order.append(flop)
            link = following.get(flop)
            flop = link["capture"] if link else None
        leaves = [leaf_of.get(flop, "") for flop in order]
        changes += sum(1 for before, after in zip(leaves, leaves[1:]) if before != after)
        grouped += len(set(leaves)) - 1
        under |= set(leaves)
    out(f"leaf changes along the chains as stitched {changes}; with each chain's flops ordered leaf by leaf {grouped}; "
        f"leaf cells under the chains {len(under)}")
    out("")
    out("Each buffer's class and path are in classes.tsv, and each scan link in links.tsv, beside this report.")
    # TABLES FOR PLANNING
    with open(os.path.join(folder, "classes.tsv"), "w") as handle:
        handle.write("buffer\tclass\tcell\tarea_um2\tstart\tend\tmode\tslack_ps\tbare_slack_ps\tskew_ps\t"
                     "timed_skew_ps\tdelay_ps\tpower_uw\n")
        for name in sorted(classes):
            path = paths[name]
            skew = "-" if path.nominal_skew is None else f"{path.nominal_skew:.1f}"
            delay = path.buffer_delay.get(name)
            handle.write(f"{name}\t{classes[name]}\t{cells[name]['cell']}\t{cells[name]['area']:.4f}\t{path.start}\t"
                         f"{path.end}\t{path.mode}\t{path.slack:.1f}\t{path.bare_slack:.1f}\t{skew}\t{path.skew:.1f}\t"
                         f"{'-' if delay is None else f'{delay:.1f}'}\t{1e6 * power[name][3]:.3f}\n")
    with open(os.path.join(folder, "links.tsv"), "w") as handle:
        handle.write("launch\tcapture\tclock\tlaunch_leaf\tcapture_leaf\tlevels\tskew_ps\ttimed_skew_ps\thold_buffers\t"
                     "slack_ps\n")
        for link in links:
            handle.write(f"{link['launch']}\t{link['capture']}\t{link['clock']}\t{leaf_of[link['launch']]}\t"
                         f"{leaf_of[link['capture']]}\t{link['level']}\t{link['skew']:.1f}\t{link['timed_skew']:.1f}\t"
                         f"{link['hold']}\t{link['slack']}\n")

    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
