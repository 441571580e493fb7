#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with some output ports made internal wires.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    args = parser.parse_args()

    text = args.netlist.read_text()
    header = re.search(rf"^module\s+{re.escape(args.top)}\s*\((.*?)\)\s*;", text, re.M | re.S)
    if not header:
        print(f"FAIL remove ports: no module {args.top} in {args.netlist}")
        return 1
    ports = [port.strip() for port in header.group(1).split(",")]
    for port in args.port:
        if port not in ports:
            print(f"FAIL remove ports: {args.top} has no port {port}")
            return 1
    kept = [port for port in ports if port not in args.port]
    body = text[header.end():]
    for port in args.port:
        body, count = re.subn(rf"^(\s*)output(\s+(\[\d+:\d+\]\s+)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", body, count=1, flags=re.M)
        if count != 1:
            print(f"FAIL remove ports: no output declaration of {port}")
            return 1
    start = text[:header.start()] + f"module {args.top} (" + ",\n    ".join(kept) + ");"
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(start + body)
    return 0


if __name__ == "__main__":
    sys.exit(main())
