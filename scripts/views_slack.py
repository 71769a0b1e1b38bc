#!/usr/bin/env python3
import argparse
import json
import re
import sys

# Slacks of paths, as sign-off names them. Pulse width and period checks are not path slacks and are left out.
CHECKS = {"max": ("setup", "output_setup", "recovery"), "min": ("hold", "output_hold", "removal")}


def standalone(mode, path, items):
    """The written file must read in any timer: no helper, no branch, no environment, every port delay on the tree."""
    with open(path) as handle:
        text = handle.read()
    problems = []
    for line in text.splitlines():
        if re.match(r"\s*(source|if)\b", line) or re.search(r"env\(|SIGNOFF_", line):
            problems.append(line.strip())
        elif re.match(r"set_(input|output)_delay ", line) and "-reference_pin" not in line:
            problems.append(line.strip())
    if mode == "func":
        for port in ("scan_en", "test_mode"):
            if f"set_case_analysis 0 [get_ports {{{port}}}]" not in text.splitlines():
                problems.append(f"no case analysis 0 on {port}")
    items.append(("FAIL" if problems else "PASS", f"views_sdc.{mode}.standalone", str(len(problems)),
                  "; ".join(problems[:3]) if problems else "no source, branch or environment; ports count from the tree"))
    periods = [float(value) for value in re.findall(r"^create_clock .*-period ([-\d.e]+)", text, re.M)]
    if not periods:
        raise ValueError(f"{path} creates no clock")
    return periods[0]


def own_slacks(path):
    """Worst slack in ps by side and check, over all clocks, from the table of one timing session."""
    worst = {}
    with open(path) as handle:
        for line in handle:
            side, check, clock, slack, endpoint = line.rstrip("\n").split("\t")
            if side == "side":
                continue
            key = (side, check)
            if key not in worst or float(slack) < worst[key][0]:
                worst[key] = (float(slack), f"{endpoint} on {clock}")
    return worst


def signoff_slacks(path, mode, corner):
    with open(path) as handle:
        report = json.load(handle)
    found = {}
    for item in report["checks"]["slack"]["items"]:
        match = re.match(r"(\w+)/(\w+)/(\w+)$", item["name"])
        if not match or match.group(2, 3) != (mode, corner):
            continue
        value = re.match(r"(-?[\d.]+(?:e-?\d+)?) ns", item["text"])
        if not value:
            raise ValueError(f"sign-off item {item['name']} has no slack: {item['text']}")
        found[match.group(1)] = 1000 * float(value.group(1))
    return found


def main():
    parser = argparse.ArgumentParser(description="Compare the slack of the written constraints with sign-off's.")
    parser.add_argument("--signoff", required=True, help="report.json of a sign-off run with the slack check")
    parser.add_argument("--sdc", nargs="+", required=True, metavar="MODE=FILE")
    parser.add_argument("--slacks", nargs="+", required=True, metavar="MODE/CORNER=FILE")
    parser.add_argument("--share", type=float, default=0.02, help="allowed difference, as a share of the period")
    parser.add_argument("--items", required=True)
    args = parser.parse_args()

    items = []
    try:
        periods = {}
        for entry in args.sdc:
            mode, path = entry.split("=", 1)
            periods[mode] = standalone(mode, path, items)
        for entry in args.slacks:
            scene, path = entry.split("=", 1)
            mode, corner = scene.split("/")
            own = own_slacks(path)
            theirs = signoff_slacks(args.signoff, mode, corner)
            limit = args.share * periods[mode]
            for side, checks in CHECKS.items():
                for check in checks:
                    name = f"views_sdc.{mode}.{corner}.{check}"
                    if (side, check) not in own and check not in theirs:
                        continue
                    if (side, check) not in own or check not in theirs:
                        where = "this session" if (side, check) not in own else "sign-off"
                        items.append(("FAIL", name, "", f"no {check} slack from {where}"))
                        continue
                    slack, where = own[(side, check)]
                    gap = slack - theirs[check]
                    status = "PASS" if abs(gap) <= limit else "FAIL"
                    items.append((status, name, f"{slack:.1f}", f"sign-off {theirs[check]:.1f} ps, difference "
                                  f"{gap:+.1f} ps, limit {limit:.2f} ps; worst at {where}"))
            unknown = sorted(set(own) - {(side, check) for side, checks in CHECKS.items() for check in checks})
            if unknown:
                items.append(("FAIL", f"views_sdc.{mode}.{corner}.checks", "", f"checks that sign-off does not name: {unknown}"))
    except (OSError, ValueError, KeyError) as error:
        items.append(("FAIL", "views_sdc.run", "", f"{type(error).__name__}: {error}"))

    with open(args.items, "w") as handle:
        for item in items:
            handle.write("\t".join(item) + "\n")
    return 1 if any(item[0] == "FAIL" for item in items) else 0


if __name__ == "__main__":
    sys.exit(main())
