#!/usr/bin/env python3
import argparse
import csv
import json
import math
import os
import re
import sys
from collections import defaultdict

GROUPS = ["macro_clock_edges", "macro_leakage", "macro_data_pins", "stated_macro_power", "clock_network", "registers",
          "logic", "hold_buffers"]
CELL_GROUPS = {"macro", "clock_network", "registers", "logic", "hold_buffers"}
MACRO_CLOCK_PINS = 10
MW = 1e3


class InputError(Exception):
    pass


def read_table(path, columns, delimiter="\t"):
    if not os.path.isfile(path):
        raise InputError(f"missing input {path}")
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter=delimiter)
        missing = [column for column in columns if column not in (reader.fieldnames or [])]
        if missing:
            raise InputError(f"{path} has no column {missing[0]}")
        rows = list(reader)
    if not rows:
        raise InputError(f"{path} holds no rows")
    for number, row in enumerate(rows, 2):
        if None in row or any(row[column] is None for column in columns):
            raise InputError(f"{path}: line {number} not understood")
    return rows


def number(row, key, path):
    try:
        value = float(row[key])
    except (KeyError, TypeError, ValueError):
        raise InputError(f"{path}: no number under {key} in {row}")
    if math.isnan(value) or math.isinf(value):
        raise InputError(f"{path}: {key} is {value} in {row}")
    return value


def report_total(path):
    """The design total of the timer's power report, in watts."""
    if not os.path.isfile(path):
        raise InputError(f"missing input {path}")
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "Total":
                try:
                    return float(fields[4])
                except (IndexError, ValueError):
                    raise InputError(f"{path}: total line not understood: {line.strip()}")
    raise InputError(f"{path} has no total line")


def run_groups(folder, stated):
    """Power by group and by unit of one run, in mW, with the macro clock pins."""
    instances_path = os.path.join(folder, "instances.tsv")
    clocks_path = os.path.join(folder, "macro_clocks.tsv")
    instances = read_table(instances_path, ["instance", "cell", "group", "unit", "internal_w", "switching_w",
                                            "leakage_w", "total_w"])
    pins = read_table(clocks_path, ["pin", "cell", "net", "toggles", "rises", "density_per_s", "duty", "internal_w"])

    edges = defaultdict(float)
    pin_rows = {}
    for row in pins:
        instance = row["pin"].rsplit("/", 1)[0]
        power = number(row, "internal_w", clocks_path) * MW
        edges[instance] += power
        pin_rows[row["pin"]] = {"net": row["net"], "toggles": int(number(row, "toggles", clocks_path)),
                                "rises": int(number(row, "rises", clocks_path)), "mw": power}
    if len(pin_rows) != MACRO_CLOCK_PINS:
        raise InputError(f"{clocks_path} holds {len(pin_rows)} macro clock pins, not {MACRO_CLOCK_PINS}")

    table = {group: defaultdict(float) for group in GROUPS}
    cells = defaultdict(int)
    units = defaultdict(lambda: defaultdict(float))
    macros = set()
    for row in instances:
        group = row["group"]
        if group not in CELL_GROUPS:
            raise InputError(f"{instances_path}: unknown group {group} of {row['instance']}")
        internal, switching, leakage, total = (number(row, key, instances_path) * MW
                                               for key in ("internal_w", "switching_w", "leakage_w", "total_w"))
        if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-9) + 1e-12:
            raise InputError(f"{instances_path}: the parts of {row['instance']} do not add up to its total")
        unit = row["unit"]
        parts = {}
        if group == "macro":
            macros.add(row["instance"])
            if row["instance"] not in edges:
                raise InputError(f"{clocks_path} has no clock pin of the macro {row['instance']}")
            clocked = edges[row["instance"]]
            if row["cell"] not in stated:
                raise InputError(f"no stated power for the macro {row['instance']} ({row['cell']})")
            parts["macro_clock_edges"] = {"internal": clocked}
            parts["macro_leakage"] = {"leakage": leakage}
            parts["macro_data_pins"] = {"internal": internal - clocked, "switching": switching}
            parts["stated_macro_power"] = {"stated": stated[row["cell"]]}
        else:
            parts[group] = {"internal": internal, "switching": switching, "leakage": leakage}
        for name, values in parts.items():
            cells[name] += 1
            for key, value in values.items():
                table[name][key] += value
                table[name]["total"] += value
                units[unit][name] += value
    unknown = set(edges) - macros
    if unknown:
        raise InputError(f"{clocks_path} names clock pins of cells that are no macros: {sorted(unknown)[0]}")
    return table, cells, units, pin_rows


def read_window(path):
    """The monitor's idle window, key by key."""
    window = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 2:
                raise InputError(f"{path}: line not understood: {line.strip()}")
            window[fields[0]] = fields[1]
    return window


def pin_key(name):
    """A macro clock pin by its macro's bank numbers and its pin, whatever the path's separators."""
    macro, _, pin = name.rpartition("/")
    return (macro.startswith("u_accum"), tuple(re.findall(r"\[(\d+)\]", macro)), pin)


def format_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(value).ljust(width) if column == 0 else str(value).rjust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="folder with the activity and one folder of each run")
    parser.add_argument("--runs", nargs="+", required=True)
    parser.add_argument("--stated", action="append", default=[], help="CELL=MW, the stated power of a macro")
    parser.add_argument("--tolerance", type=float, required=True, help="percent between the groups and the timer")
    parser.add_argument("--signoff", default="", help="sign-off report of the same part, for the workload")
    parser.add_argument("--record", default="", help="table of the recorded sign-off figures")
    parser.add_argument("--record-name", default="")
    parser.add_argument("--signoff-percent", type=float, required=True)
    parser.add_argument("--part", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--parasitics", required=True)
    parser.add_argument("--idle-stopped", action="store_true", help="no macro clock edge may fall in the idle window")
    parser.add_argument("--monitor-edges", required=True, help="the macro clock monitor's table of the same run")
    parser.add_argument("--rtl-window", default="", help="the idle window of the macro clock check's RTL run")
    parser.add_argument("--reference", default="", help="the same report of the part that this one replaces")
    arguments = parser.parse_args()
    try:
        failures = report(arguments)
    except InputError as error:
        print(f"power_groups: {error}", file=sys.stderr)
        sys.exit(1)
    if failures:
        for failure in failures:
            print(f"power_groups: FAIL {failure}", file=sys.stderr)
        sys.exit(1)


def signoff_figure(arguments):
    """Sign-off's power_mw for this part, from its report or else from the record, with where it came from."""
    if arguments.signoff and os.path.isfile(arguments.signoff):
        with open(arguments.signoff) as handle:
            try:
                figure = json.load(handle)["figures"]["power_mw"]
            except (json.JSONDecodeError, KeyError, TypeError) as error:
                raise InputError(f"{arguments.signoff}: no power_mw figure ({error})")
        if isinstance(figure, dict):
            figure = figure.get("value")
        if not isinstance(figure, (int, float)):
            raise InputError(f"{arguments.signoff}: power_mw is not a number")
        return float(figure), arguments.signoff
    if arguments.record and arguments.record_name:
        rows = read_table(arguments.record, ["name", "figure", "value"], delimiter=",")
        for row in rows:
            if row["name"] == arguments.record_name and row["figure"] == "power_mw":
                return number(row, "value", arguments.record), f"{arguments.record} ({arguments.record_name})"
    return None, None


def report(arguments):
    stated = {}
    for item in arguments.stated:
        match = re.fullmatch(r"([\w.]+)=([0-9.]+)", item)
        if not match:
            raise InputError(f"stated power '{item}' not understood")
        stated[match.group(1)] = float(match.group(2))
    activity = os.path.join(arguments.report, "activity")
    window_path = os.path.join(activity, "window.tsv")
    windows = {row["window"]: row for row in read_table(window_path, ["window", "from_ns", "to_ns", "clk_cycles",
                                                                     "first_edge_ns"])}
    failures = []
    results = {}
    for run in arguments.runs:
        if run not in windows:
            raise InputError(f"no window {run} in {window_path}")
        folder = os.path.join(arguments.report, run)
        table, cells, units, pins = run_groups(folder, stated)
        timer = report_total(os.path.join(folder, "report_power.txt")) * MW
        if timer <= 0.0:
            raise InputError(f"the timer's total of {run} is {timer} mW")
        grouped = sum(table[group]["total"] for group in GROUPS if group != "stated_macro_power")
        gap = 100.0 * abs(grouped - timer) / timer
        if gap > arguments.tolerance:
            failures.append(f"{run}: the groups add up to {grouped:.3f} mW, the timer's total is {timer:.3f} mW "
                            f"({gap:.3f}% apart, at most {arguments.tolerance}%)")
        results[run] = {"table": table, "cells": cells, "units": units, "timer": timer, "grouped": grouped,
                        "gap": gap, "pins": pins, "total": grouped + table["stated_macro_power"]["total"],
                        "cycles": int(number(windows[run], "clk_cycles", window_path))}

        with open(os.path.join(folder, "groups.tsv"), "w") as handle:
            handle.write("group\tcells\tinternal_mw\tswitching_mw\tleakage_mw\tstated_mw\ttotal_mw\n")
            for group in GROUPS:
                values = table[group]
                handle.write(f"{group}\t{cells[group]}\t" + "\t".join(
                    f"{values[key]:.4f}" for key in ("internal", "switching", "leakage", "stated", "total")) + "\n")
            handle.write(f"timer_total\t-\t-\t-\t-\t-\t{timer:.4f}\n")
            handle.write(f"total\t-\t-\t-\t-\t-\t{results[run]['total']:.4f}\n")
        with open(os.path.join(folder, "units.tsv"), "w") as handle:
            handle.write("unit\t" + "\t".join(f"{group}_mw" for group in GROUPS) + "\ttotal_mw\n")
            for unit in sorted(units, key=unit_order):
                values = units[unit]
                handle.write(f"{unit}\t" + "\t".join(f"{values[group]:.4f}" for group in GROUPS)
                             + f"\t{sum(values.values()):.4f}\n")

    # MACRO CLOCK EDGES
    # The monitor counts the rising edges at each pin in the same run, so its counts must be the dump's.
    notes = []
    monitor = read_table(arguments.monitor_edges, ["pin", "edges", "idle_edges", "idle_cycles"])
    counted = {pin_key(row["pin"]): row for row in monitor}
    for run in ("workload", "idle"):
        if run not in results:
            continue
        column = "edges" if run == "workload" else "idle_edges"
        for pin, row in results[run]["pins"].items():
            theirs = counted.get(pin_key(pin))
            if theirs is None:
                failures.append(f"the macro clock monitor has no count for {pin}")
            elif int(number(theirs, column, arguments.monitor_edges)) != row["rises"]:
                failures.append(f"{run}: {pin} rises {row['rises']} times in the dump and "
                                f"{theirs[column]} times at the monitor")
    if len(counted) != MACRO_CLOCK_PINS:
        failures.append(f"the macro clock monitor counted {len(counted)} pins, not {MACRO_CLOCK_PINS}")
    if "idle" in results:
        moving = [pin for pin, row in results["idle"]["pins"].items() if row["toggles"] or row["rises"]]
        if arguments.idle_stopped and moving:
            failures.append(f"{len(moving)} macro clock pins toggle in the idle window, such as {moving[0]}")

    # IDLE WINDOW OF THE RTL RUN
    if arguments.rtl_window and os.path.isfile(arguments.rtl_window):
        rtl = read_window(arguments.rtl_window)
        idle = windows.get("idle", {})
        same = (rtl.get("from_ns") == idle.get("from_ns") and rtl.get("first_edge_ns") == idle.get("first_edge_ns")
                and rtl.get("cycles") == idle.get("clk_cycles"))
        notes.append(f"The macro clock check's RTL run has its idle window from {rtl.get('from_ns')} ns with "
                     f"{rtl.get('cycles')} cycles, {'the same as' if same else 'not the same as'} this run's.")
    elif arguments.rtl_window:
        notes.append(f"The macro clock check's RTL run has left no idle window ({arguments.rtl_window}) to compare.")

    # SIGN-OFF'S FIGURE
    if "workload" in results:
        total = results["workload"]["total"]
        figure, source = signoff_figure(arguments)
        if figure is None:
            notes.append("No sign-off figure of this part to compare with.")
        else:
            difference = 100.0 * (total - figure) / figure
            notes.append(f"Sign-off's power_mw is {figure:.2f} mW ({source}), and the workload total here is "
                         f"{total:.2f} mW, {difference:+.2f}%.")
            if arguments.parasitics == "extracted" and abs(difference) > arguments.signoff_percent:
                failures.append(f"the workload total {total:.2f} mW is {difference:+.2f}% off sign-off's "
                                f"{figure:.2f} mW (at most {arguments.signoff_percent}%)")

    reference = read_reference(arguments, results, notes)
    write_summary(arguments, windows, results, reference, notes, failures)
    return failures


def read_reference(arguments, results, notes):
    """Totals by group and by unit of each run in the report of the part that this one replaces."""
    if not arguments.reference:
        return None
    if not os.path.isdir(arguments.reference):
        notes.append(f"No report of the replaced part at {arguments.reference} to compare with.")
        return None
    reference = {}
    for run in results:
        groups_path = os.path.join(arguments.reference, run, "groups.tsv")
        units_path = os.path.join(arguments.reference, run, "units.tsv")
        groups = {row["group"]: number(row, "total_mw", groups_path)
                  for row in read_table(groups_path, ["group", "total_mw"])}
        units = {row["unit"]: number(row, "total_mw", units_path) for row in read_table(units_path, ["unit", "total_mw"])}
        missing = [group for group in GROUPS + ["total"] if group not in groups]
        if missing:
            raise InputError(f"{groups_path} has no group {missing[0]}")
        reference[run] = {"groups": groups, "units": units}
    return reference


def unit_order(name):
    return (name in ("sme", "shared"), name)


def write_summary(arguments, windows, results, reference, notes, failures):
    runs = arguments.runs
    lines = [f"Power of the {arguments.part} part at TT by group, in mW, on the {arguments.stage} stage with "
             f"{arguments.parasitics} parasitics", ""]
    header = ["group"] + runs
    if reference:
        header = ["group"] + [f"{run} {what}" for run in runs for what in ("before", "after", "saving")]
    rows = []
    for group in GROUPS + ["grouped", "total"]:
        label = {"grouped": "total without the stated power"}.get(group, group.replace("_", " "))
        row = [label]
        for run in runs:
            if group == "grouped":
                value = results[run]["grouped"]
            elif group == "total":
                value = results[run]["total"]
            else:
                value = results[run]["table"][group]["total"]
            if reference:
                before = (reference[run]["groups"]["total"] - reference[run]["groups"]["stated_macro_power"]
                          if group == "grouped" else reference[run]["groups"][group])
                row += [f"{before:.3f}", f"{value:.3f}", f"{before - value:.3f}"]
            else:
                row.append(f"{value:.3f}")
        rows.append(row)
    lines += format_table(header, rows)
    if reference:
        lines += ["", f"Before is the report in {arguments.reference}, after is this part's."]

    lines += ["", "By unit (top-level instance), in mW, with the stated power", ""]
    unit_names = {unit for run in runs for unit in results[run]["units"]}
    if reference:
        unit_names |= {unit for run in runs for unit in reference[run]["units"]}
    rows = []
    for unit in sorted(unit_names, key=unit_order):
        row = [unit]
        for run in runs:
            value = sum(results[run]["units"][unit].values()) if unit in results[run]["units"] else 0.0
            if reference:
                before = reference[run]["units"].get(unit, 0.0)
                row += [f"{before:.3f}", f"{value:.3f}", f"{before - value:.3f}"]
            else:
                row.append(f"{value:.3f}")
        rows.append(row)
    lines += format_table(["unit"] + header[1:], rows)

    lines += ["", "Macro clock pins: rising edges, edges per clk cycle, and internal power in mW", ""]
    rows = []
    for pin in sorted(results[runs[0]]["pins"]):
        row = [pin]
        for run in runs:
            values = results[run]["pins"].get(pin)
            cycles = results[run]["cycles"]
            row += [values["rises"], f"{values['rises'] / cycles:.3f}", f"{values['mw']:.3f}"]
        rows.append(row)
    lines += format_table(["pin"] + [f"{run} {what}" for run in runs for what in ("edges", "per cycle", "mW")],
                          rows)

    lines += ["", "Windows of the bench's run", ""]
    rows = [[run, windows[run]["from_ns"], windows[run]["to_ns"], windows[run]["clk_cycles"],
             windows[run]["first_edge_ns"]] for run in runs]
    lines += format_table(["window", "from ns", "to ns", "clk cycles", "first rising clk edge ns"], rows)

    lines += [""]
    for run in runs:
        result = results[run]
        lines.append(f"{run}: the groups without the stated power add up to {result['grouped']:.4f} mW, the timer's "
                     f"total is {result['timer']:.4f} mW ({result['gap']:.4f}% apart, at most {arguments.tolerance}%).")
    lines += notes
    lines += [f"FAIL {failure}" for failure in failures]
    text = "\n".join(lines) + "\n"
    with open(os.path.join(arguments.report, "summary.txt"), "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
