#!/usr/bin/env python3
"""Compares a part's clock files with another part's.

The hand-off views hold, for each corner, the clock arrival at each clock's reference register, the register that
the port delays count from (sme_ss_clocks.tsv and sme_ff_clocks.tsv, written by flow/views.tcl). A part is a
drop-in for a top balanced to another part where that arrival differs by no more than the limit, early against
early and late against late, at SS and at FF. Any missing file, clock, column or number fails the check.
"""
import argparse
import csv
import sys

CORNERS = ("ss", "ff")
COLUMNS = ("clock", "reference_pin", "early_ps", "late_ps")


def read_clocks(folder, corner):
    path = f"{folder}/sme_{corner}_clocks.tsv"
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle, delimiter="\t"))
    except OSError as error:
        raise SystemExit(f"clock_files: missing input {path}: {error.strerror}")
    if not rows or tuple(rows[0]) != COLUMNS:
        raise SystemExit(f"clock_files: {path} does not start with the columns {' '.join(COLUMNS)}")
    clocks = {}
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(COLUMNS):
            raise SystemExit(f"clock_files: {path} line {number} not understood: {row}")
        try:
            clocks[row[0]] = (row[1], float(row[2]), float(row[3]))
        except ValueError:
            raise SystemExit(f"clock_files: {path} line {number} not understood: {row}")
    return clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("part", help="views folder of the part under check")
    parser.add_argument("reference", help="views folder of the part that the top was balanced to")
    parser.add_argument("--clock", action="append", required=True, help="clock to compare (repeat for more)")
    parser.add_argument("--limit", type=float, required=True, help="largest difference, ps")
    args = parser.parse_args()

    failed = 0
    print(f"{'clock':6} {'corner':6} {'side':5} {'part_ps':>9} {'reference_ps':>12} {'difference':>10}  status")
    for corner in CORNERS:
        part = read_clocks(args.part, corner)
        reference = read_clocks(args.reference, corner)
        for clock in args.clock:
            for name, clocks in (("part", part), ("reference", reference)):
                if clock not in clocks:
                    raise SystemExit(f"clock_files: the {name}'s {corner} clock file has no clock {clock}")
            for side, index in (("early", 1), ("late", 2)):
                ours, theirs = part[clock][index], reference[clock][index]
                difference = ours - theirs
                status = "PASS" if abs(difference) <= args.limit else "FAIL"
                failed += status == "FAIL"
                print(f"{clock:6} {corner.upper():6} {side:5} {ours:9.1f} {theirs:12.1f} {difference:+10.1f}  {status}")
    for corner in CORNERS:
        for clock in args.clock:
            print(f"reference {clock} {corner.upper()}: part {read_clocks(args.part, corner)[clock][0]}, "
                  f"reference {read_clocks(args.reference, corner)[clock][0]}")
    if failed:
        print(f"clock_files: FAIL, {failed} arrivals differ by more than {args.limit:g} ps")
        return 1
    print(f"clock_files: PASS, every arrival within {args.limit:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
