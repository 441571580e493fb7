#!/usr/bin/env python3
"""Places spare-cell groups on a globally placed level, as a plan for flow/spares.tcl."""
import argparse
import re
import sys

import numpy as np

# the group, in its order along the row
GROUP = [
    ("nand2", "NAND2x1_ASAP7_75t_R"),
    ("nor2", "NOR2x1_ASAP7_75t_R"),
    ("and2", "AND2x2_ASAP7_75t_R"),
    ("or2", "OR2x2_ASAP7_75t_R"),
    ("aoi21", "AOI21x1_ASAP7_75t_R"),
    ("oai21", "OAI21x1_ASAP7_75t_R"),
    ("xor2", "XOR2x1_ASAP7_75t_R"),
    ("inv", "INVx1_ASAP7_75t_R"),
    ("buf", "BUFx2_ASAP7_75t_R"),
    ("dff", "DFFHQNx1_ASAP7_75t_R"),
    ("tiehi", "TIEHIx1_ASAP7_75t_R"),
    ("tielo", "TIELOx1_ASAP7_75t_R"),
]


class PlanError(Exception):
    pass


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        macro = None
        with open(lef) as text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def read_def(path, sizes):
    units = None
    rows = []
    obstacles = []
    section = None
    pending = ""
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "ROW":
                # ROW name site x y orient DO n BY 1 STEP sx sy
                rows.append((int(words[3]), int(words[4]), words[5], int(words[7]), int(words[11])))
            elif words[0] in ("COMPONENTS", "BLOCKAGES"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS":
                pending += " " + line.strip()
                if not pending.rstrip().endswith(";"):
                    continue
                entry, pending = pending, ""
                match = re.search(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
                if not match:
                    continue
                master, orient = match.group(2), match.group(6)
                if master not in sizes:
                    raise PlanError(f"no LEF size for fixed master {master}")
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(match.group(4)), int(match.group(5))
                obstacles.append((x, y, x + round(width * units), y + round(height * units)))
            elif section == "BLOCKAGES":
                pending += " " + line.strip()
                if not pending.rstrip().endswith(";"):
                    continue
                entry, pending = pending, ""
                if "PLACEMENT" not in entry or "SOFT" in entry or "PARTIAL" in entry:
                    continue
                for rect in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
                    obstacles.append(tuple(int(value) for value in rect))
    if units is None or not rows:
        raise PlanError(f"{path} has no UNITS or no ROW")
    return units, rows, obstacles


def free_sites(rows, obstacles, row_height):
    # a boolean array of free sites per row
    free = []
    for x, y, orient, count, step in rows:
        sites = np.ones(count, dtype=bool)
        for left, bottom, right, top in obstacles:
            if top <= y or bottom >= y + row_height or right <= x or left >= x + count * step:
                continue
            first = max(0, (left - x) // step)
            last = min(count, -(-(right - x) // step))
            sites[first:last] = False
        free.append(sites)
    return free


def site_centres(rows, units, row_height):
    xs, ys = [], []
    for x, y, orient, count, step in rows:
        xs.append((x + step * (np.arange(count) + 0.5)) / units)
        ys.append(np.full(count, (y + row_height / 2) / units))
    return np.concatenate(xs), np.concatenate(ys)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--first-reach", type=float, default=30.0)
    parser.add_argument("--second-reach", type=float, default=50.0)
    parser.add_argument("--margin", type=float, default=2.0)
    parser.add_argument("--pitch", type=float, default=22.0)
    parser.add_argument("--plan", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    for role, master in GROUP:
        if master not in sizes:
            raise PlanError(f"no LEF size for {master}")
    units, rows, obstacles = read_def(args.def_path, sizes)
    row_height = round(sizes[GROUP[0][1]][1] * units)
    step = rows[0][4]
    widths = [round(sizes[master][0] * units) for role, master in GROUP]
    if any(width % step for width in widths):
        raise PlanError("a spare master is not a whole number of sites wide")
    group_sites = sum(widths) // step

    # one site free on each side, so that no group abuts a tap or another group
    free = free_sites(rows, obstacles, row_height)
    slots = []
    for index, ((x, y, orient, count, row_step), sites) in enumerate(zip(rows, free)):
        runs = np.concatenate(([0], sites.astype(np.int8), [0]))
        edges = np.flatnonzero(np.diff(runs))
        for start, end in zip(edges[0::2], edges[1::2]):
            for first in range(start + 1, end - group_sites, group_sites // 2):
                slots.append((index, first))
    if not slots:
        raise PlanError("no row has room for a group")
    slot_x = np.array([(rows[i][0] + rows[i][4] * (first + group_sites / 2)) / units for i, first in slots])
    slot_y = np.array([(rows[i][1] + row_height / 2) / units for i, first in slots])
    slot_row = np.array([index for index, first in slots])
    slot_first = np.array([first for index, first in slots])
    taken = np.zeros(len(slots), dtype=bool)

    site_x, site_y = site_centres(rows, units, row_height)
    nearest = np.full(site_x.size, np.inf)
    second = np.full(site_x.size, np.inf)
    groups = []

    def place(slot):
        index, first = slots[slot]
        groups.append(slot)
        # a slot overlapping a taken one is no longer free
        taken[(slot_row == index) & (np.abs(slot_first - first) < group_sites + 2)] = True
        distance = np.abs(site_x - slot_x[slot]) + np.abs(site_y - slot_y[slot])
        closer = distance < nearest
        second[:] = np.where(closer, nearest, np.minimum(second, distance))
        nearest[:] = np.where(closer, distance, nearest)

    def nearest_free_slot(x, y, limit=np.inf):
        distance = np.abs(slot_x - x) + np.abs(slot_y - y)
        distance[taken] = np.inf
        slot = int(np.argmin(distance))
        return slot if distance[slot] <= limit else None

    # checkerboard lattice, whose Manhattan cells are squares turned by 45 degrees
    left, right = site_x.min(), site_x.max()
    bottom, top = site_y.min(), site_y.max()
    pitch = args.pitch
    for k, y in enumerate(np.arange(bottom + pitch / 2, top + pitch / 2, pitch)):
        for x in np.arange(left + pitch / 2 + (k % 2) * pitch, right + pitch, 2 * pitch):
            slot = nearest_free_slot(x, y, pitch / 3)
            if slot is not None:
                place(slot)

    # holes: a group at the free slot nearest to the worst site
    first_target = args.first_reach - args.margin
    second_target = args.second_reach - args.margin
    while True:
        excess = np.maximum(nearest - first_target, second - second_target)
        worst = int(np.argmax(excess))
        if excess[worst] <= 0:
            break
        slot = nearest_free_slot(site_x[worst], site_y[worst])
        if slot is None:
            raise PlanError(f"no free slot left for the site at {site_x[worst]:.3f} {site_y[worst]:.3f}")
        place(slot)

    with open(args.plan, "w") as plan:
        for number, slot in enumerate(groups):
            index, first = slots[slot]
            x, y, orient, count, row_step = rows[index]
            position = x + row_step * first
            for (role, master), width in zip(GROUP, widths):
                plan.write(f"spare_g{number:03d}_{role} {master} {position} {y} {orient}\n")
                position += width
    print(f"spares: {len(groups)} groups of {len(GROUP)} cells, {len(groups) * len(GROUP)} cells, "
          f"worst reach {nearest.max():.1f} um to the first and {second.max():.1f} um to the second, "
          f"over {site_x.size} sites")


if __name__ == "__main__":
    try:
        main()
    except PlanError as error:
        print(f"FAIL spare plan: {error}")
        sys.exit(1)
