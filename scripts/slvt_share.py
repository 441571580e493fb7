#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys
from collections import Counter

# shares the scan check's netlist reader and leaves no byte code in the checkout
sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from scan_chains import SPARE_PREFIX, NetlistError, Parser, is_spare  # noqa: E402

STANDARD_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


# spare cells serve later metal edits, not the function, so they are left
# out by instance name and counted apart
def def_masters(path):
    masters = Counter()
    spares = 0
    declared = None
    inside = False
    pending = ""
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not inside:
            if words[:1] == ["COMPONENTS"]:
                if len(words) < 2 or not words[1].isdigit():
                    raise NetlistError(f"{path}:{number}: unparsed COMPONENTS line")
                declared = int(words[1])
                inside = True
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            break
        pending = f"{pending} {line}".strip()
        if not pending.endswith(";"):
            continue
        fields = pending.split()
        pending = ""
        if len(fields) < 3 or fields[0] != "-":
            raise NetlistError(f"{path}:{number}: unparsed component {line.strip()[:60]!r}")
        if is_spare(fields[1]):
            spares += 1
        else:
            masters[fields[2]] += 1
    else:
        raise NetlistError(f"{path}: no complete COMPONENTS section")
    if sum(masters.values()) + spares != declared:
        raise NetlistError(f"{path}: {sum(masters.values()) + spares} components read, {declared} declared")
    return masters, spares


def netlist_masters(path, top):
    modules = Parser(pathlib.Path(path).read_text()).modules()
    if top not in modules:
        raise NetlistError(f"{path}: no module {top}")

    def count(name):
        masters = Counter()
        spares = 0
        for cell, instance, _ in modules[name].instances:
            if cell in modules:
                below, spares_below = count(cell)
                masters.update(below)
                spares += spares_below
            elif is_spare(instance.lstrip("\\")):
                spares += 1
            else:
                masters[cell] += 1
        return masters, spares

    return count(top)


def share(masters):
    counts = Counter()
    for master, number in masters.items():
        match = STANDARD_CELL.match(master)
        if not match:
            continue
        if PHYSICAL.match(match.group(1)):
            counts["physical"] += number
            continue
        counts["cells"] += number
        counts[match.group(2)] += number
    return counts


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells per level and over the design.")
    parser.add_argument("levels", nargs="+", metavar="LEVEL=FILE", help="a level and its DEF or netlist")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    parser.add_argument("--top", help="the level whose file places the others, for the whole design")
    args = parser.parse_args()

    levels = {}
    masters = {}
    spares = {}
    try:
        for item in args.levels:
            level, _, path = item.partition("=")
            if not path:
                raise NetlistError(f"{item}: give LEVEL=FILE")
            levels[level] = path
            if path.endswith(".def"):
                masters[level], spares[level] = def_masters(path)
            else:
                masters[level], spares[level] = netlist_masters(path, level)
    except (NetlistError, OSError, ValueError) as error:
        print(f"FAIL SLVT share: {error}")
        return 1

    failures = 0
    counts = {}
    print(f"{'level':<12} {'cells':>8} {'RVT':>8} {'LVT':>8} {'SLVT':>8} {'SLVT %':>7}  physical and spare cells left out")
    for level, found in masters.items():
        counts[level] = share(found)
        counts[level]["spare"] = spares[level]
        if counts[level]["cells"] == 0:
            print(f"FAIL {level}: no standard cell in {levels[level]}")
            failures += 1
            continue
        failures += report(level, counts[level], args.limit)

    # whole design: each level as often as the top places it
    if args.top:
        if args.top not in masters:
            print(f"FAIL whole design: no file for the top {args.top}")
            return 1
        total = Counter(counts[args.top])
        for level in masters:
            if level == args.top:
                continue
            copies = masters[args.top].get(level, 0)
            if copies == 0:
                print(f"FAIL whole design: {args.top} places no {level}")
                failures += 1
            for key, number in counts[level].items():
                total[key] += copies * number
        placed = [master for master in masters[args.top] if master not in masters
                  and not STANDARD_CELL.match(master) and not master.startswith("fakeregfile_")]
        if placed:
            print(f"FAIL whole design: no file for {', '.join(sorted(placed))}")
            failures += 1
        failures += report("design", total, args.limit)
    left_out = total["spare"] if args.top else sum(spares.values())
    print(f"left out {left_out} spare cells by name ({SPARE_PREFIX}*)")

    if failures:
        print(f"FAIL SLVT share: {failures} over {args.limit:g}% or unread")
        return 1
    print(f"PASS SLVT share: at most {args.limit:g}% everywhere")
    return 0


def report(name, counts, limit):
    percent = 100.0 * counts["SL"] / counts["cells"]
    status = "FAIL" if percent > limit else "ok  "
    print(f"{name:<12} {counts['cells']:>8} {counts['R']:>8} {counts['L']:>8} {counts['SL']:>8} "
          f"{percent:>6.1f}%  {counts['physical']} {counts['spare']}  {status.strip()}")
    return percent > limit


if __name__ == "__main__":
    sys.exit(main())
