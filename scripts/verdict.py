#!/usr/bin/env python3
import argparse
import fnmatch
import sys


def read_items(paths):
    items = []
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            items.append(["FAIL", "run", "", f"no result file: {error.strerror} ({path})"])
            continue
        with handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if len(fields) == 4 and fields[0] in ("PASS", "FAIL"):
                    items.append(fields)
    return items


def read_pending(path):
    rows = []
    try:
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                if not text or text.startswith("#"):
                    continue
                key, _, reason = text.partition(" ")
                if ":" not in key:
                    rows.append((key, reason.strip()))
    except FileNotFoundError:
        pass
    return rows


def main():
    parser = argparse.ArgumentParser(description="Judge the items of one of the project's own checks.")
    parser.add_argument("check", help="key prefix of the check, such as floorplan")
    parser.add_argument("items", nargs="+", help="files of PASS/FAIL lines, tab separated")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    items = read_items(args.items)
    rows = [row for row in read_pending(args.pending)
            if row[0] == args.check or row[0].startswith(args.check + ".")]
    if not items:
        items.append(["FAIL", args.check + ".run", "", "the check printed no result"])

    # PENDING ROWS
    counts = {"PASS": 0, "OPEN": 0, "FAIL": 0}
    used = set()
    for status, key, figure, message in items:
        if status == "FAIL":
            for row_key, reason in rows:
                if fnmatch.fnmatchcase(key, row_key):
                    status = "OPEN"
                    message = f"{message} [pending: {reason}]"
                    used.add(row_key)
                    break
        counts[status] += 1
        print(f"{status:5} {key:36} {figure:>12}  {message}")
    for row_key, reason in rows:
        if row_key not in used:
            counts["FAIL"] += 1
            print(f"FAIL  {row_key:36} {'':>12}  pending row matches nothing that fails: remove it")

    verdict = "FAIL" if counts["FAIL"] else "OPEN" if counts["OPEN"] else "PASS"
    print(f"{args.check}: {verdict} ({counts['PASS']} passed, {counts['OPEN']} open, {counts['FAIL']} failed)")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
