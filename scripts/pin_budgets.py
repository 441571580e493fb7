#!/usr/bin/env python3
"""Partition port budgets from the pin table of flow/boundary_slack.tcl."""
import argparse
import math
import re
import sys
from collections import defaultdict

PARTITIONS = {"rob_slice": ["u_slice0", "u_slice1", "u_slice2", "u_slice3"], "rob_release": ["u_release"]}
ROW = re.compile(r"^pin (slow|fast) (\w+) (u_\w+) (\S+) ([-0-9.]+) (input|output|untimed)"
                 r"(?: ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+))?$")


def read_rows(paths):
    rows = []
    for path in paths:
        with open(path) as table:
            for number, line in enumerate(table, 1):
                line = line.strip()
                if not line:
                    continue
                match = ROW.match(line)
                if not match:
                    sys.exit(f"FAIL {path}:{number}: cannot parse '{line}'")
                corner, mode, instance, port, mean, kind, *times = match.groups()
                if (kind == "untimed") != (times[0] is None):
                    sys.exit(f"FAIL {path}:{number}: cannot parse '{line}'")
                rows.append((corner, mode, instance, port, float(mean), kind,
                             None if times[0] is None else tuple(float(value) for value in times)))
    return rows


def read_budget_list(path):
    entry = re.compile(r"^\s*\{(\S+)\} \{(input|output|untimed) ([-0-9.]+) ([-0-9.]+)\}$")
    budgets = {}
    inside = False
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.rstrip("\n")
            if not inside:
                if text.startswith("set pin_budgets {"):
                    inside = True
                elif text.strip() and not text.lstrip().startswith("#"):
                    sys.exit(f"FAIL pin budgets: {path}:{number}: cannot parse '{text}'")
                continue
            if text.strip() == "}":
                inside = False
                continue
            match = entry.match(text)
            if not match:
                sys.exit(f"FAIL pin budgets: {path}:{number}: cannot parse '{text}'")
            name, kind, latest, earliest = match.groups()
            budgets[name] = (kind, float(latest), float(earliest))
    if inside or not budgets:
        sys.exit(f"FAIL pin budgets: {path} holds no complete pin_budgets list")
    return budgets


def outside_views(row, args):
    """Latest and earliest outside figure of a timed row, each with the slack
    of the paths behind it, in the budgets' terms: an input's arrival, or what
    the outside needs of an output, from the mean register clock, with the
    maximum brought to the core period."""
    corner, mode, instance, port, mean, kind, (late, early, setup, hold) = row
    period = args.shift_period if mode == "shift" else args.period
    if kind == "input":
        latest = late - mean
        earliest = early - mean
    else:
        latest = period + mean - args.setup_uncertainty - (late + setup)
        earliest = mean + args.hold_uncertainty - (early - hold)
    return latest - (period - args.period), setup, earliest, hold


def outside_share(slack, args):
    """The part of a path's slack that the budget leaves outside the partition."""
    if slack <= 0:
        return 0.0
    return max(args.outside_share * slack, min(slack, args.least_margin))


def group_of(port, direction):
    name = re.sub(r"\[\d+\]$", "", port)
    if name.startswith("bist_fail"):
        return "bist_fail", direction
    if name in ("rst_n", "credit_overrun", "cmp_hold"):
        return name, direction
    return name.split("_")[0] + "_*", direction


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--setup-uncertainty", type=float, default=28.0)
    parser.add_argument("--hold-uncertainty", type=float, default=10.0)
    parser.add_argument("--shift-period", type=float, default=10000.0)
    parser.add_argument("--outside-share", type=float, default=2.0 / 3.0)
    parser.add_argument("--least-margin", type=float, default=10.0)
    parser.add_argument("--default-inside", type=float, default=200.0)
    parser.add_argument("--level", required=True, choices=sorted(PARTITIONS))
    parser.add_argument("--widen", help="budgets of an earlier round, which the new ones may only widen")
    parser.add_argument("--widen-margin", type=float,
                        help="widen a missed pin to the layout's figure and this margin, in place of the slack share")
    parser.add_argument("--widen-min-margin", type=float,
                        help="the margin of a widened minimum, where it differs from that of a maximum")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--toml", required=True)
    parser.add_argument("tables", nargs="+")
    args = parser.parse_args()

    rows = read_rows(args.tables)
    instances = PARTITIONS[args.level]
    corners = {row[0] for row in rows}
    if corners != {"slow", "fast"}:
        sys.exit(f"FAIL pin budgets: need the slow and fast tables, got {sorted(corners)}")
    modes = {row[1] for row in rows}
    if modes != {"func", "mbist", "shift"}:
        sys.exit(f"FAIL pin budgets: need the func, mbist and shift tables, got {sorted(modes)}")

    late = defaultdict(list)
    early = defaultdict(list)
    views = {}
    directions = {}
    seen = defaultdict(set)
    for row in rows:
        corner, mode, instance, port, mean, kind, times = row
        if instance not in instances:
            continue
        seen[port].add(instance)
        if kind == "untimed":
            continue
        directions[port] = kind
        # the maximum comes from the slow corner and the minimum from both,
        # with the share of the slack taken where each side binds: a budget
        # holds at both corners, and the slow corner's ample hold slack would
        # otherwise set a minimum that the fast corner cannot meet. Shift's
        # maximum follows from the core period's.
        latest, setup, earliest, hold = outside_views(row, args)
        view = views.setdefault(port, {"late": -math.inf, "early": math.inf})
        view["late"] = max(view["late"], latest)
        view["early"] = min(view["early"], earliest)
        if corner == "slow" and mode != "shift":
            late[port].append(latest + outside_share(setup, args))
        if corner == "fast":
            early[port].append(earliest - outside_share(hold, args))
        else:
            early[port].append(earliest - min(max(hold, 0.0), args.least_margin))
    if not seen:
        sys.exit(f"FAIL pin budgets: no rows of {args.level}")
    for port, found in seen.items():
        if found != set(instances):
            sys.exit(f"FAIL pin budgets: {port} is missing on {sorted(set(instances) - found)}")

    default_max = args.period - args.setup_uncertainty - args.default_inside
    budgets = {}
    for port in sorted(seen):
        if port not in directions:
            budgets[port] = ("untimed", default_max, 0.0)
            continue
        high = math.ceil(max(late[port])) if late[port] else default_max
        budgets[port] = (directions[port], high, math.floor(min(early[port])))

    # budgets that a built partition has already met are kept, and a pin
    # whose outside the new layout puts beyond them is widened just past it,
    # so the partitions keep the ranges they were laid out to
    if args.widen and args.widen_margin is not None:
        earlier = read_budget_list(args.widen)
        if set(earlier) != set(budgets):
            sys.exit(f"FAIL pin budgets: {args.widen} and the tables name different pins")
        widened = []
        min_margin = args.widen_margin if args.widen_min_margin is None else args.widen_min_margin
        for port, (kind, high, low) in earlier.items():
            if kind == "untimed" or budgets[port][0] == "untimed":
                continue
            if kind != budgets[port][0]:
                sys.exit(f"FAIL pin budgets: {port} is an {budgets[port][0]} now and an {kind} in {args.widen}")
            late_view, early_view = views[port]["late"], views[port]["early"]
            if late_view > high:
                high = math.ceil(late_view + args.widen_margin)
            if early_view < low:
                low = math.floor(early_view - min_margin)
            if (high, low) != earlier[port][1:]:
                widened.append(port)
            budgets[port] = (kind, high, low)
        print(f"pin budgets {args.level}: {len(widened)} pins widened")
    elif args.widen:
        earlier = read_budget_list(args.widen)
        if set(earlier) != set(budgets):
            sys.exit(f"FAIL pin budgets: {args.widen} and the tables name different pins")
        widened = []
        for port, (kind, high, low) in earlier.items():
            if kind == "untimed" or budgets[port][0] == "untimed":
                continue
            if kind != budgets[port][0]:
                sys.exit(f"FAIL pin budgets: {port} is an {budgets[port][0]} now and an {kind} in {args.widen}")
            if views[port]["late"] > high or views[port]["early"] < low:
                widened.append(port)
                budgets[port] = (kind, max(high, budgets[port][1]), min(low, budgets[port][2]))
            else:
                budgets[port] = (kind, high, low)
        print(f"pin budgets {args.level}: {len(widened)} pins widened: {' '.join(widened)}")

    with open(args.tcl, "w") as out:
        out.write(f"# generated by scripts/pin_budgets.py from the flat pin table of the grade's\n"
                  f"# routed levels; do not edit. Each entry: direction, max and min delay in ps\n"
                  f"# from the mean register clock arrival. Untimed pins keep the default.\n")
        out.write("set pin_budgets {\n")
        for port, (kind, high, low) in budgets.items():
            out.write(f"  {{{port}}} {{{kind} {high:g} {low:g}}}\n")
        out.write("}\n")

    # the limits' entries: one a bus or pin, split where one bit's earliest
    # lies beyond another's latest, since an entry holds one range
    buses = defaultdict(list)
    for port, (kind, high, low) in budgets.items():
        if kind != "untimed":
            buses[(re.sub(r"\[\d+\]$", "", port), kind)].append((high, low, port))
    entries = []
    for (bus, kind), pins in sorted(buses.items()):
        clusters = []
        for high, low, port in sorted(pins):
            if clusters and max(low, clusters[-1]["low"]) <= min(high, clusters[-1]["high"]):
                clusters[-1]["low"] = max(low, clusters[-1]["low"])
                clusters[-1]["high"] = min(high, clusters[-1]["high"])
                clusters[-1]["ports"].append(port)
            else:
                clusters.append({"low": low, "high": high, "ports": [port]})
        for cluster in clusters:
            whole = len(clusters) == 1
            names = [bus + ("*" if len(pins) > 1 or cluster["ports"][0] != bus else "")] if whole else sorted(cluster["ports"])
            entries.append((kind, names, cluster["low"], cluster["high"]))
    with open(args.toml, "w") as out:
        out.write("# generated by scripts/pin_budgets.py with the budgets in the constraints:\n"
                  "# the SDC's -min is at most the first figure and its -max at least the\n"
                  "# second. The first entry that names a pin binds it, and the rest keep\n"
                  "# the default budget.\n")
        for kind, names, low, high in entries:
            key = "input_ns" if kind == "input" else "output_ns"
            listed = ", ".join(f'"{name}"' for name in names)
            out.write(f"\n[[timing.port]]\nname = [{listed}]\n{key} = [{low / 1000:.3f}, {high / 1000:.3f}]\n")
        out.write(f'\n[[timing.port]]\nname = "*"\ninput_ns = [0.0, {default_max / 1000:.3f}]\n'
                  f'output_ns = [0.0, {default_max / 1000:.3f}]\ndriver = "BUFx4_ASAP7_75t_R"\nload_ff = 5.0\n')

    groups = defaultdict(list)
    for port, (kind, high, low) in budgets.items():
        if kind != "untimed":
            groups[group_of(port, kind)].append((high, low))
    print(f"pin budgets {args.level}: {len(budgets)} pins, {sum(1 for b in budgets.values() if b[0] == 'untimed')} untimed, "
          f"{len(groups)} groups")
    for (group, direction), values in sorted(groups.items()):
        print(f"  {group:14s} {direction:6s} {len(values):4d} pins  max {min(h for h, l in values):5g} to {max(h for h, l in values):5g}"
              f"  min {min(l for h, l in values):5g} to {max(l for h, l in values):5g}")


if __name__ == "__main__":
    main()
