#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

# BIST_FAIL0 bit 8s + m is bank m of slice s, and BIST_FAIL1 bits 0 to 3 are
# the release partition's macros, in the order of the fail vector that
# rob_top, rob_slice, rob_staging and rob_counters build
SLICE_BANK = "g_bank\\[{bank}\\].u_bank.u_sram.u_macro"
RELEASE_MACROS = [
    ("u_staging.u_low.g_deep.u_sram.u_macro", "staging, descriptor (low)"),
    ("u_staging.u_high.g_deep.u_sram.u_macro", "staging, domain and sequence (high)"),
    ("u_counters.u_pipe0.u_bank.g_short.u_sram.u_macro", "counters, releases and timeouts"),
    ("u_counters.u_pipe1.u_bank.g_short.u_sram.u_macro", "counters, skips and lates"),
]

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
# orientation of a part placed in an oriented parent: the parent's flips
# apply after the part's own
COMPOSE = {
    ("N", "N"): "N", ("FN", "N"): "FN",
    ("N", "FS"): "FS", ("FN", "FS"): "S",
    ("N", "FN"): "FN", ("FN", "FN"): "N",
    ("N", "S"): "S", ("FN", "S"): "FS",
}


class MapError(Exception):
    pass


def read_def(path, wanted):
    text = pathlib.Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die or "END COMPONENTS" not in text:
        raise MapError(f"{path} has no UNITS, DIEAREA or complete COMPONENTS")
    scale = float(units.group(1))
    size = ((int(die.group(3)) - int(die.group(1))) / scale, (int(die.group(4)) - int(die.group(2))) / scale)
    found = {}
    for line in text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")].splitlines():
        match = COMPONENT.match(line)
        if match and match.group(2) in wanted:
            found[match.group(1)] = (match.group(2), int(match.group(3)) / scale, int(match.group(4)) / scale,
                                     match.group(5))
    return size, found


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        macro = None
        for line in pathlib.Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        raise MapError("no macro size in the LEFs")
    return sizes


def place(parent, parent_size, child, child_size):
    # box of a child in its parent's parent, for the orientations used here
    x, y, orientation = parent
    cx, cy, child_orientation = child
    width, height = child_size
    if orientation == "N":
        low = (x + cx, y + cy)
    elif orientation == "FS":
        low = (x + cx, y + parent_size[1] - cy - height)
    elif orientation == "FN":
        low = (x + parent_size[0] - cx - width, y + cy)
    elif orientation == "S":
        low = (x + parent_size[0] - cx - width, y + parent_size[1] - cy - height)
    else:
        raise MapError(f"orientation {orientation} is not handled")
    key = (child_orientation, orientation)
    if key not in COMPOSE:
        raise MapError(f"orientation {child_orientation} in {orientation} is not handled")
    return low, (low[0] + width, low[1] + height), COMPOSE[key]


def main():
    parser = argparse.ArgumentParser(description="Map the BIST fail bits to their macros and places on the die.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", action="append", required=True, help="LEVEL=final.def")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        sizes = read_sizes(args.lef)
        partitions = {}
        for item in args.partition:
            level, path = item.split("=", 1)
            partitions[level] = read_def(path, set(sizes))
        for level in ("rob_slice", "rob_release"):
            if level not in partitions:
                raise MapError(f"no DEF for {level}")
        _, instances = read_def(args.top, {"rob_slice", "rob_release"})
    except (MapError, OSError, ValueError) as error:
        print(f"FAIL bist map: {error}")
        return 1

    bits = []
    for slice_index in range(4):
        for bank in range(8):
            bits.append(("BIST_FAIL0", 8 * slice_index + bank, f"u_slice{slice_index}", "rob_slice",
                         SLICE_BANK.format(bank=bank), "slice", str(slice_index), f"bank {bank}"))
    for index, (macro, function) in enumerate(RELEASE_MACROS):
        bits.append(("BIST_FAIL1", index, "u_release", "rob_release", macro, "release", "-", function))

    rows = []
    failures = 0
    used = {level: set() for level in partitions}
    for register, bit, instance, level, macro, level_name, slice_name, function in bits:
        size, macros = partitions[level]
        if instance not in instances or instances[instance][0] != level:
            print(f"FAIL bist map: no {level} instance {instance} in {args.top}")
            failures += 1
            continue
        if macro not in macros:
            print(f"FAIL bist map: no macro for {register} bit {bit}: {macro} is not in the {level} DEF")
            failures += 1
            continue
        used[level].add(macro)
        master, mx, my, orientation = macros[macro]
        _, px, py, partition_orientation = instances[instance]
        low, high, placed = place((px, py, partition_orientation), size, (mx, my, orientation), sizes[master])
        rows.append([f"``{register}``", str(bit), f"``{instance}/{macro.replace(chr(92), '')}``", level_name,
                     slice_name, function, master.replace("fakeregfile_", ""),
                     f"{low[0]:.2f}, {low[1]:.2f}", f"{high[0]:.2f}, {high[1]:.2f}", placed])
    for level, (_, macros) in partitions.items():
        for macro in sorted(set(macros) - used[level]):
            print(f"FAIL bist map: {level} macro {macro} has no fail bit")
            failures += 1
    if failures:
        print(f"FAIL bist map: {failures} faults")
        return 1

    header = ["Register", "Bit", "Macro instance", "Level", "Slice", "Bank or function", "Words x bits",
              "Lower left (um)", "Upper right (um)", "Orient"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [
        ".. Generated by make report-bist-map (scripts/bist_map.py) from the routed DEFs of the top and",
        "   the partitions. Do not edit by hand.",
        "",
        rule,
        "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(),
        rule,
    ]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"bist map: {len(rows)} fail bits written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
