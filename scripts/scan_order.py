#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

from scan_chains import BUFFER, INVERTER, SCAN_FLOP, Design, NetlistError, Parser, read_directions, trace

FORMAT = """\
# scan chains of {top}, traced from the routed netlists {netlists}
# A chain line gives its number, scan input, scan output, flop count, clock
# and whether scan_out carries the scan_in bit inverted. Its flops follow in
# shift order, the one next to scan_in first: position, instance path in the
# netlist ("/" after a partition instance), cell, and the inversions from
# scan_in to the flop's SI pin (0 or 1). The scan flops have only a QN
# output, so each flop inverts the bit that it passes on.
"""


def inversion_to(design, net, target):
    # parity of the buffers and inverters from a net to the SI pin of one flop
    queue = [(net, 0)]
    visited = {net}
    while queue:
        current, parity = queue.pop()
        for path, pin in design.sinks.get(current, []):
            cell = design.cells[path][0]
            if path == target and pin == "SI":
                return parity
            if (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                following = design.output(path, "Y")
                if following and following not in visited:
                    visited.add(following)
                    queue.append((following, parity ^ bool(INVERTER.match(cell))))
    raise NetlistError(f"no path to {target}/SI")


def main():
    parser = argparse.ArgumentParser(description="Write every scan chain's flops in shift order.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    try:
        directions = read_directions(args.lef)
        modules = {}
        for netlist in args.netlists:
            modules.update(Parser(pathlib.Path(netlist).read_text()).modules())
        design = Design(modules, args.top, directions)
    except (NetlistError, OSError, ValueError) as error:
        print(f"FAIL scan order: {error}")
        return 1

    inputs = sorted((bit for bit, (direction, _) in design.ports.items()
                     if direction == "input" and re.match(r"^scan_in\[\d+\]$", bit)),
                    key=lambda bit: int(bit[8:-1]))
    if not inputs:
        print(f"FAIL scan order: {args.top} has no scan_in port")
        return 1

    outputs = design.scan_outputs()
    lines = [FORMAT.format(top=args.top, netlists=" ".join(pathlib.Path(n).name for n in args.netlists))]
    total = 0
    for bit in inputs:
        index = int(bit[8:-1])
        try:
            flops, inversions, end = trace(design, design.ports[bit][1], outputs)
            parities = []
            net = design.ports[bit][1]
            parity = 0
            for flop in flops:
                parity ^= inversion_to(design, net, flop)
                parities.append(parity)
                parity ^= 1
                net = design.output(flop, "QN")
        except NetlistError as error:
            print(f"FAIL scan order chain {index}: {error}")
            return 1
        if not flops or not all(SCAN_FLOP.match(design.cells[flop][0]) for flop in flops):
            print(f"FAIL scan order chain {index}: holds no scan flop")
            return 1
        clocks = sorted({design.clock_root(design.cells[flop][1].get("CLK")) for flop in flops})
        inverted = "inverted" if inversions % 2 else "true"
        lines.append(f"chain {index} {bit} {end} {len(flops)} {','.join(clocks)} {inverted}\n")
        for position, (flop, parity) in enumerate(zip(flops, parities)):
            lines.append(f"  {position} {flop} {design.cells[flop][0]} {parity}\n")
        total += len(flops)

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("".join(lines))
    print(f"scan order {args.top}: {len(inputs)} chains, {total} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
