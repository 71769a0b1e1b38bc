#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
import tomllib
from bisect import bisect_left

SETUP_TYPES = ("setup_rising", "recovery_rising")
HOLD_TYPES = ("hold_rising", "removal_rising")
DELAY_TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")
CONSTRAINT_TABLES = ("rise_constraint", "fall_constraint")
TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[^\s(){}:;,"]+|[(){}:;,]', re.S)


class ViewError(Exception):
    pass


# LIBERTY
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    with open(path) as handle:
        tokens = [token.strip('"') if token.startswith('"') else token for token in TOKEN.findall(handle.read())
                  if not token.startswith("/*") and token != "\\\n"]
    position = 0

    def take_until(closing):
        nonlocal position
        words = []
        while tokens[position] != closing:
            if tokens[position] != ",":
                words.append(tokens[position])
            position += 1
        position += 1
        return words

    def read_body(group):
        nonlocal position
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] not in (";", "}"):
                    value.append(tokens[position])
                    position += 1
                position += tokens[position] == ";"
                group.attributes[name] = " ".join(value)
            elif tokens[position] == "(":
                position += 1
                args = take_until(")")
                if tokens[position] == "{":
                    position += 1
                    child = Group(name, args)
                    read_body(child)
                    group.groups.append(child)
                else:
                    position += tokens[position] == ";"
                    group.attributes[name] = args
            else:
                raise ViewError(f"{path}: unexpected '{tokens[position]}' after {name}")
        position += 1

    if tokens[:2] != ["library", "("]:
        raise ViewError(f"{path}: no library group")
    try:
        position = 2
        library = Group("library", take_until(")"))
        position += 1
        read_body(library)
    except IndexError:
        raise ViewError(f"{path}: ends inside a group") from None
    return library


def numbers(text):
    text = ",".join(text) if isinstance(text, list) else text
    return [float(value) for value in text.replace(" ", "").split(",") if value]


def interpolate(index, values, at):
    if len(values) == 1:
        return values[0]
    k = min(max(bisect_left(index, at), 1), len(index) - 1)
    low, high = index[k - 1], index[k]
    return values[k - 1] + (values[k] - values[k - 1]) * (at - low) / (high - low)


class Table:
    """A one- or two-dimensional table, as rows along index_1."""

    def __init__(self, group, templates):
        template = templates.get(group.name(), {})
        self.index_1 = numbers(group.attributes.get("index_1", template.get("index_1", "")))
        self.index_2 = numbers(group.attributes.get("index_2", template.get("index_2", "")))
        rows = [numbers(row) for row in group.attributes.get("values", [])]
        if len(rows) == 1 and not self.index_2:
            rows = [[value] for value in rows[0]]
        if not rows or len(rows) != max(len(self.index_1), 1) \
                or any(len(row) != max(len(self.index_2), 1) for row in rows):
            raise ViewError(f"a {group.kind} table does not match its indices")
        self.rows = rows

    def at(self, first, second):
        return interpolate(self.index_1, [interpolate(self.index_2, row, second) for row in self.rows], first)

    def entries(self):
        for i, row in enumerate(self.rows):
            for j, value in enumerate(row):
                yield (self.index_1[i] if self.index_1 else 0.0), (self.index_2[j] if self.index_2 else 0.0), value


class Model:
    """Ports and arcs of the block's cell in a timing model. Arcs are keyed by pin, related pin, timing type, sense
    and side: the models put early times in the groups that carry an sdf_cond, and late times in the others."""

    def __init__(self, path, cell_name):
        library = read_liberty(path)
        templates = {template.name(): template.attributes for template in library.children("lu_table_template")}
        ranges = {}
        for bus_type in library.children("type"):
            ranges[bus_type.name()] = tuple(int(bus_type.attributes[key]) for key in ("bit_from", "bit_to", "bit_width"))
        cells = [cell for cell in library.children("cell") if cell.name() == cell_name]
        if len(cells) != 1:
            raise ViewError(f"{path}: no cell {cell_name}")
        self.ports = {}
        self.buses = {}
        self.arcs = {}
        pins = [(pin, pin.attributes.get("direction")) for pin in cells[0].children("pin")]
        for bus in cells[0].children("bus"):
            if bus.attributes.get("bus_type") not in ranges:
                raise ViewError(f"{path}: bus {bus.name()} has no type")
            self.buses[bus.name()] = ranges[bus.attributes["bus_type"]]
            pins += [(pin, pin.attributes.get("direction", bus.attributes.get("direction"))) for pin in bus.children("pin")]
        for pin, direction in pins:
            self.ports[pin.name()] = direction
            for timing in pin.children("timing"):
                attributes = timing.attributes
                key = (pin.name(), attributes.get("related_pin", ""), attributes.get("timing_type", "combinational"),
                       attributes.get("timing_sense", ""), "early" if "sdf_cond" in attributes else "late")
                if key in self.arcs:
                    raise ViewError(f"{path}: two timing groups for {' '.join(key)}")
                try:
                    self.arcs[key] = {table.kind: Table(table, templates) for table in timing.groups}
                except ViewError as error:
                    raise ViewError(f"{path}: {' '.join(key)}: {error}") from None


# LEF AND NETLIST
def read_lef(path, macro_name):
    ports = {}
    inside = False
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro_name
            elif inside and words[0] == "PIN":
                pin = words[1]
                ports[pin] = None
            elif inside and pin and words[0] == "DIRECTION":
                ports[pin] = words[1].lower()
            elif inside and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                del ports[pin]
                pin = None
            elif inside and pin and words[:2] == ["END", pin]:
                pin = None
    if not ports:
        raise ViewError(f"{path}: no macro {macro_name} with signal pins")
    return ports


def read_netlist(path, module_name):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    match = re.search(r"\bmodule\s+" + re.escape(module_name) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise ViewError(f"{path}: no module {module_name}")
    ports = {}
    buses = {}
    declaration = re.compile(r"\b(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);")
    for direction, first, last, names in declaration.findall(match.group(1)):
        for name in (name.strip() for name in names.split(",")):
            if not first:
                ports[name] = direction
                continue
            first, last = int(first), int(last)
            buses[name] = (first, last, abs(first - last) + 1)
            for bit in range(min(first, last), max(first, last) + 1):
                ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise ViewError(f"{path}: module {module_name} declares no ports")
    return ports, buses


def bus_ranges(ports):
    bits = {}
    for port in ports:
        match = re.match(r"(.+)\[(\d+)\]$", port)
        if match:
            bits.setdefault(match.group(1), []).append(int(match.group(2)))
    return {bus: (max(found), min(found), len(found)) for bus, found in bits.items()}


# CONSTRAINTS
def read_constraints(path):
    """Clocks, port delays and loads of a written SDC, in which each command names one object."""
    clocks = {}
    delays = []
    loads = {}
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        command = line.split(maxsplit=1)[0] if line.strip() else "#"
        if command == "create_clock":
            match = re.match(r"create_clock -name (\S+) -period ([-\d.e]+) ", line)
            if not match:
                raise ViewError(f"{path}: unread clock: {line}")
            clocks.setdefault(match.group(1), {})["period"] = float(match.group(2))
        elif command == "set_clock_uncertainty":
            match = re.match(r"set_clock_uncertainty -(setup|hold) ([-\d.e]+) (\S+)$", line)
            if not match:
                raise ViewError(f"{path}: unread uncertainty: {line}")
            clocks.setdefault(match.group(3), {})[match.group(1)] = float(match.group(2))
        elif command in ("set_input_delay", "set_output_delay"):
            match = re.match(r"set_(input|output)_delay ([-\d.e]+) -clock \[get_clocks \{(\S+)\}\] -(min|max) "
                             r"(?:-add_delay )?-reference_pin \[get_pins \{([^}]+)\}\] \[get_ports \{([^}]+)\}\]$", line)
            if not match:
                raise ViewError(f"{path}: unread port delay, or one without a reference pin: {line}")
            kind, value, clock, side, reference, port = match.groups()
            delays.append((kind, side, port, clock, float(value)))
        elif command == "set_load":
            match = re.match(r"set_load -pin_load ([-\d.e]+) \[get_ports \{([^}]+)\}\]$", line)
            if not match:
                raise ViewError(f"{path}: unread load: {line}")
            loads[match.group(2)] = float(match.group(1))
    for name, clock in clocks.items():
        if not {"period", "setup", "hold"} <= clock.keys():
            raise ViewError(f"{path}: clock {name} lacks a period or an uncertainty")
    return clocks, delays, loads


def read_insertion(path):
    """Clock, reference pin, and the early and late arrival at that pin in ps."""
    arrivals = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] in ("clock", ""):
                continue
            if len(fields) != 4:
                raise ViewError(f"{path}: unread line: {line.strip()}")
            arrivals[fields[0]] = {"early": float(fields[2]), "late": float(fields[3])}
    return arrivals


def unread_ports(path):
    """Ports that the sign-off configuration lists as unread inputs, as inserted scan ports or as held scan controls."""
    with open(path, "rb") as handle:
        settings = tomllib.load(handle)
    names = []
    for entry in settings.get("allow", []):
        if entry.get("what") == "unread_input":
            names += entry.get("names", [])
    for entry in settings.get("inserted", []):
        names += entry.get("ports", []) + list(entry.get("hold", {}))
    return names


def matches(port, names):
    bus = port.split("[")[0]
    return any(port == name or bus == name or fnmatch.fnmatchcase(port, name.replace("[", "[[]")) for name in names)


# PORTS
def compare_ports(label, ports, buses, netlist_ports, netlist_buses, items):
    buses, netlist_buses = ({bus: (max(first, last), min(first, last), width) for bus, (first, last, width) in table.items()}
                            for table in (buses, netlist_buses))
    missing = sorted(set(netlist_ports) - set(ports))
    extra = sorted(set(ports) - set(netlist_ports))
    turned = sorted(port for port in set(ports) & set(netlist_ports) if ports[port] != netlist_ports[port])
    resized = sorted(bus for bus in set(buses) | set(netlist_buses) if buses.get(bus) != netlist_buses.get(bus))
    problems = [f"{text} {len(names)} ({', '.join(names[:4])})" for text, names in
                (("missing", missing), ("extra", extra), ("other direction", turned), ("other range", resized)) if names]
    items.append(("FAIL" if problems else "PASS", f"views.ports.{label}", str(len(ports)),
                  "; ".join(problems) or "same ports, directions and bus ranges as the netlist"))


# FF AGAINST SS
def compare_corners(slow, fast, items):
    unpaired = sorted(" ".join(key) for key in set(slow.arcs) ^ set(fast.arcs))
    items.append(("FAIL" if unpaired else "PASS", "views.corners.arcs", str(len(unpaired)),
                  "in one model only: " + "; ".join(unpaired[:4]) if unpaired else "every arc has a twin"))

    # Delays and transitions compare entry by entry, the FF table read at the SS table's indices.
    worst, where = None, ""
    for key, tables in slow.arcs.items():
        for kind in DELAY_TABLES:
            if kind in tables and kind in fast.arcs.get(key, {}):
                for first, second, value in tables[kind].entries():
                    gap = fast.arcs[key][kind].at(first, second) - value
                    if worst is None or gap > worst:
                        worst, where = gap, f"{' '.join(key)} {kind} at {first:g}, {second:g}"
    if worst is None:
        items.append(("FAIL", "views.corners.delays", "", "no delay to compare"))
    else:
        items.append(("PASS" if worst < 0 else "FAIL", "views.corners.delays", f"{worst:.2f}",
                      f"largest FF minus SS delay, ps, {where}; every FF delay must be below its SS twin"))

    # A setup or hold time alone can move either way between corners, since it is the difference of a data path and
    # the clock's insertion. Their sum, the window in which the input must be stable, shrinks with every delay in it.
    worst, where = None, ""
    for key, tables in slow.arcs.items():
        if key[2] not in SETUP_TYPES:
            continue
        hold = key[:2] + (HOLD_TYPES[SETUP_TYPES.index(key[2])],) + key[3:]
        pair = [model.arcs.get(arc, {}) for model in (slow, fast) for arc in (key, hold)]
        for kind in CONSTRAINT_TABLES:
            if all(kind in arc for arc in pair):
                for first, second, value in tables[kind].entries():
                    slow_window = value + pair[1][kind].at(first, second)
                    fast_window = pair[2][kind].at(first, second) + pair[3][kind].at(first, second)
                    if worst is None or fast_window - slow_window > worst:
                        worst, where = fast_window - slow_window, f"{key[0]} to {key[1]} {kind} at {first:g}, {second:g}"
    if worst is None:
        items.append(("FAIL", "views.corners.windows", "", "no setup and hold pair to compare"))
    else:
        items.append(("PASS" if worst <= 0 else "FAIL", "views.corners.windows", f"{worst:.2f}",
                      f"largest FF minus SS setup-plus-hold window, ps, {where}; no FF window may be wider"))


# PORT BUDGETS
def port_margin(model, kind, side, port, clock, budget, period, uncertainty, insertion, load):
    """Margin in ps of one port against its budget, or None where the model has no arc for it.

    A budget counts from the mean clock arrival at the registers, for which the arrival L at the reference pin
    stands. Every arc of the model counts from the clock pin, so it holds the insertion delay: an input that comes
    L + budget after the edge at the clock pin must meet the setup time, and an output must be valid by
    L + period - budget. As in the timer, L is the pin's late arrival where it launches data (input setup, output
    hold) and its early arrival where it captures (input hold, output setup). Tables are read at zero transition on
    the clock and data pins and at the port's load, because the models and L were written without input drivers."""
    if kind == "input":
        types = ("setup_rising",) if side == "max" else ("hold_rising",)
        arcs = [tables for key, tables in model.arcs.items() if key[:2] == (port, clock) and key[2] in types]
        tables, second, pick = CONSTRAINT_TABLES, 0.0, max
    else:
        arcs = [tables for key, tables in model.arcs.items() if key[:3] == (port, clock, "rising_edge")
                and key[4] == ("late" if side == "max" else "early")]
        tables, second, pick = ("cell_rise", "cell_fall"), load, max if side == "max" else min
    values = [arc[table].at(0.0, second) for arc in arcs for table in tables if table in arc]
    if not values:
        return None, None
    value = pick(values)
    if kind == "input" and side == "max":
        margin = period - uncertainty - (insertion["late"] + budget) - value
    elif kind == "input":
        margin = insertion["early"] + budget - value - uncertainty
    elif side == "max":
        margin = insertion["early"] + period - budget - uncertainty - value
    else:
        margin = value - (insertion["late"] - budget) - uncertainty
    return margin, value


def check_budgets(slow, fast, constraints, insertion, unread, items):
    clocks, delays, loads = constraints
    groups = {}
    budgeted = set()
    for kind, side, port, clock, budget in delays:
        if matches(port, unread):
            continue
        budgeted.add(port)
        corner = "ss" if side == "max" else "ff"
        if clock not in clocks or clock not in insertion[corner]:
            raise ViewError(f"{port} counts from clock {clock}, which has no period or no {corner} insertion delay")
        check = f"{kind}_{'setup' if side == 'max' else 'hold'}"
        margin, value = port_margin(slow if side == "max" else fast, kind, side, port, clock, budget,
                                    clocks[clock]["period"], clocks[clock]["setup" if side == "max" else "hold"],
                                    insertion[corner][clock], loads.get(port, 0.0))
        if margin is None:
            items.append(("FAIL", f"views.budget.{port}.{check}", "", f"the {corner} model has no arc for it from {clock}"))
            continue
        group = groups.setdefault((port.split("[")[0], check), [None, "", 0])
        group[2] += 1
        if group[0] is None or margin < group[0]:
            group[0] = margin
            group[1] = f"{port}: arc {value:.1f} ps at {corner}, budget {budget:g}"
    if not groups:
        items.append(("FAIL", "views.budget", "", "no port with a budget"))

    print(f"{'ports':14} {'check':13} {'count':>5} {'margin ps':>10}  worst")
    for (name, check), (margin, where, count) in sorted(groups.items()):
        print(f"{name:14} {check:13} {count:5} {margin:10.1f}  {where}")
        items.append(("PASS" if margin >= 0 else "FAIL", f"views.budget.{name}.{check}", f"{margin:.1f}",
                      f"worst margin of {count} ports, ps, {where}"))
    loose = sorted({key[0] for model in (slow, fast) for key in model.arcs
                    if key[1] in clocks and key[2] in SETUP_TYPES + HOLD_TYPES + ("rising_edge",)
                    and key[0] not in budgeted and not matches(key[0], unread)})
    if loose:
        items.append(("PASS", "views.budget.unbudgeted", str(len(loose)),
                      f"arcs to a clock at ports that have no port delay: {', '.join(loose[:8])}"))


def main():
    parser = argparse.ArgumentParser(description="Check that the abstract, the timing models and the netlist "
                                     "describe the same block, and that the models meet its port budgets.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--slow", required=True, help="timing model at SS")
    parser.add_argument("--fast", required=True, help="timing model at FF")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", required=True, help="written functional constraints")
    parser.add_argument("--insertion-slow", required=True, help="arrival at each clock's reference pin at SS")
    parser.add_argument("--insertion-fast", required=True, help="arrival at each clock's reference pin at FF")
    parser.add_argument("--config", help="sign-off configuration, for the unread and held ports")
    parser.add_argument("--top", default="sme")
    parser.add_argument("--items", required=True)
    args = parser.parse_args()

    items = []
    try:
        slow = Model(args.slow, args.top)
        fast = Model(args.fast, args.top)
        netlist_ports, netlist_buses = read_netlist(args.netlist, args.top)
        lef_ports = read_lef(args.lef, args.top)

        # SAME PORTS
        compare_ports("lef", lef_ports, bus_ranges(lef_ports), netlist_ports, netlist_buses, items)
        compare_ports("ss", slow.ports, slow.buses, netlist_ports, netlist_buses, items)
        compare_ports("ff", fast.ports, fast.buses, netlist_ports, netlist_buses, items)

        # FF FASTER THAN SS
        compare_corners(slow, fast, items)

        # PORT BUDGETS
        constraints = read_constraints(args.sdc)
        insertion = {"ss": read_insertion(args.insertion_slow), "ff": read_insertion(args.insertion_fast)}
        unread = unread_ports(args.config) if args.config else []
        check_budgets(slow, fast, constraints, insertion, unread, items)
    except (OSError, ViewError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        items.append(("FAIL", "views.run", "", f"{type(error).__name__}: {error}"))

    with open(args.items, "w") as handle:
        for item in items:
            handle.write("\t".join(item) + "\n")
    return 1 if any(item[0] == "FAIL" for item in items) else 0


if __name__ == "__main__":
    sys.exit(main())
