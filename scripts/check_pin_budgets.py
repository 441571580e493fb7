#!/usr/bin/env python3
"""Partition pin budgets held to the flat pin table of a routed top."""
import argparse
import sys
from collections import defaultdict

from pin_budgets import PARTITIONS, outside_views, read_budget_list, read_rows

MODES = {"func", "mbist", "shift"}


def fail(message):
    sys.exit(f"FAIL pin budgets: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--shift-period", type=float, required=True)
    parser.add_argument("--setup-uncertainty", type=float, default=28.0)
    parser.add_argument("--hold-uncertainty", type=float, default=10.0)
    parser.add_argument("--default-inside", type=float, default=200.0)
    parser.add_argument("--budgets", action="append", required=True, metavar="LEVEL=FILE")
    parser.add_argument("--list-below", type=float, help="also list every pin row that meets its budget by less than this many ps")
    parser.add_argument("tables", nargs="+")
    args = parser.parse_args()

    budgets = {}
    for item in args.budgets:
        level, _, path = item.partition("=")
        if level not in PARTITIONS or not path:
            fail(f"--budgets {item}: expected LEVEL=FILE with LEVEL one of {sorted(PARTITIONS)}")
        budgets[level] = read_budget_list(path)
    rows = read_rows(args.tables)
    if not rows:
        fail("the pin tables are empty")

    # every corner and mode must be present, or a miss could hide in the gap
    found = {(row[0], row[1]) for row in rows}
    wanted = {(corner, mode) for corner in ("slow", "fast") for mode in MODES}
    if found != wanted:
        fail(f"the tables hold {sorted(found)}, not every corner and mode {sorted(wanted)}")

    level_of = {instance: level for level, instances in PARTITIONS.items() for instance in instances}
    seen = defaultdict(set)
    misses = []
    worst = {}
    narrow = {}
    checked = 0
    for row in rows:
        corner, mode, instance, port, mean, kind, times = row
        level = level_of.get(instance)
        if level is None:
            fail(f"{instance} is no partition instance")
        if level not in budgets:
            fail(f"no budgets given for {level}")
        seen[(level, port)].add((corner, mode, instance))
        if port not in budgets[level]:
            fail(f"{level} pin {port} has no budget")
        if kind == "untimed":
            continue
        entry_kind, latest, earliest = budgets[level][port]
        if entry_kind == "untimed":
            latest = args.period - args.setup_uncertainty - args.default_inside
            earliest = 0.0
        elif entry_kind != kind:
            fail(f"{level} pin {port} is an {kind} at the top and an {entry_kind} in the budgets")

        # outside arrival at an input, and what the outside needs of an
        # output, both from the mean register clock of the partition and
        # with the maximum brought to the core period
        late, _, early, _ = outside_views(row, args)
        checked += 1
        for side, margin in (("max", latest - late), ("min", early - earliest)):
            if args.list_below is not None and 0 <= margin < args.list_below:
                near = (level, instance, port, side)
                if near not in narrow or margin < narrow[near][0]:
                    narrow[near] = (margin, corner, mode)
            key = (level, side)
            if key not in worst or margin < worst[key][0]:
                worst[key] = (margin, port, instance, corner, mode)
            if margin < 0:
                limit = latest if side == "max" else earliest
                value = late if side == "max" else early
                misses.append(f"{corner} {mode} {instance} {port} {kind}: {value:.1f} ps against the "
                              f"{side} budget of {limit:g} ps, {-margin:.1f} ps over")

    for level in budgets:
        pins = {port for (owner, port) in seen if owner == level}
        absent = sorted(set(budgets[level]) - pins)
        if absent:
            fail(f"{len(absent)} {level} pins with a budget are not in the tables, first {absent[0]}")
        for port in pins:
            expected = {(corner, mode, instance) for corner, mode in wanted for instance in PARTITIONS[level]}
            if seen[(level, port)] != expected:
                gap = sorted(expected - seen[(level, port)])[0]
                fail(f"{level} pin {port} lacks a row for {' '.join(gap)}")

    print(f"pin budgets: {checked} timed rows of {len(seen)} partition pins, 2 corners, {len(MODES)} modes")
    for (level, side), (margin, port, instance, corner, mode) in sorted(worst.items()):
        print(f"  {level:12s} {side}  least margin {margin:7.1f} ps at {instance}/{port} ({corner}, {mode})")
    if args.list_below is not None:
        print(f"pins that meet a budget by under {args.list_below:g} ps: {len(narrow)}")
        for (level, instance, port, side), (margin, corner, mode) in sorted(narrow.items()):
            print(f"  narrow {level} {instance}/{port} {side} {margin:.1f} ps ({corner}, {mode})")
    if misses:
        for miss in misses:
            print(f"  miss: {miss}")
        fail(f"{len(misses)} pin rows lie outside their budgets")
    print("PASS pin budgets: every partition pin of the routed top lies within its budget")


if __name__ == "__main__":
    main()
