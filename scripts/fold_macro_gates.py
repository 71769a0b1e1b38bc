#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)
NET = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*(\s*\[\d+\])?|1'b[01])$")


def connections(body):
    pins = {}
    for match in CONNECTION.finditer(body.strip()):
        pins[match.group(1)] = match.group(2)
    return pins


def spelled(net):
    # An escaped name ends at white space, so it keeps one before the closing parenthesis.
    return net + " " if net.startswith("\\") else net


def net_key(net):
    return re.sub(r"\s+", "", net)


def main():
    parser = argparse.ArgumentParser(description="Fold the macro clock gates of a flat netlist into the macro enables.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", default="sme")
    parser.add_argument("--pin", action="append", required=True, metavar="CELL:CLOCK:ENABLE",
                        help="a macro clock pin and the enable pin that governs every action on its edges")
    parser.add_argument("--gate", default="ICG*", help="cell name pattern of the clock gates")
    parser.add_argument("--gate-pins", default="CLK:ENA:SE:GCLK")
    parser.add_argument("--and-cell", default="AND2x2_ASAP7_75t_R:A:B:Y")
    parser.add_argument("--or-cell", default="OR2x2_ASAP7_75t_R:A:B:Y")
    parser.add_argument("--expect", type=int, help="the number of clock pins that must be folded")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    module = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\b.*?\bendmodule\b", text, flags=re.S)
    if not module:
        sys.exit(f"fold: module {args.top} not found in {args.netlist}")
    if re.search(r"\bmodule\b", text[module.end():]) or re.search(r"\bmodule\b", text[:module.start()]):
        sys.exit("fold: the netlist must hold the top module alone")

    # PINS TO FOLD
    folds = {}
    for item in args.pin:
        parts = item.split(":")
        if len(parts) != 3:
            sys.exit(f"fold: bad pin {item}")
        folds.setdefault(parts[0], []).append((parts[1], parts[2]))
    gate_pattern = re.compile("^" + re.escape(args.gate).replace(r"\*", ".*") + "$")
    gate_clock, gate_enable, gate_test, gate_output = args.gate_pins.split(":")
    and_cell, and_a, and_b, and_y = args.and_cell.split(":")
    or_cell, or_a, or_b, or_y = args.or_cell.split(":")

    # GATES BY THEIR OUTPUT NET
    body = module.group(0)
    gates = {}
    macros = []
    for match in INSTANCE.finditer(body):
        cell, name, pins_text = match.group(1), match.group(2), match.group(3)
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        if gate_pattern.match(cell):
            pins = connections(pins_text)
            if gate_output in pins:
                gates.setdefault(net_key(pins[gate_output]), []).append((name, pins))
        elif cell in folds:
            macros.append(match)

    # REWRITE OF EACH MACRO
    # A gate passes an edge when its enable or test enable is high as the clock rises, and a macro does nothing on an
    # edge of a clock pin whose enable is low. A pin behind a gate therefore takes the gate's clock, and its enable is
    # ANDed with the gate's enable or test enable. A pin clocked any other way is left for the checker as it is.
    wires = []
    added = []
    edits = []
    count = 0
    for match in macros:
        cell, name, pins_text = match.group(1), match.group(2), match.group(3)
        pins = connections(pins_text)
        for clock_pin, enable_pin in folds[cell]:
            if clock_pin not in pins or enable_pin not in pins:
                sys.exit(f"fold: {name} has no pin {clock_pin} or {enable_pin}")
            clock_net = pins[clock_pin]
            drivers = gates.get(net_key(clock_net), [])
            if not drivers:
                print(f"fold: {name}/{clock_pin} is not behind a clock gate, left as it is")
                continue
            if len(drivers) > 1:
                sys.exit(f"fold: {clock_net} has {len(drivers)} gates driving it")
            gate_name, gate = drivers[0]
            for pin in (gate_clock, gate_enable, gate_test):
                if not NET.match(gate.get(pin, "")):
                    sys.exit(f"fold: pin {pin} of {gate_name} is not one net")
            if not NET.match(pins[enable_pin]):
                sys.exit(f"fold: pin {enable_pin} of {name} is not one net")
            count += 1
            opened = f"fold_open_{count}"
            enabled = f"fold_enable_{count}"
            wires.append(f"  wire {opened};\n  wire {enabled};\n")
            added.append(f"  {or_cell} fold_or_{count} (.{or_a}({spelled(gate[gate_enable])}), "
                         f".{or_b}({spelled(gate[gate_test])}), .{or_y}({opened}));\n"
                         f"  {and_cell} fold_and_{count} (.{and_a}({spelled(pins[enable_pin])}), "
                         f".{and_b}({opened}), .{and_y}({enabled}));\n")
            pins[clock_pin] = gate[gate_clock]
            pins[enable_pin] = enabled
            print(f"fold: {name}/{clock_pin} from {gate_name}, {enable_pin} AND ({gate_enable} OR {gate_test})")
        new_body = ",\n".join(f"    .{pin}({spelled(net)})" for pin, net in pins.items())
        edits.append((match.start(3), match.end(3), "\n" + new_body + "\n  "))

    if args.expect is not None and count != args.expect:
        sys.exit(f"fold: {count} clock pins folded, {args.expect} expected")

    for start, end, replacement in sorted(edits, reverse=True):
        body = body[:start] + replacement + body[end:]
    end = body.rfind("endmodule")
    body = body[:end] + "".join(added) + body[end:]

    # Nets are declared ahead of their first use, just after the module header.
    header_end = body.index(");") + 2
    body = body[:header_end] + "\n" + "".join(wires) + body[header_end:]
    with open(args.output, "w") as handle:
        handle.write(text[:module.start()] + body + text[module.end():])
    print(f"fold: {count} clock pins folded")


if __name__ == "__main__":
    main()
