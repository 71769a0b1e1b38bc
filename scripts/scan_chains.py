#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

import netlist as reader

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
AND_GATE = re.compile(r"^AND2")
TIE = re.compile(r"^TIE(HI|LO)")


def follow(design, bit, through_inverters=True):
    """Driver of a net behind any buffers (and inverters), with the inversion count."""
    inverted = 0
    for _ in range(1000):
        driver = design.driver(bit)
        if driver is None:
            return bit, None, inverted
        instance, pin, _ = driver
        if BUFFER.match(instance.cell):
            bit = instance.pins["A"][0]
        elif through_inverters and INVERTER.match(instance.cell):
            bit = instance.pins["A"][0]
            inverted ^= 1
        else:
            return bit, driver, inverted
    raise ValueError(f"buffer loop at {bit}")


def from_scan_enable(design, bit):
    """Whether a net carries scan_en itself, through buffers and an even number of inverters."""
    source, driver, inverted = follow(design, bit)
    return driver is None and not inverted and source == design.find("scan_en")


def clock_domains(design, clocks):
    cache = {}

    def source(bit):
        if bit in cache:
            return cache[bit]
        start = bit
        for _ in range(1000):
            if bit in clocks:
                break
            driver = design.driver(bit)
            if driver is None:
                bit = None
                break
            instance, pin, _ = driver
            if BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
                bit = instance.pins["A"][0]
            elif CLOCK_GATE.match(instance.cell):
                bit = instance.pins["CLK"][0]
            else:
                bit = None
                break
        cache[start] = clocks.get(bit) if bit else None
        return cache[start]

    return {name: source(instance.pins["CLK"][0])
            for name, instance in design.instances.items()
            if FLOP.match(instance.cell) and "CLK" in instance.pins}


def trace(design, index):
    """Flops of chain INDEX from scan_in to scan_out, and whether the chain inverts."""
    start = design.find(f"scan_in[{index}]")
    bit = design.find(f"scan_out[{index}]")
    flops = []
    parity = 0
    for _ in range(1_000_000):
        if bit == start:
            return list(reversed(flops)), parity, None
        if bit.startswith("1'b"):
            return flops, parity, f"scan_out[{index}] is tied to {bit[-1]}" if not flops else \
                f"chain {index} starts from constant {bit[-1]} behind {flops[-1]}"
        bit, driver, inverted = follow(design, bit)
        parity ^= inverted
        if bit == start:
            continue
        if bit.startswith("1'b"):
            continue
        if driver is None:
            return flops, parity, f"chain {index} is undriven at net {bit}"
        instance, pin, _ = driver
        if TIE.match(instance.cell):
            value = "1" if instance.cell.startswith("TIEHI") else "0"
            return flops, parity, f"scan_out[{index}] is tied to {value}" if not flops else \
                f"chain {index} starts from constant {value} behind {flops[-1]}"
        if SCAN_FLOP.match(instance.cell) and pin == "QN":
            if instance.name in flops:
                return flops, parity, f"chain {index} loops at {instance.name}"
            flops.append(instance.name)
            # The kit's scan flops drive QN alone, so every flop inverts what passes along the chain.
            parity ^= 1
            bit = instance.pins["SI"][0]
        elif AND_GATE.match(instance.cell) and pin == "Y":
            chain_inputs = [instance.pins[name][0] for name in ("A", "B")
                            if not from_scan_enable(design, instance.pins[name][0])]
            if len(chain_inputs) != 1:
                return flops, parity, \
                    f"chain {index} passes {instance.cell} {instance.name} without scan_en on one input"
            bit = chain_inputs[0]
        else:
            return flops, parity, f"chain {index} passes {instance.cell} {instance.name} pin {pin}"
    return flops, parity, f"chain {index} has no end"


def synchronizer_first_stages(design, domains, port_domain, patterns):
    """Flops named as first stages, or fed from another domain through buffers alone."""
    found = set()
    for name, instance in design.instances.items():
        if name not in domains:
            continue
        if any(fnmatch.fnmatchcase(name.lstrip("\\"), pattern) for pattern in patterns):
            found.add(name)
            continue
        bit, driver, _ = follow(design, instance.pins["D"][0])
        if driver is not None:
            source = domains.get(driver[0].name)
            if driver[0].name in domains and source != domains[name]:
                found.add(name)
        else:
            port = bit.split("[")[0]
            if port in design.ports and port_domain(port) not in (domains[name], "constant"):
                found.add(name)
    return found


class OrderError(Exception):
    pass


def netlist_name(name):
    return name[1:] if name.startswith("\\") else name


def table_name(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_table(path):
    """Flops of each chain in the handed-off table, by position."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != ["chain", "position", "flop"]:
        raise OrderError(f"{path} line 1 is not the header chain, position, flop")
    chains = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit() or not fields[2]:
            raise OrderError(f"{path} line {number} is not read: {line!r}")
        flops = chains.setdefault(int(fields[0]), [])
        if int(fields[1]) != len(flops) + 1:
            raise OrderError(f"{path} line {number} gives chain {fields[0]} position {fields[1]} "
                             f"after position {len(flops)}")
        flops.append(table_name(fields[2]))
    return chains


def read_record(path):
    """Plusargs of the handed-off record: the chain count, and each chain's length and inversion."""
    values = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            match = re.fullmatch(r"\+(chains|length\d+|invert\d+)=(\d+)", line.strip())
            if not match:
                raise OrderError(f"{path} line {number} is not read: {line.rstrip()!r}")
            if match[1] in values:
                raise OrderError(f"{path} line {number} gives +{match[1]} again")
            values[match[1]] = int(match[2])
    return values


def read_order_file(read, path):
    try:
        return read(path), None
    except OSError as error:
        return {}, f"{error.strerror}: {path}"
    except OrderError as error:
        return {}, str(error)


def first_difference(listed, traced):
    for position, (expected, found) in enumerate(zip(listed, traced), 1):
        if expected != found:
            return f"position {position} is {expected} in the table and {found} in the netlist"
    if len(listed) > len(traced):
        return f"position {len(traced) + 1} is {listed[len(traced)]} in the table, past the netlist's last flop"
    if len(traced) > len(listed):
        return f"position {len(listed) + 1} is {traced[len(listed)]} in the netlist, past the table's last flop"
    return None


def compare_order(chains, table, record):
    """Each chain's first difference from the handed-off table, and each length or inversion that differs."""
    count = len(chains)
    order = [f"the table holds chain {index}, which the netlist lacks" for index in sorted(table) if index >= count]
    lengths = [f"+{key} is {value}, which the netlist lacks" for key, value in sorted(record.items())
               if key != "chains" and int(re.sub(r"^\D+", "", key)) >= count]
    if record.get("chains") != count:
        lengths.insert(0, f"+chains is {record.get('chains', 'missing')}, the netlist has {count}")
    for index, flops, parity, problem in chains:
        if problem:
            order.append(f"chain {index} is not compared: {problem}")
            lengths.append(f"chain {index} is not compared: {problem}")
            continue
        if index not in table:
            order.append(f"chain {index} is not in the table")
        else:
            difference = first_difference(table[index], [netlist_name(name) for name in flops])
            if difference:
                order.append(f"chain {index}: {difference}")
        for key, traced in ((f"length{index}", len(flops)), (f"invert{index}", parity)):
            if record.get(key) != traced:
                lengths.append(f"+{key} is {record.get(key, 'missing')}, the netlist gives {traced}")
    return order, lengths


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and hold them to the scan plan "
                                                 "and to the handed-off order.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="sme")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--items", help="write PASS/FAIL items here")
    parser.add_argument("--key", default="scan_chains", help="key prefix of the items")
    parser.add_argument("--order", help="folder of the handed-off order, scan_chains.tsv and scan_chains.f")
    parser.add_argument("--order-only", action="store_true",
                        help="write only the comparison with the handed-off order")
    parser.add_argument("--sync-first", action="append", default=[],
                        help="instance names (glob) of synchronizer first stages")
    parser.add_argument("--unscanned", action="append", default=[],
                        help="instance names (glob) of flops planned outside the chains")
    args = parser.parse_args()

    if not os.path.isfile(args.netlist):
        print(f"scan_chains: no netlist {args.netlist}", file=sys.stderr)
        return 1
    if args.order_only and not args.order or args.order and not args.items:
        print("scan_chains: --order needs --items, and --order-only needs --order", file=sys.stderr)
        return 1
    design = reader.read(args.netlist, args.top)
    clocks = {design.find("clk"): "clk", design.find("hclk"): "hclk"}
    domains = clock_domains(design, clocks)

    def port_domain(port):
        if port in ("clk", "hclk", "scan_en", "test_mode") or port.startswith("scan_in"):
            return "constant"
        if port.startswith("ahb_"):
            return "hclk"
        if port == "rst_n":
            return "reset"
        return "clk"

    chains = []
    for index in range(args.chains):
        flops, parity, problem = trace(design, index)
        chains.append((index, flops, parity, problem))

    # CHAIN TABLE
    print(f"{'chain':>5} {'flops':>6} {'inverts':>7} {'domains':12} end")
    for index, flops, parity, problem in chains:
        kinds = sorted({str(domains.get(name)) for name in flops})
        end = flops[-1] if flops else "-"
        print(f"{index:5} {len(flops):6} {parity:7} {','.join(kinds):12} {problem or end}")

    if not args.items:
        return 0 if all(problem is None for *_, problem in chains) else 1

    items = []

    def item(ok, name, figure, message):
        items.append(f"{'PASS' if ok else 'FAIL'}\t{args.key}.{name}\t{figure}\t{message}")

    def planned_outside(name):
        return any(fnmatch.fnmatchcase(name.lstrip("\\"), pattern) for pattern in args.unscanned)

    # CHAIN RULES
    if not args.order_only:
        tied = [index for index, flops, parity, problem in chains if problem and "tied" in problem]
        if len(tied) == args.chains:
            item(False, "stitched", "0", "chains not stitched: every scan_out is tied")
        else:
            broken = [problem for *_, problem in chains if problem]
            item(not broken, "stitched", str(args.chains - len(broken)),
                 "; ".join(broken) or f"{args.chains} chains from scan_in to scan_out")

            chained = [name for _, flops, *_ in chains for name in flops]
            on_chain = set(chained)
            loose = [name for name in chained
                     if not from_scan_enable(design, design.instances[name].pins["SE"][0])]
            item(not loose, "enable", str(len(loose)),
                 f"scan enable not from scan_en: {', '.join(loose[:5])}" if loose else
                 f"every one of {len(chained)} flops on a chain shifts on scan_en")

            wrong = [f"chain {index} holds {sorted({str(domains.get(name)) for name in flops})}"
                     for index, flops, *_ in chains
                     if {domains.get(name) for name in flops} - {"hclk" if index == 0 else "clk"}]
            item(not wrong, "domains", "", "; ".join(wrong) or "chain 0 hclk, chains 1 to 7 clk")

            lengths = [len(flops) for index, flops, *_ in chains if index > 0]
            spread = max(lengths) - min(lengths) if lengths else 0
            item(spread <= 1, "balance", str(spread),
                 f"clk chains hold {min(lengths)} to {max(lengths)} flops" if lengths else "no clk chain")

            outside = sorted(name for name in domains if name not in on_chain and not planned_outside(name))
            item(not outside, "coverage", str(len(outside)),
                 f"flops outside every chain: {', '.join(outside[:5])}" if outside else "every flop is on a chain")

            inside = [name for name in chained if planned_outside(name)]
            item(not inside, "unscanned", str(len(inside)),
                 f"flops planned outside the chains are on one: {', '.join(inside[:5])}" if inside else
                 "no flop planned outside the chains is on one")

            first = synchronizer_first_stages(design, domains, port_domain, args.sync_first)
            ends = [f"chain {index} ends on {flops[-1]}"
                    for index, flops, *_ in chains if flops and flops[-1] in first]
            item(not ends, "ends", str(len(first)),
                 "; ".join(ends) or f"no chain ends on one of {len(first)} synchronizer first stages")

    # HANDED-OFF ORDER
    if args.order:
        table_path = os.path.join(args.order, "scan_chains.tsv")
        record_path = os.path.join(args.order, "scan_chains.f")
        table, table_problem = read_order_file(read_table, table_path)
        record, record_problem = read_order_file(read_record, record_path)
        order, lengths = compare_order(chains, table, record)
        total = sum(len(flops) for _, flops, *_ in chains)
        if table_problem:
            item(False, "order", "", f"handed-off table not read: {table_problem}")
        else:
            item(not order, "order", str(len(order)),
                 "; ".join(order) or f"{len(chains)} chains of {total} flops in the order of {table_path}")
        if record_problem:
            item(False, "lengths", "", f"handed-off plusargs not read: {record_problem}")
        else:
            item(not lengths, "lengths", str(len(lengths)),
                 "; ".join(lengths) or f"lengths and inversions of {len(chains)} chains as in {record_path}")

    with open(args.items, "w") as handle:
        handle.write("\n".join(items) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
