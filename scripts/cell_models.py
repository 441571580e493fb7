#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

FLAVOURS = ("R", "L", "SL")
PHYSICAL = ("TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4",
            "DECAPx6", "DECAPx10")


def main():
    parser = argparse.ArgumentParser(description="Simulation models of the cells in every threshold flavour.")
    parser.add_argument("stdcell", type=pathlib.Path, help="the platform's verilog/stdcell folder")
    parser.add_argument("output", type=pathlib.Path)
    args = parser.parse_args()

    sources = sorted(args.stdcell.glob("asap7sc7p5t_*_RVT_*.v"))
    if len(sources) != 5:
        sys.exit(f"cell models: expected 5 RVT model files in {args.stdcell}, found {len(sources)}")

    # the same primitives stand in several files, so they are written once
    primitives = {}
    bodies = []
    for source in sources:
        text = source.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive\b", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        text = re.sub(r"^primitive\s+\w+.*?^endprimitive\b", "", text, flags=re.M | re.S)
        bodies.append(text)
    if not primitives:
        sys.exit("cell models: no primitive found")

    lines = ["`timescale 1ns/10ps"]
    lines += primitives.values()
    modules = 0
    for flavour in FLAVOURS:
        for body in bodies:
            renamed = re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavour}", body)
            modules += len(re.findall(r"^module\b", renamed, re.M))
            lines.append(renamed)
        for cell in PHYSICAL:
            lines.append(f"module {cell}_ASAP7_75t_{flavour};\nendmodule")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")
    print(f"cell models: {modules} cells in {len(FLAVOURS)} flavours, {len(primitives)} primitives")


if __name__ == "__main__":
    main()
