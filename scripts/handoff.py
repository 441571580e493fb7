#!/usr/bin/env python3
import argparse
import fnmatch
import hashlib
import pathlib
import re
import sys
import tomllib

PARTITIONS = ("rob_slice", "rob_release")
LEVELS = PARTITIONS + ("rob_top",)
CORNERS = {"slow": (0.63, 100.0), "typical": (0.70, 25.0), "fast": (0.77, 0.0)}
MODES = ("func", "mbist", "shift")
MANIFEST = "manifest.txt"

# cells that are empty or undefined on purpose, with the reason given to
# the reader of the manifest
NO_LAYOUT = {"fakeregfile_*": "the ASAP7 kit ships its register file macros as LEF and Liberty only, "
                              "with no layout, so the chip's own memory GDS must replace them"}
REFERENCED = {partition: f"reference only, defined in {partition}.gds" for partition in PARTITIONS}

# what each mode holds, from the architecture's mode table
BIST_SELECT = {"rob_top": [f"u_slice{index}/bist_sel" for index in range(4)] + ["u_release/bist_sel"],
               "rob_slice": ["bist_sel"], "rob_release": ["bist_sel"]}
CASES = {
    "func": {"bist_sel": "0"},
    "mbist": {"bist_sel": "1"},
    "shift": {"test_mode": "1"},
}
# pins that a mode leaves free, so that their paths are timed
FREE = {"shift": ["scan_en"]}


class Failure(Exception):
    pass


def views():
    """Every hand-off file: name, kind, level, extra, description."""
    found = []
    for level in PARTITIONS:
        found.append((f"{level}.gds", "gds", level, "partition",
                      f"layout of the {level} partition as routed, with fill"))
    found.append(("rob_top.gds", "gds", "rob_top", "top",
                  "layout of the top alone, whose partitions are references to the partitions' own GDS"))
    found.append(("rob_top_merged.gds", "gds", "rob_top", "merged",
                  "layout of the whole unit, the top with every partition merged in"))
    for level in LEVELS:
        unit = "the whole unit" if level == "rob_top" else f"the {level} partition"
        found.append((f"{level}.lef", "lef", level, None, f"abstract of {unit}, pins and obstructions on the routed layers"))
        for corner in CORNERS:
            found.append((f"{level}_{corner}.lib", "lib", level, corner,
                          f"timing view of {unit} at the {corner} corner, with its internal clock latency"))
        found.append((f"{level}.v", "verilog", level, None,
                      f"routed netlist of {level} with its scan chains stitched"
                      + (", the partitions as instances of their own modules" if level == "rob_top" else "")))
        for corner in CORNERS:
            note = ""
            if corner == "typical":
                note = ", extracted with the kit's one set of rules, as slow and fast are, since ASAP7 has no RC corners"
            found.append((f"{level}_{corner}.spef", "spef", level, corner,
                          f"parasitics of {level}'s own routing for the {corner} corner{note}"))
        for mode in MODES:
            found.append((f"{level}_{mode}.sdc", "sdc", level, mode,
                          f"constraints of {level} in {mode} mode, times in ps, clocks propagated, "
                          "port delays against the mean register arrival of the routed layout"))
        found.append((f"{level}.chains", "chains", level, None,
                      f"scan chains of {level} with every flop in shift order, format in its header"
                      + (", each chain through the partitions from die pin to die pin" if level == "rob_top" else "")))
    return found


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def def_masters(path):
    masters = set()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return masters
            elif inside and line.lstrip().startswith("- "):
                masters.add(line.split()[2])
    raise Failure(f"{path} has no complete COMPONENTS section")


def reason_for(name, named):
    for pattern, reason in named.items():
        if fnmatch.fnmatchcase(name, pattern):
            return reason
    return None


def check_gds(path, top, defs, named):
    """Open the layout; every cell must hold layout, or be named with its reason."""
    import klayout.db as db

    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise Failure(f"{path.name} does not open: {str(error).splitlines()[0]}")
    problems = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        problems.append(f"{path.name} has top cells {', '.join(tops) or 'none'}, not {top}")
    cells = {cell.name: cell for cell in layout.each_cell()}
    empty = {}
    for name, cell in sorted(cells.items()):
        if cell.is_ghost_cell():
            state = "is referenced but not defined"
        elif cell.is_empty():
            state = "is defined but empty"
        else:
            continue
        reason = reason_for(name, named)
        if reason is None:
            problems.append(f"{path.name}: cell {name} {state} and not named")
        else:
            empty[name] = reason
    for def_path in defs:
        for master in sorted(def_masters(def_path)):
            if master not in cells:
                problems.append(f"{path.name}: {master}, placed in {pathlib.Path(def_path).name}, has no cell")
    if problems:
        raise Failure("; ".join(problems[:6]) + (f"; {len(problems) - 6} more" if len(problems) > 6 else ""))
    return len(cells), empty


def period_limits(limits, mode):
    """Clock periods in ps that the locked limits give a mode."""
    periods = {}
    for entry in limits.get("timing", {}).get("clock", []):
        if mode in entry.get("modes", [mode]) and "period_ns" in entry:
            periods.setdefault(entry["name"], entry["period_ns"] * 1000.0)
    return periods


def check_sdc(text, level, mode, limits):
    problems = []
    clocks = dict(re.findall(r"create_clock -name (\S+) -period ([0-9.]+)", text))
    if not clocks:
        raise Failure(f"{level}_{mode}.sdc creates no clock")
    periods = period_limits(limits, mode)
    for clock, period in clocks.items():
        limit = periods.get(clock, periods.get("*"))
        if limit is None:
            problems.append(f"clock {clock} has no period in the limits for {mode}")
        elif abs(float(period) - limit) > 0.01:
            problems.append(f"clock {clock} at {float(period):g} ps, the limits give {limit:g} ps in {mode}")
    cases = {}
    for value, names in re.findall(r"set_case_analysis (\S+) \[get_(?:ports|pins) \{?([^\]}]+)\}?\]", text):
        for name in names.split():
            cases[name] = value
    for pin, value in CASES[mode].items():
        if pin == "test_mode" and level != "rob_top":
            continue
        for target in BIST_SELECT[level] if pin == "bist_sel" else [pin]:
            if target not in cases:
                problems.append(f"{target} has no case value in {mode}")
            elif cases[target] != value:
                problems.append(f"{target} held at {cases[target]} in {mode}, not {value}")
    for pin in FREE.get(mode, []):
        if pin in cases:
            problems.append(f"{pin} held at {cases[pin]} in {mode}, where it is timed")
    if problems:
        raise Failure(f"{level}_{mode}.sdc: " + "; ".join(problems))


def check_view(folder, name, kind, level, extra, args):
    path = folder / name
    if not path.exists():
        raise Failure(f"missing view {name}")
    if path.stat().st_size == 0:
        raise Failure(f"empty view {name}")
    if kind == "gds":
        defs = {"partition": [args.defs[level]], "top": [args.defs["rob_top"]],
                "merged": [args.defs[level] for level in LEVELS]}[extra]
        named = dict(NO_LAYOUT, **REFERENCED) if extra == "top" else NO_LAYOUT
        return check_gds(path, level, defs, named)
    text = path.read_text(errors="replace")
    expected = {
        "lef": [f"MACRO {level}\n", "  PIN ", f"END {level}\n"],
        "lib": [f'cell ("{level}")', "related_pin", "timing() {"],
        "verilog": [f"module {level} (", "endmodule"],
        "spef": [f'*DESIGN "{level}"', "*D_NET "],
        "sdc": [f"current_design {level}\n", "create_clock "],
        "chains": ["chain 0 scan_in[0] "],
    }[kind]
    for word in expected:
        if word not in text:
            raise Failure(f"{name} holds no {word.strip()!r}")
    if kind == "lib":
        voltage, temperature = CORNERS[extra]
        found = re.search(r"nom_voltage : ([0-9.]+);", text), re.search(r"nom_temperature : ([-0-9.]+);", text)
        if not all(found) or (float(found[0][1]), float(found[1][1])) != (voltage, temperature):
            raise Failure(f"{name} is not characterized at the {extra} corner ({voltage} V, {temperature} C)")
    if kind == "sdc":
        check_sdc(text, level, extra, tomllib.loads((args.root / f"signoff/{level}{args.limits}.limits.toml").read_text()))
    if kind == "chains":
        declared = sum(int(count) for count in re.findall(r"^chain \d+ \S+ \S+ (\d+) ", text, re.M))
        listed = len(re.findall(r"^  \d+ \S+ \S+ [01]$", text, re.M))
        if declared == 0 or declared != listed:
            raise Failure(f"{name} declares {declared} flops and lists {listed}")
    return None


def write(args):
    folder = args.folder
    entries = []
    empties = []
    failures = []
    for name, kind, level, extra, description in views():
        try:
            result = check_view(folder, name, kind, level, extra, args)
        except (Failure, OSError) as error:
            failures.append(str(error))
            continue
        if result:
            count, empty = result
            description += f" ({count} cells)"
            empties += [(name, cell, reason) for cell, reason in empty.items()]
        entries.append((name, description))
    known = {name for name, *_ in views()} | {MANIFEST}
    for path in sorted(folder.iterdir()):
        if path.name not in known:
            failures.append(f"{path.name} is no hand-off view")
    if failures:
        for failure in failures:
            print(f"FAIL handoff: {failure}")
        return 1

    lines = ["# Iserlohn-ROB hand-off views, written by make handoff",
             "# file lines: SHA-256, bytes, file name, what it holds",
             "# cell lines: GDS file, cell without layout, why it has none"]
    for name, description in entries:
        path = folder / name
        lines.append(f"file {sha256(path)} {path.stat().st_size} {name} {description}")
    for name, cell, reason in empties:
        lines.append(f"cell {name} {cell} {reason}")
    (folder / MANIFEST).write_text("\n".join(lines) + "\n")
    print(f"handoff: {len(entries)} views, {len(empties)} cells without layout named, in {folder / MANIFEST}")
    return 0


def check(args):
    folder = args.folder
    manifest = folder / MANIFEST
    if not manifest.is_file():
        print(f"FAIL handoff: no {MANIFEST} in {folder}")
        return 1
    failures = []
    listed = set()
    for number, line in enumerate(manifest.read_text().splitlines(), 1):
        if not line or line.startswith("#") or line.startswith("cell "):
            continue
        words = line.split(" ", 4)
        if words[0] != "file" or len(words) < 5:
            failures.append(f"{MANIFEST} line {number} is not a file line")
            continue
        _, digest, size, name, _ = words
        listed.add(name)
        path = folder / name
        if not path.is_file():
            failures.append(f"missing view {name}")
        elif path.stat().st_size == 0:
            failures.append(f"empty view {name}")
        elif str(path.stat().st_size) != size or sha256(path) != digest:
            failures.append(f"{name} does not match its SHA-256 in {MANIFEST}")
    expected = {name for name, *_ in views()}
    for name in sorted(expected - listed):
        failures.append(f"{name} is not in {MANIFEST}")
    for path in sorted(folder.iterdir()):
        if path.name != MANIFEST and path.name not in listed:
            failures.append(f"{path.name} is not in {MANIFEST}")
    for failure in failures:
        print(f"FAIL handoff: {failure}")
    if not failures:
        print(f"PASS handoff: {len(listed)} views match {MANIFEST}")
    return 1 if failures else 0


def gds(args):
    named = dict(NO_LAYOUT)
    for entry in args.named:
        pattern, _, reason = entry.partition("=")
        named[pattern] = reason
    try:
        count, empty = check_gds(args.gds, args.top, args.defs_list, named)
    except (Failure, OSError) as error:
        print(f"FAIL handoff: {error}")
        return 1
    print(f"PASS handoff: {args.gds.name} opens with {count} cells, {len(empty)} named without layout")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views and write or check their manifest.")
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("folder", type=pathlib.Path)
    writer.add_argument("--root", type=pathlib.Path, required=True)
    writer.add_argument("--def", dest="def_pairs", action="append", default=[], help="LEVEL=DEF")
    writer.add_argument("--limits", default="", help="suffix of the limits files, such as _1125 for a speed grade")
    checker = commands.add_parser("check")
    checker.add_argument("folder", type=pathlib.Path)
    constraints = commands.add_parser("sdc")
    constraints.add_argument("sdc", type=pathlib.Path)
    constraints.add_argument("--level", required=True, choices=LEVELS)
    constraints.add_argument("--mode", required=True, choices=sorted(CASES))
    constraints.add_argument("--root", type=pathlib.Path, required=True)
    constraints.add_argument("--limits", default="")
    single = commands.add_parser("gds")
    single.add_argument("gds", type=pathlib.Path)
    single.add_argument("--top", required=True)
    single.add_argument("--def", dest="defs_list", action="append", default=[])
    single.add_argument("--named", action="append", default=[], help="PATTERN=REASON")
    args = parser.parse_args()
    if args.command == "write":
        args.defs = dict(pair.split("=", 1) for pair in args.def_pairs)
        missing = [level for level in LEVELS if level not in args.defs]
        if missing:
            parser.error(f"no DEF for {', '.join(missing)}")
        return write(args)
    if args.command == "check":
        return check(args)
    if args.command == "sdc":
        limits = tomllib.loads((args.root / f"signoff/{args.level}{args.limits}.limits.toml").read_text())
        try:
            check_sdc(args.sdc.read_text(), args.level, args.mode, limits)
        except Failure as failure:
            print(f"FAIL handoff: {failure}")
            return 1
        print(f"PASS handoff: {args.sdc.name} holds the {args.mode} mode's cases")
        return 0
    return gds(args)


if __name__ == "__main__":
    sys.exit(main())
