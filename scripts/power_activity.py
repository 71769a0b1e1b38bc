#!/usr/bin/env python3
import argparse
import os
import sys

PORTS = ["clk", "rst_n", "disp_idle", "disp_valid", "disp_ready", "rf_rd_req", "rf_wr_valid", "rf_wr_ready"]
QUIET_LEVELS = [("rst_n", "1"), ("rf_rd_req", "0"), ("rf_wr_valid", "0")]
TIME_UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}
VALUES = set("01xzXZ")


class InputError(Exception):
    pass


def read_header(handle, scope):
    """The bit names of each identifier code at the scope, most significant first, and the time unit in seconds."""
    stack = []
    signals = {}
    unit = None
    tokens = []
    for line in handle:
        tokens.extend(line.split())
        if not tokens or tokens[-1] != "$end":
            continue
        keyword = tokens[0]
        if keyword == "$scope":
            stack.append(tokens[2].lstrip("\\"))
        elif keyword == "$upscope":
            if not stack:
                raise InputError("$upscope without a scope")
            stack.pop()
        elif keyword == "$timescale":
            text = "".join(tokens[1:-1])
            number = text.rstrip("abcdefghijklmnopqrstuvwxyz")
            if number not in ("1", "10", "100") or text[len(number):] not in TIME_UNITS:
                raise InputError(f"timescale '{text}' not understood")
            unit = int(number) * TIME_UNITS[text[len(number):]]
        elif keyword == "$var" and stack == scope:
            if len(tokens) not in (6, 7):
                raise InputError(f"declaration not understood: {' '.join(tokens)}")
            width = int(tokens[2])
            code = tokens[3]
            name = tokens[4]
            # An escaped name keeps its brackets, which belong to the name.
            if name.startswith("\\"):
                name = name[1:]
                index = tokens[5] if len(tokens) == 7 else None
            elif len(tokens) == 7:
                index = tokens[5]
            elif "[" in name and width > 1:
                name, index = name[:name.index("[")], name[name.index("["):]
            else:
                index = None
            if index is None and width == 1:
                bits = [name]
            elif index is None:
                raise InputError(f"signal {name} of width {width} has no range")
            else:
                parts = index.strip("[]").split(":")
                try:
                    high = int(parts[0])
                    low = int(parts[-1])
                except ValueError:
                    raise InputError(f"range {index} of {name} not understood")
                if abs(high - low) + 1 != width:
                    raise InputError(f"signal {name} of width {width} has the range {index}")
                step = -1 if high >= low else 1
                bits = [f"{name}[{high + step * position}]" for position in range(width)]
            known = signals.setdefault(code, [])
            if known and len(known[0]) != width:
                raise InputError(f"code {code} names signals of different widths")
            known.append(bits)
        elif keyword == "$enddefinitions":
            if unit is None:
                raise InputError("no timescale")
            return signals, unit
        tokens = []
    raise InputError("the header has no end")


class Counts:
    """Value, toggles between 0 and 1, rising edges, and time at 1 and at a known value, of each bit.

    The state of a bit at the end of the time step of the last falling clk edge is kept the first time the bit
    changes after it, so that a window can start at any falling edge without a copy of every bit at each one.
    """

    FIELDS = 6

    def __init__(self, size):
        self.value = ["x"] * size
        self.since = [0] * size
        self.toggles = [0] * size
        self.rises = [0] * size
        self.high = [0] * size
        self.known = [0] * size
        self.epoch = 0
        self.kept_epoch = [-1] * size
        self.kept = [None] * size

    def state(self, bit):
        return (self.value[bit], self.since[bit], self.toggles[bit], self.rises[bit], self.high[bit], self.known[bit])

    def change(self, bit, new, time):
        old = self.value[bit]
        if old == new:
            return
        if self.kept_epoch[bit] != self.epoch:
            self.kept_epoch[bit] = self.epoch
            self.kept[bit] = self.state(bit)
        if old == "1" or old == "0":
            spent = time - self.since[bit]
            self.known[bit] += spent
            if old == "1":
                self.high[bit] += spent
            if new == "1" or new == "0":
                self.toggles[bit] += 1
        # A rise counts as the bench's posedge does, so that an edge from or to an unknown value counts too.
        if (old == "0" and new != "1") or new == "1" and old != "1":
            self.rises[bit] += 1
        self.value[bit] = new
        self.since[bit] = time

    def snapshot(self):
        """Every bit as it stood when the current epoch began."""
        return [self.kept[bit] if self.kept_epoch[bit] == self.epoch else self.state(bit)
                for bit in range(len(self.value))]

    @staticmethod
    def settled(state, time):
        """Toggles, rises, time at 1 and time at a known value of one bit's state, up to a time."""
        value, since, toggles, rises, high, known = state
        if value == "1" or value == "0":
            known += time - since
            if value == "1":
                high += time - since
        return toggles, rises, high, known


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("--scope", required=True, help="bench path of the netlist, dot-separated")
    parser.add_argument("--out", required=True)
    parser.add_argument("--min-idle-cycles", type=int, required=True)
    parser.add_argument("--monitor-window", help="idle window written by the macro clock monitor in the same run")
    arguments = parser.parse_args()

    try:
        run(arguments)
    except InputError as error:
        print(f"power_activity: {error}", file=sys.stderr)
        sys.exit(1)


def run(arguments):
    if not os.path.isfile(arguments.vcd) or os.path.getsize(arguments.vcd) == 0:
        raise InputError(f"no activity file {arguments.vcd}")
    with open(arguments.vcd) as handle:
        signals, unit = read_header(handle, arguments.scope.split("."))
        if not signals:
            raise InputError(f"no signal under {arguments.scope} in {arguments.vcd}")

        # BITS
        names = []
        scalar = {}
        vector = {}
        for code, aliases in signals.items():
            indices = list(range(len(names), len(names) + len(aliases[0])))
            names.extend([] for _ in indices)
            for bits in aliases:
                for index, bit in zip(indices, bits):
                    names[index].append(bit)
            if len(indices) == 1:
                scalar[code] = indices[0]
            else:
                vector[code] = indices
        by_name = {name: index for index, aliases in enumerate(names) for name in aliases}
        missing = [port for port in PORTS if port not in by_name]
        if missing:
            raise InputError(f"the ports {' '.join(missing)} are not under {arguments.scope}")
        port = {name: by_name[name] for name in PORTS}
        counts = Counts(len(names))
        clock = port["clk"]

        # VALUE CHANGES
        # Ports are sampled at a rising clk edge as they stood before its time step. A cycle is idle when disp_idle
        # is high and no instruction is taken at its rising edge, and it begins at the falling edge before that.
        # The idle window is the run's last stretch of idle cycles, and it begins after the time step of that
        # falling edge, so the fall of a macro clock enabled in the cycle before stays out of it.
        time = None
        first_time = None
        before = {}
        edges = 0
        first_edge = None
        fall_time = None
        fell = False
        epoch_time = None
        window = None
        line_number = 0
        for line in handle:
            line_number += 1
            head = line[:1]
            if head in VALUES:
                if time is None:
                    raise InputError(f"line {line_number} of the changes comes before any time")
                code = line[1:].strip()
                index = scalar.get(code)
                if index is None:
                    if code in vector:
                        raise InputError(f"line {line_number} of the changes: a scalar value for the vector {code}")
                    continue
                new = head.lower()
                if index == clock:
                    old = counts.value[clock]
                    if new == "1" and old == "0":
                        edges += 1
                        if first_edge is None:
                            first_edge = time
                        sample = {name: before[name] for name in PORTS}
                        idle = sample["disp_idle"] == "1" and not (sample["disp_valid"] == "1"
                                                                   and sample["disp_ready"] == "1")
                        if not idle:
                            window = None
                        elif window is None:
                            start = epoch_time if epoch_time is not None else first_time
                            window = {"from": start, "first_edge": time, "edges": 0, "state": counts.snapshot(),
                                      "busy": None}
                        if window is not None:
                            window["edges"] += 1
                            for name, level in QUIET_LEVELS:
                                if sample[name] != level and window["busy"] is None:
                                    window["busy"] = (f"{name} at {sample[name]}", time)
                    elif new == "0" and old == "1":
                        fall_time = time
                        fell = True
                counts.change(index, new, time)
            elif head == "#":
                try:
                    next_time = int(line[1:])
                except ValueError:
                    raise InputError(f"line {line_number} of the changes not understood: {line.strip()}")
                if time is not None and next_time < time:
                    raise InputError(f"line {line_number}: time {next_time} goes back from {time}")
                if fell:
                    counts.epoch += 1
                    epoch_time = fall_time
                    fell = False
                time = next_time
                if first_time is None:
                    first_time = time
                before = {name: counts.value[port[name]] for name in PORTS}
            elif head == "b" or head == "B":
                fields = line[1:].split()
                if len(fields) != 2 or time is None:
                    raise InputError(f"line {line_number} of the changes not understood: {line.strip()}")
                text, code = fields
                indices = vector.get(code)
                if indices is None:
                    index = scalar.get(code)
                    if index is None:
                        continue
                    indices = [index]
                text = text.lower()
                if len(text) < len(indices):
                    fill = text[0] if text[0] in "xz" else "0"
                    text = fill * (len(indices) - len(text)) + text
                for index, new in zip(indices, text[-len(indices):]):
                    counts.change(index, new, time)
            elif head == "$" or head == "\n" or head == "r" or head == "R":
                continue
            else:
                raise InputError(f"line {line_number} of the changes not understood: {line.strip()}")

    # WINDOWS
    end = time
    if first_time is None or end <= first_time:
        raise InputError(f"{arguments.vcd} holds no time span")
    if window is None:
        raise InputError("no idle window: the run does not end in cycles with disp_idle high and no instruction taken")
    if window["busy"] is not None:
        reason, when = window["busy"]
        raise InputError(f"the idle window from {window['from'] * unit * 1e9:.3f} ns is broken by {reason} at "
                         f"{when * unit * 1e9:.3f} ns")
    if window["edges"] < arguments.min_idle_cycles:
        raise InputError(f"the idle window holds {window['edges']} clk cycles, fewer than "
                         f"{arguments.min_idle_cycles}")

    os.makedirs(arguments.out, exist_ok=True)
    final = [counts.state(bit) for bit in range(len(names))]
    write_table(os.path.join(arguments.out, "workload.tsv"), names, final, None, first_time, end, unit)
    write_table(os.path.join(arguments.out, "idle.tsv"), names, final, window["state"], window["from"], end, unit)
    windows = [("workload", first_time, end, edges, first_edge),
               ("idle", window["from"], end, window["edges"], window["first_edge"])]
    with open(os.path.join(arguments.out, "window.tsv"), "w") as handle:
        handle.write("window\tfrom_ns\tto_ns\tclk_cycles\tfirst_edge_ns\n")
        for name, start, stop, cycles, first_edge in windows:
            handle.write(f"{name}\t{start * unit * 1e9:.3f}\t{stop * unit * 1e9:.3f}\t{cycles}\t"
                         f"{first_edge * unit * 1e9:.3f}\n")
    print(f"power_activity: {len(names)} bits, {edges} clk cycles from {first_time * unit * 1e9:.3f} to "
          f"{end * unit * 1e9:.3f} ns; idle from {window['from'] * unit * 1e9:.3f} ns, {window['edges']} cycles")

    if arguments.monitor_window:
        compare_monitor(arguments.monitor_window, window, end, unit)


def compare_monitor(path, window, end, unit):
    """The macro clock monitor's idle window of the same run must be this one."""
    if not os.path.isfile(path):
        raise InputError(f"the macro clock monitor wrote no idle window {path}")
    monitor = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 2:
                raise InputError(f"{path}: line not understood: {line.strip()}")
            monitor[fields[0]] = fields[1]
    ours = {"from_ns": f"{window['from'] * unit * 1e9:.3f}", "to_ns": f"{end * unit * 1e9:.3f}",
            "first_edge_ns": f"{window['first_edge'] * unit * 1e9:.3f}", "cycles": str(window["edges"])}
    differ = [f"{key} {monitor.get(key, 'missing')} against {value}" for key, value in ours.items()
              if monitor.get(key) != value]
    if differ:
        raise InputError(f"the macro clock monitor's idle window differs from this one: {', '.join(differ)}")
    print(f"power_activity: the macro clock monitor's idle window is the same, {ours['cycles']} cycles from "
          f"{ours['from_ns']} ns")


def write_table(path, names, final, start, start_time, end_time, unit):
    seconds = (end_time - start_time) * unit
    with open(path, "w") as handle:
        handle.write("net\ttoggles\trises\tdensity_per_s\tduty\n")
        for index, aliases in enumerate(names):
            toggles, rises, high, known = Counts.settled(final[index], end_time)
            if start:
                toggles_before, rises_before, high_before, known_before = Counts.settled(start[index], start_time)
                toggles -= toggles_before
                rises -= rises_before
                high -= high_before
                known -= known_before
            duty = high / known if known else 0.0
            for name in aliases:
                handle.write(f"{name}\t{toggles}\t{rises}\t{toggles / seconds:.6e}\t{duty:.6f}\n")


if __name__ == "__main__":
    main()
