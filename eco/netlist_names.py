#!/usr/bin/env python3
import argparse
import re
import sys

# [[u_ahb.reg_req.QN]] or [[u_ahb.reg_wdata[31:0].QN]]: a register or cell by its RTL name, and one of its pins
PLACEHOLDER = re.compile(r"\[\[([^\]\[]+(?:\[\d+(?::\d+)?\])?)\.(\w+)\]\]")
RANGE = re.compile(r"(.*)\[(\d+):(\d+)\]")
INSTANCE = re.compile(r"^\s*\w+\s+\\(\S+)\s+\(")


def read_instances(path):
    instances = {}
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match:
                name = match.group(1)
                # Synthesis appends the register's cell type after a dollar sign.
                instances.setdefault(name.split("$")[0], []).append(name)
    return instances


def main():
    parser = argparse.ArgumentParser(description="Fill the RTL names of a bind file with a netlist's instances.")
    parser.add_argument("netlist")
    parser.add_argument("template")
    args = parser.parse_args()

    instances = read_instances(args.netlist)
    faults = []

    def instance(name):
        found = instances.get(name, [])
        if len(found) != 1:
            faults.append(f"{name}: {len(found)} instances in {args.netlist}")
            return f"\\{name} "
        return f"\\{found[0]} "

    def fill(match):
        path, pin = match.group(1), match.group(2)
        bits = RANGE.fullmatch(path)
        if not bits:
            return f"{instance(path)}.{pin}"
        base, high, low = bits.group(1), int(bits.group(2)), int(bits.group(3))
        step = -1 if high >= low else 1
        return "{" + ", ".join(f"{instance(f'{base}[{i}]')}.{pin}" for i in range(high, low + step, step)) + "}"

    with open(args.template) as handle:
        text = PLACEHOLDER.sub(fill, handle.read())
    if "[[" in text:
        faults.append(f"a placeholder of {args.template} was not read")
    if faults:
        for fault in faults:
            print(f"netlist_names: {fault}", file=sys.stderr)
        return 1
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
