"""The GDS layers that differ between two layouts of one unit, as the masks
that a change needs.

Both files are read whole. Every cell of either is compared layer by layer:
its own shapes on each layer (as sorted lists of their points and kinds),
then its placements of other cells (placement and arrays, by placed cell). A
layer differs if any cell's shapes on it differ, or if a placement that only
one layout has places a cell that draws on it (vias are cells in the GDS);
such placements are named. The layers are named from the
kit's layer properties. The check fails if a layer below the named first
routing via differs (devices, contacts, M1), if no layer differs, or if a
file cannot be read.

    python3 gds_layers.py --before A.gds --after B.gds --lyp LAYERS.lyp --first-via V1 --report out.txt
"""
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def fail(message):
    print(f"FAIL layers: {message}")
    sys.exit(1)


def layer_names(path):
    names = {}
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {path}: {error}")
    for properties in root.iter("properties"):
        source = properties.findtext("source") or ""
        name = properties.findtext("name") or ""
        match = re.match(r"^\s*(\d+)/(\d+)", source)
        words = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", name).split()
        if match and words:
            names[(int(match.group(1)), int(match.group(2)))] = words[0]
    return names


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    return layout


def cell_shapes(layout, cell, layer_index):
    shapes = []
    for shape in cell.shapes(layer_index).each():
        shapes.append(str(shape))
    return sorted(shapes)


def cell_instances(layout, cell):
    """Placements of other cells: placed cell name -> {placement: bounding box}."""
    result = {}
    for inst in cell.each_inst():
        name = layout.cell(inst.cell_index).name
        key = f"{inst.cplx_trans} {inst.na} {inst.nb} {inst.a} {inst.b}"
        result.setdefault(name, {})[key] = inst.bbox()
    return result


def window_region(layout, cell, key, box):
    """The merged shapes of one layer of a cell, its children's included,
    inside a box."""
    region = db.Region()
    index = layout.find_layer(key[0], key[1])
    if index is None:
        return region
    iterator = db.RecursiveShapeIterator(layout, cell, index, box, False)
    region.insert(iterator)
    return region.merged() & db.Region(box)


def drawn_layers(layout, name):
    """The layers that a cell draws on, its children's included."""
    cell = layout.cell(name)
    drawn = set()
    for index in layout.layer_indexes():
        if not cell.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            drawn.add((info.layer, info.datatype))
    return drawn


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--lyp", required=True)
    parser.add_argument("--first-via", required=True, help="the first routing via; every layer below it must be equal")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    names = layer_names(args.lyp)
    before = read(args.before)
    after = read(args.after)
    if before.dbu != after.dbu:
        fail(f"database units differ: {before.dbu} and {after.dbu}")

    layers = {}
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), {})[id(layout)] = index

    # the first routing via and the routing layers above it may differ;
    # every other layer (devices, contacts, M1) must not
    if args.first_via not in names.values():
        fail(f"the layer properties name no layer {args.first_via}")
    via_level = int(re.sub(r"\D", "", args.first_via))
    allowed = set()
    for key, name in names.items():
        match = re.fullmatch(r"([MV])(\d+)", name)
        if match and (int(match.group(2)) > via_level or (match.group(1) == "V" and int(match.group(2)) == via_level)):
            allowed.add(key)
    def label(key):
        return f"{names.get(key, '?')} ({key[0]}/{key[1]})"

    cells_before = {before.cell(i).name: before.cell(i) for i in range(before.cells())}
    cells_after = {after.cell(i).name: after.cell(i) for i in range(after.cells())}
    changed = {}
    notes = []
    for name in sorted(set(cells_before) | set(cells_after)):
        if name not in cells_before or name not in cells_after:
            notes.append(f"cell {name} is only in the {'after' if name in cells_after else 'before'} layout")
            for key in layers:
                changed.setdefault(key, set()).add(name)
            continue
        cell_b, cell_a = cells_before[name], cells_after[name]
        # a placement of another cell that only one layout has changes the
        # layers that the placed cell draws on (a via cell: its via and
        # metals; a standard cell: its devices)
        inst_b, inst_a = cell_instances(before, cell_b), cell_instances(after, cell_a)
        for placed in sorted(set(inst_b) | set(inst_a)):
            places_b, places_a = inst_b.get(placed, {}), inst_a.get(placed, {})
            if set(places_b) == set(places_a):
                continue
            boxes = [places_b[k] for k in set(places_b) - set(places_a)] + \
                    [places_a[k] for k in set(places_a) - set(places_b)]
            notes.append(f"cell {name}: placements of {placed} differ ({len(places_b)} before, "
                         f"{len(places_a)} after, {len(boxes)} placements in one layout only)")
            layout = after if placed in cells_after else before
            for key in drawn_layers(layout, placed):
                if key in allowed:
                    changed.setdefault(key, set()).add(name)
                    continue
                # a layer below the first via (a via's bottom enclosure on
                # M1): the merged shapes around each such placement are
                # compared, since an enclosure inside a pin leaves the mask
                # as it was
                for box in boxes:
                    window = box.enlarged(200, 200)
                    if not (window_region(before, cell_b, key, window) ^ window_region(after, cell_a, key, window)).is_empty():
                        changed.setdefault(key, set()).add(name)
                        notes.append(f"cell {name}: {label(key)} differs around {box}")
                        break
                else:
                    notes.append(f"cell {name}: {label(key)} of the {placed} placements lies within shapes "
                                 f"that both layouts have")
        for key, indexes in layers.items():
            shapes_b = cell_shapes(before, cell_b, indexes[id(before)]) if id(before) in indexes else []
            shapes_a = cell_shapes(after, cell_a, indexes[id(after)]) if id(after) in indexes else []
            if shapes_b != shapes_a:
                changed.setdefault(key, set()).add(name)

    below = {key for key in layers if key not in allowed}

    lines = [f"layers compared: {len(layers)}; cells compared: {len(set(cells_before) | set(cells_after))}"]
    lines += notes
    differing = sorted(changed)
    lines.append(f"layers that differ: {len(differing)}")
    for key in differing:
        cells = sorted(changed[key])
        lines.append(f"  {label(key)} in {len(cells)} cells: {', '.join(cells[:4])}{' ...' if len(cells) > 4 else ''}")
    bad = [key for key in differing if key in below]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if bad:
        fail(f"layers below {args.first_via} differ: {', '.join(label(key) for key in bad)}")
    if not differing:
        fail("no layer differs, so the after layout holds no change")
    print(f"PASS layers: {len(differing)} layers differ, none below {args.first_via}")


if __name__ == "__main__":
    main()
