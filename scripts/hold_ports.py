#!/usr/bin/env python3
import argparse
import math
import os
import statistics
import sys

INSTANCES = 32
GROUPS = ("rf_rd_data", "disp_instr", "ahb_")


def fail(message):
    sys.exit(f"hold_ports: {message}")


def read_paths(path):
    columns = ["buffer", "class", "cell", "area_um2", "start", "end", "mode", "slack_ps", "bare_slack_ps", "skew_ps",
               "timed_skew_ps", "delay_ps", "power_uw"]
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    paths = {}
    with open(path) as table:
        if table.readline().rstrip("\n").split("\t") != columns:
            fail(f"{path}: not a table of classed hold buffers")
        for number, line in enumerate(table, 2):
            row = dict(zip(columns, line.rstrip("\n").split("\t")))
            if len(row) != len(columns):
                fail(f"{path}:{number}: row not understood")
            if row["class"] != "port":
                continue
            if "/" in row["start"]:
                fail(f"{path}:{number}: port buffer {row['buffer']} on a path that starts at {row['start']}")
            try:
                buffer = tuple(float(row[name]) for name in ("delay_ps", "area_um2", "power_uw"))
                slack, bare = float(row["slack_ps"]), float(row["bare_slack_ps"])
            except ValueError:
                fail(f"{path}:{number}: row not understood")
            entry = paths.setdefault((row["start"], row["end"]), {"bare": bare, "slack": slack, "buffers": []})
            entry["buffers"].append(buffer)
    if not paths:
        fail(f"no port buffer in {path}")
    return paths


# Buffers a path keeps when its bare slack is raised by the input delay: the slowest first, until the repair target
# is reached again.
def kept(entry, delay, target):
    need = target - (entry["bare"] + delay)
    count = 0
    for buffer_delay in sorted((buffer[0] for buffer in entry["buffers"]), reverse=True):
        if need <= 0:
            break
        need -= buffer_delay
        count += 1
    return count


def group(start):
    for prefix in GROUPS:
        if start.startswith(prefix):
            return prefix
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--delays", type=float, nargs="+", required=True)
    args = parser.parse_args()
    paths = read_paths(os.path.join(args.folder, "classes.tsv"))
    buffers = [buffer for entry in paths.values() for buffer in entry["buffers"]]

    full = max(args.margin - entry["bare"] for entry in paths.values())
    clean = max(-entry["bare"] for entry in paths.values())
    delays = sorted(set([0.0] + args.delays + [math.ceil(clean * 10) / 10, math.ceil(full * 10) / 10]))
    modelled = sum(kept(entry, 0.0, args.margin) for entry in paths.values())

    lines = [
        f"Port hold buffers of {args.folder}, against a minimum input delay at every input port",
        "",
        f"port buffers     {len(buffers)} on {len(paths)} paths, {sum(b[1] for b in buffers):.2f} um2, "
        f"{sum(b[2] for b in buffers):.1f} uW at TT in the workload",
        f"repair target    {args.margin:.0f} ps of hold slack at FF, on the flow's extracted parasitics",
        f"method           A minimum input delay of d ps adds d ps to the bare slack of every path from an input port.",
        f"                 A path whose bare slack plus d reaches the repair target loses all its buffers (saved).",
        f"                 A path still short keeps its slowest buffers until the target is reached again (kept,",
        f"                 a model that gives {modelled} of the {len(buffers)} buffers at d = 0, the rest being the",
        f"                 repair's overshoot). Lack is the hold that a path would still miss at 0 ps without buffers.",
        f"                 Each buffer counts once, under its worst path, and the load change when a buffer goes",
        f"                 is left out.",
        "",
        f"{'d ps':>6} {'paths':>6} {'saved':>6} {'um2':>7} {'uW':>7} {'mW x32':>7} {'kept':>6} "
        f"{'short':>6} {'lack med':>8} {'worst':>6}",
    ]
    for delay in delays:
        saved = [buffer for entry in paths.values() if entry["bare"] + delay >= args.margin
                 for buffer in entry["buffers"]]
        lacking = [-(entry["bare"] + delay) for entry in paths.values() if entry["bare"] + delay < 0]
        lines.append(
            f"{delay:6.1f} {sum(1 for entry in paths.values() if entry['bare'] + delay >= args.margin):6d} "
            f"{len(saved):6d} {sum(b[1] for b in saved):7.2f} {sum(b[2] for b in saved):7.1f} "
            f"{sum(b[2] for b in saved) * INSTANCES / 1000:7.2f} "
            f"{sum(kept(entry, delay, args.margin) for entry in paths.values()):6d} {len(lacking):6d} "
            + (f"{statistics.median(lacking):8.1f} {max(lacking):6.1f}" if lacking else f"{'-':>8} {'-':>6}"))
    lines += [
        "",
        "paths: paths that meet the target with no buffer. saved: buffers on them, with their area and power",
        "per instance and over 32 instances. kept: modelled buffers still needed. short: paths that would miss",
        "hold at 0 ps without buffers, with the median and worst lack in ps.",
        f"{clean:.1f} ps is the least delay at which no port path misses hold without buffers, and {full:.1f} ps the",
        "least at which every port path meets the repair target without them.",
        "",
        f"{'port':12s} {'paths':>6} {'buffers':>8} {'bare med':>8} {'worst':>6} {'d for none':>10}",
    ]
    for name in GROUPS + ("other",):
        members = [entry for (start, _), entry in paths.items() if group(start) == name]
        if not members:
            continue
        bares = [entry["bare"] for entry in members]
        lines.append(f"{name + ('*' if name != 'other' else ''):12s} {len(members):6d} "
                     f"{sum(len(entry['buffers']) for entry in members):8d} {statistics.median(bares):8.1f} "
                     f"{min(bares):6.1f} {args.margin - min(bares):10.1f}")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
