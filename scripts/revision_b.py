#!/usr/bin/env python3
"""Holds the low-power part's revision B to the targets of its clock tree and hold repair.

Each item is a PASS or FAIL line (tab separated, as scripts/verdict.py reads them):
  revision_b.depth                    tree levels no more than the compact part's (make tree-levels)
  revision_b.mean_insertion           sign-off's mean clk arrival at SS no later than the compact part's
  revision_b.skew                     the own script's clk skew at SS no larger than the compact part's
  revision_b.port_offset.GROUP.mean   each input group's capture registers, mean late offset behind the
  revision_b.port_offset.GROUP.latest reference register at FF, and the latest one, no larger than the compact part's
  revision_b.sram_pin.PIN             each macro clock pin at FF no later than in revision A
  revision_b.hold_buffers             at most 2,350 hold buffers
  revision_b.hold_buffers.sram        at most 867 on SRAM inputs
A missing file, row, column or number fails the item that needs it.
"""
import argparse
import csv
import json
import re
import sys

# Revision A's macro clock pins at FF, ps, from make low-power-sram-timing on its signed-off database (record of
# run 37, on a rebuild byte-equal to run 36's): the plan's bound for revision B.
REVISION_A_PINS = {
    "u_accum.bank[0].half[0].u_regfile.u_macro/wclk": 109.5,
    "u_accum.bank[0].half[0].u_regfile.u_macro/rclk": 109.5,
    "u_accum.bank[0].half[1].u_regfile.u_macro/wclk": 111.4,
    "u_accum.bank[0].half[1].u_regfile.u_macro/rclk": 111.7,
    "u_accum.bank[1].half[0].u_regfile.u_macro/wclk": 113.4,
    "u_accum.bank[1].half[0].u_regfile.u_macro/rclk": 113.9,
    "u_accum.bank[1].half[1].u_regfile.u_macro/wclk": 114.7,
    "u_accum.bank[1].half[1].u_regfile.u_macro/rclk": 115.1,
    "u_staging.bank[0].u_sram.u_macro/clk": 102.7,
    "u_staging.bank[1].u_sram.u_macro/clk": 104.2,
}
HOLD_BUFFERS = 2350
SRAM_HOLD_BUFFERS = 867
GROUPS = ("rf_rd_data", "rf_rd_gnt", "rf_wr_ready", "disp")


class Missing(Exception):
    pass


def table(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        raise Missing(f"missing input {path}: {error.strerror}")
    if not rows:
        raise Missing(f"{path} has no rows")
    return rows


def number(text, where):
    try:
        return float(text)
    except (TypeError, ValueError):
        raise Missing(f"{where}: '{text}' is no number")


def depth(folder):
    levels = table(f"{folder}/levels_SS.tsv")
    return max(int(number(row.get("level"), f"{folder}/levels_SS.tsv level")) for row in levels)


def offsets(folder):
    found = {}
    for row in table(f"{folder}/ports_FF.tsv"):
        found[row.get("group")] = (number(row.get("offset_late_mean_ps"), f"{folder} {row.get('group')}"),
                                   number(row.get("offset_late_max_ps"), f"{folder} {row.get('group')}"))
    return found


def mean_insertion(report):
    try:
        with open(report) as handle:
            checks = json.load(handle)["checks"]
    except (OSError, ValueError, KeyError) as error:
        raise Missing(f"sign-off report {report} not read: {error}")
    for item in checks.get("clocks", {}).get("items", []):
        if item.get("name") == "port_skew/func/SS/clk":
            match = re.search(r"mean (\d+\.\d+)", item.get("text", ""))
            if match:
                return float(match.group(1)) * 1000.0
    raise Missing(f"{report} has no port_skew/func/SS/clk item with a mean")


def own_skew(items):
    try:
        with open(items) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if len(fields) == 4 and fields[1] == "clock_tree.clk.skew":
                    return number(fields[2], items)
    except OSError as error:
        raise Missing(f"missing input {items}: {error.strerror}")
    raise Missing(f"{items} has no clock_tree.clk.skew item")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--part", required=True, help="revision B's check folder (tree_levels, clock_tree, ...)")
    parser.add_argument("--reference", required=True, help="the compact part's check folder")
    parser.add_argument("--signoff", required=True, help="revision B's sign-off report.json")
    parser.add_argument("--reference-signoff", required=True, help="the compact part's sign-off report.json")
    parser.add_argument("--items", required=True, help="file of PASS/FAIL lines to write")
    args = parser.parse_args()

    items = []

    def judge(key, passed, figure, message):
        items.append(("PASS" if passed else "FAIL", key, figure, message))

    def attempt(key, function):
        try:
            function()
        except Missing as error:
            items.append(("FAIL", key, "", str(error)))

    def tree():
        ours, theirs = depth(f"{args.part}/tree_levels"), depth(f"{args.reference}/tree_levels")
        judge("revision_b.depth", ours <= theirs, str(ours), f"clk tree levels, the compact part's {theirs}")
    attempt("revision_b.depth", tree)

    def insertion():
        ours, theirs = mean_insertion(args.signoff), mean_insertion(args.reference_signoff)
        judge("revision_b.mean_insertion", ours <= theirs, f"{ours:.1f}",
              f"sign-off's mean clk arrival at SS, ps, the compact part's {theirs:.1f}")
    attempt("revision_b.mean_insertion", insertion)

    def skew():
        ours = own_skew(f"{args.part}/clock_tree/eco.items")
        theirs = own_skew(f"{args.reference}/clock_tree/eco.items")
        judge("revision_b.skew", ours <= theirs, f"{ours:.1f}",
              f"spread of the late clk arrivals at SS (own script), ps, the compact part's {theirs:.1f}")
    attempt("revision_b.skew", skew)

    def ports():
        ours, theirs = offsets(f"{args.part}/tree_levels"), offsets(f"{args.reference}/tree_levels")
        for group in GROUPS:
            if group not in ours or group not in theirs:
                raise Missing(f"no row of the port group {group}")
            for index, side in ((0, "mean"), (1, "latest")):
                judge(f"revision_b.port_offset.{group}.{side}", ours[group][index] <= theirs[group][index],
                      f"{ours[group][index]:+.1f}",
                      f"{side} late capture behind the reference register at FF, ps, "
                      f"the compact part's {theirs[group][index]:+.1f}")
    attempt("revision_b.port_offset", ports)

    def pins():
        rows = {row.get("clock_pin"): row for row in table(f"{args.part}/sram_timing/lead_FF.tsv")}
        for pin, bound in REVISION_A_PINS.items():
            if pin not in rows:
                raise Missing(f"no arrival of {pin}")
            arrival = number(rows[pin].get("arrival_ps"), pin)
            judge(f"revision_b.sram_pin.{pin}", arrival <= bound, f"{arrival:.1f}",
                  f"macro clock pin at FF, ps, revision A's {bound:.1f}")
    attempt("revision_b.sram_pin", pins)

    def hold():
        classes = table(f"{args.part}/hold_buffers/classes.tsv")
        sram = sum(1 for row in classes if row.get("class") == "SRAM input")
        judge("revision_b.hold_buffers", len(classes) <= HOLD_BUFFERS, str(len(classes)),
              f"hold buffers, at most {HOLD_BUFFERS:,}")
        judge("revision_b.hold_buffers.sram", sram <= SRAM_HOLD_BUFFERS, str(sram),
              f"hold buffers on SRAM inputs, at most {SRAM_HOLD_BUFFERS}")
    attempt("revision_b.hold_buffers", hold)

    with open(args.items, "w") as handle:
        for status, key, figure, message in items:
            handle.write(f"{status}\t{key}\t{figure}\t{message}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
