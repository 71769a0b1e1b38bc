#!/usr/bin/env python3
import argparse
import math
import os
import sys

ESTIMATES = ("placement", "global_route", "extraction")
MODES = ("func", "shift")
CLASSES = ("scan input", "functional clk", "functional hclk", "SRAM input", "port")
HOLD_CHECKS = ("hold", "output hold", "removal")


def fail(message):
    sys.exit(f"hold_gap: {message}")


def open_input(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    return open(path)


# SIGN-OFF SLACK
def read_signoff(path):
    ends = {}
    macro_pins = set()
    with open_input(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "macro_pin" and len(fields) == 2:
                macro_pins.add(fields[1])
            if fields[0] != "slack":
                continue
            try:
                if len(fields) != 7 or fields[1] not in ("max", "min") or not fields[5] or not fields[6]:
                    raise ValueError
                int(fields[3])
                slack = float(fields[4]) * 1000.0
            except ValueError:
                fail(f"{path}:{number}: slack line not understood: {line.strip()}")
            if fields[1] == "max":
                continue
            if fields[2] not in HOLD_CHECKS:
                fail(f"{path}:{number}: min slack of a check that this script does not pair: {fields[2]}")
            end = fields[5]
            if end not in ends or slack < ends[end][0]:
                ends[end] = (slack, fields[6], fields[2])
    if not ends:
        fail(f"no hold slack in {path}")
    return ends, macro_pins


# FLOW ESTIMATES
def read_flow(path, estimate):
    header = ["estimate", "mode", "scene", "check", "endpoint", "slack_ps", "startpoint", "clock", "cell", "macro"]
    ends = {mode: {} for mode in MODES}
    others = []
    with open_input(path) as table:
        if table.readline().rstrip("\n").split("\t") != header:
            fail(f"{path}: not a table of hold ends")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(header) or fields[0] != estimate or fields[1] not in MODES:
                    raise ValueError
                slack = float(fields[5])
            except ValueError:
                fail(f"{path}:{number}: row not understood: {line.strip()}")
            row = dict(zip(header, fields), slack=slack)
            if row["check"] not in HOLD_CHECKS:
                others.append(row)
                continue
            previous = ends[row["mode"]].get(row["endpoint"])
            if previous is None or slack < previous["slack"]:
                ends[row["mode"]][row["endpoint"]] = row
    if not any(ends.values()):
        fail(f"no hold end in {path}")
    return ends, others


def is_scan_input(end, cell):
    return end.endswith("/SI") and (cell is None or cell.startswith("SDF"))


def end_class(end, start, flow_row, macro_pins):
    if "/" not in end or "/" not in start:
        return "port"
    if end in macro_pins or (flow_row is not None and flow_row["macro"] == "1"):
        return "SRAM input"
    if is_scan_input(end, flow_row["cell"] if flow_row else None):
        return "scan input"
    if flow_row is not None and flow_row["clock"] == "hclk":
        return "functional hclk"
    return "functional clk"


# PAIRING
# A scan input is timed by the flow in func with scan_en free and by sign-off in shift, so those two are paired.
# Any other end pairs mode with mode, in the sign-off mode with the worse slack.
def pair(signoff, flow, macro_pins):
    paired = {}
    unpaired = []
    for end in sorted(set(signoff["func"]) | set(signoff["shift"])):
        any_row = flow["func"].get(end) or flow["shift"].get(end)
        cell = any_row["cell"] if any_row else None
        if is_scan_input(end, cell) and end in signoff["shift"]:
            choices = [("shift", "func")]
        else:
            timed = sorted((signoff[mode][end][0], mode) for mode in MODES if end in signoff[mode])
            choices = [(mode, mode) for _, mode in timed]
        for signoff_mode, flow_mode in choices:
            if end in flow[flow_mode]:
                break
        else:
            unpaired.append(("sign-off only", end, "+".join(mode for mode in MODES if end in signoff[mode])))
            continue
        slack, start, check = signoff[signoff_mode][end]
        row = flow[flow_mode][end]
        worst_signoff = min(signoff[mode][end][0] for mode in MODES if end in signoff[mode])
        worst_flow = min(flow[mode][end]["slack"] for mode in MODES if end in flow[mode])
        paired[end] = {
            "class": end_class(end, start, row, macro_pins),
            "pairing": f"{flow_mode}>{signoff_mode}",
            "signoff": slack,
            "flow": row["slack"],
            "gap": slack - row["slack"],
            "worst_gap": worst_signoff - worst_flow,
            "start": start,
        }
    for end in sorted(set(flow["func"]) | set(flow["shift"])):
        if end not in signoff["func"] and end not in signoff["shift"]:
            unpaired.append(("flow only", end, "+".join(mode for mode in MODES if end in flow[mode])))
    return paired, unpaired


# FIGURES
def percentile(values, fraction):
    return values[max(0, math.ceil(fraction * len(values)) - 1)]


def summary(values):
    if not values:
        return "no end"
    values = sorted(values)
    return (f"{len(values):6d} ends  worst {values[0]:7.1f}  1% {percentile(values, 0.01):7.1f}  "
            f"5% {percentile(values, 0.05):7.1f}  median {percentile(values, 0.5):7.1f}")


def pin_kind(end):
    return end.rsplit("/", 1)[1].split("[")[0] if "/" in end else "port"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--known-end", required=True)
    parser.add_argument("--near", type=float, default=40.0)
    parser.add_argument("--margin", type=float, required=True)
    args = parser.parse_args()

    signoff = {}
    macro_pins = set()
    for mode in MODES:
        signoff[mode], pins = read_signoff(os.path.join(args.signoff, "timing", mode, "FF", "sta.tsv"))
        macro_pins |= pins

    results = {}
    for estimate in ESTIMATES:
        flow, others = read_flow(os.path.join(args.folder, f"{estimate}.tsv"), estimate)
        paired, unpaired = pair(signoff, flow, macro_pins)
        if not paired:
            fail(f"no end paired for the {estimate} estimate")
        if args.known_end not in paired:
            fail(f"{args.known_end} is not paired for the {estimate} estimate")
        results[estimate] = (paired, unpaired, others)

    # TABLES
    ends = sorted(set().union(*(results[estimate][0] for estimate in ESTIMATES)))
    with open(os.path.join(args.folder, "gap.tsv"), "w") as table:
        columns = ["endpoint", "class", "startpoint", "pairing", "signoff_ps"]
        for estimate in ESTIMATES:
            columns += [f"{estimate}_ps", f"{estimate}_gap_ps"]
        table.write("\t".join(columns) + "\n")
        for end in ends:
            first = next(results[estimate][0][end] for estimate in ESTIMATES if end in results[estimate][0])
            row = [end, first["class"], first["start"], first["pairing"], f"{first['signoff']:.3f}"]
            for estimate in ESTIMATES:
                entry = results[estimate][0].get(end)
                row += [f"{entry['flow']:.3f}", f"{entry['gap']:.3f}"] if entry else ["", ""]
            table.write("\t".join(row) + "\n")
    with open(os.path.join(args.folder, "unpaired.tsv"), "w") as table:
        table.write("estimate\tside\tendpoint\tmodes\tcheck\n")
        for estimate in ESTIMATES:
            paired, unpaired, others = results[estimate]
            for side, end, modes in unpaired:
                table.write(f"{estimate}\t{side}\t{end}\t{modes}\thold\n")
            for row in others:
                table.write(f"{estimate}\tflow only\t{row['endpoint']}\t{row['mode']}\t{row['check']}\n")

    # REPORT
    lines = [
        f"Hold slack at FF, sign-off against the flow's estimates, in ps. Gap is sign-off minus flow, so a",
        f"negative gap is an end that sign-off finds worse than the flow did.",
        "",
        f"sign-off         {args.signoff}, timing/func/FF and timing/shift/FF: "
        + ", ".join(f"{len(signoff[mode])} {mode} ends" for mode in MODES),
        f"pairing          scan inputs: the flow's func (scan_en free) with sign-off's shift; other ends mode",
        f"                 with mode, in the sign-off mode whose slack is worse",
        f"near margin      ends whose flow estimate is below {args.near:.0f} ps; the repair margin is {args.margin:.0f} ps",
        f"worst of modes   each end's worse sign-off mode against its worse flow mode, as a check on the pairing",
        f"percentiles      nearest rank over the gaps in ascending order",
    ]
    both = [end for end in signoff["func"] if end.endswith("/SI") and end in signoff["shift"]]
    if both:
        spread = max(abs(signoff["func"][end][0] - signoff["shift"][end][0]) for end in both)
        lines.append(f"scan inputs      {len(both)} are timed by sign-off in both modes, which differ by {spread:.1f} at most")
    lines.append("")
    worst_near = {}
    for estimate in ESTIMATES:
        paired, unpaired, others = results[estimate]
        gaps = [entry["gap"] for entry in paired.values()]
        near = {end: entry for end, entry in paired.items() if entry["flow"] < args.near}
        if not near:
            fail(f"no end of the {estimate} estimate lies below {args.near} ps")
        worst_near[estimate] = min(entry["gap"] for entry in near.values())
        lines += [f"== {estimate}", f"paired           {len(paired)}"]
        counts = {}
        for side, end, modes in unpaired:
            counts.setdefault((side, pin_kind(end), modes, "hold"), []).append(end)
        for row in others:
            counts.setdefault(("flow only", pin_kind(row["endpoint"]), row["mode"], row["check"]), []).append(
                row["endpoint"])
        for (side, kind, modes, check), names in sorted(counts.items()):
            lines.append(f"unpaired         {len(names):6d} {side}, {check} at {kind} pins, timed in {modes}, "
                         f"such as {names[0]}")
        lines += [f"all ends         {summary(gaps)}",
                  f"near margin      {summary([entry['gap'] for entry in near.values()])}",
                  f"worst of modes   {summary([entry['worst_gap'] for entry in paired.values()])}",
                  "by class         all ends, then near margin"]
        for name in CLASSES:
            members = {end: entry for end, entry in paired.items() if entry["class"] == name}
            close = [entry["gap"] for end, entry in members.items() if end in near]
            lines.append(f"  {name:15s} {summary([entry['gap'] for entry in members.values()])}")
            lines.append(f"  {'':15s} {summary(close)}")
            if members:
                end = min(members, key=lambda end: members[end]["gap"])
                lines.append(f"  {'':15s} worst at {end}")
        lines.append("worst ends       gap, flow, sign-off, flow>sign-off mode, class, end")
        for end in sorted(paired, key=lambda end: paired[end]["gap"])[:10]:
            entry = paired[end]
            lines.append(f"  {entry['gap']:7.1f} {entry['flow']:7.1f} {entry['signoff']:7.1f}  "
                         f"{entry['pairing']:10s} {entry['class']:15s} {end}")
        lines.append("worst near margin, as above")
        for end in sorted(near, key=lambda end: near[end]["gap"])[:5]:
            entry = near[end]
            lines.append(f"  {entry['gap']:7.1f} {entry['flow']:7.1f} {entry['signoff']:7.1f}  "
                         f"{entry['pairing']:10s} {entry['class']:15s} {end}")
        entry = paired[args.known_end]
        lines += [f"known end        {args.known_end}: flow {entry['flow']:.1f}, sign-off {entry['signoff']:.1f}, "
                  f"gap {entry['gap']:.1f} ({entry['pairing']})", ""]

    repair = min(worst_near["placement"], worst_near["global_route"])
    lines += [
        "== margins",
        f"worst near-margin gap, tree and global route estimates   {repair:.1f}",
        f"worst near-margin gap, extraction after routing          {worst_near['extraction']:.1f}",
    ]
    with open(os.path.join(args.folder, "report.txt"), "w") as report:
        report.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
