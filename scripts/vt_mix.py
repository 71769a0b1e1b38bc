#!/usr/bin/env python3
import argparse
import os
import re
import sys

# Counted like sign-off's placed_cells: fill, decap and tap cells are left out, and so are the
# SRAM macros, which have no threshold flavor.
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")
FLAVOR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")


def masters_from_def(path):
    masters = []
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    masters.append(match.group(2))
    return masters


def masters_from_verilog(path):
    with open(path) as handle:
        text = handle.read()
    return re.findall(r"^\s*(\w+_ASAP7_75t_\w+|fake\w+)\s+\S+\s*\(", text, flags=re.M)


def main():
    parser = argparse.ArgumentParser(description="Threshold-voltage mix of the standard cells of a DEF or netlist.")
    parser.add_argument("design", help="a .def or a Verilog netlist")
    parser.add_argument("--slvt-max", type=float, default=28.0)
    parser.add_argument("--rvt-min", type=float, default=35.0)
    parser.add_argument("--items", help="write PASS/FAIL items here")
    parser.add_argument("--key", default="vt_mix")
    args = parser.parse_args()

    if not os.path.isfile(args.design):
        print(f"vt_mix: no design {args.design}", file=sys.stderr)
        return 1
    masters = masters_from_def(args.design) if args.design.endswith(".def") else masters_from_verilog(args.design)
    counts = {"SL": 0, "L": 0, "R": 0, "SRAM": 0}
    other = {}
    for master in masters:
        if PHYSICAL.match(master):
            continue
        match = FLAVOR.search(master)
        if match:
            counts[match.group(1)] += 1
        else:
            other[master] = other.get(master, 0) + 1
    total = sum(counts.values())
    if total == 0:
        print(f"no standard cells found in {args.design}", file=sys.stderr)
        return 1

    slvt = 100.0 * counts["SL"] / total
    rvt = 100.0 * counts["R"] / total
    lvt = 100.0 * counts["L"] / total

    # FIGURES
    print(f"{'flavor':8} {'cells':>8} {'share':>7}")
    for name, key in (("SLVT", "SL"), ("LVT", "L"), ("RVT", "R"), ("SRAM", "SRAM")):
        print(f"{name:8} {counts[key]:8} {100.0 * counts[key] / total:6.2f}%")
    print(f"{'total':8} {total:8}")
    for master, count in sorted(other.items()):
        print(f"not counted: {count} x {master}")

    items = [
        ("PASS" if slvt <= args.slvt_max else "FAIL", f"{args.key}.slvt", f"{slvt:.2f}",
         f"SLVT {counts['SL']} of {total} cells, limit {args.slvt_max:g}%"),
        ("PASS" if rvt >= args.rvt_min else "FAIL", f"{args.key}.rvt", f"{rvt:.2f}",
         f"RVT {counts['R']} of {total} cells, at least {args.rvt_min:g}%; LVT {lvt:.2f}%"),
    ]
    if args.items:
        with open(args.items, "w") as handle:
            for item in items:
                handle.write("\t".join(item) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
