#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Turn output ports of a netlist's top into internal wires.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", default="sme")
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, flags=re.S)
    if not header:
        sys.exit(f"drop_port: module {args.top} not found in {args.netlist}")
    ports = [port.strip() for port in header.group(1).split(",")]
    missing = [port for port in args.port if port not in ports]
    if missing:
        sys.exit(f"drop_port: {args.top} has no port {', '.join(missing)}")
    kept = ", ".join(port for port in ports if port not in args.port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    for port in args.port:
        text, count = re.subn(r"^(\s*)output(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;",
                              r"\1wire\2 " + port + ";", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"drop_port: no output declaration of {port}")
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
