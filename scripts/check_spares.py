#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import sys

# the check does no linear algebra, and starting a BLAS thread per core
# costs more than the whole check on a small case
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
import numpy as np  # noqa: E402

FIRST_REACH_UM = 30.0
SECOND_REACH_UM = 50.0
TILE_UM = 16.0

# role, master and the part of the specification's mix that it gives
ROLES = {
    "nand2": ("NAND2x1_ASAP7_75t_R", "an inverting two-input gate"),
    "nor2": ("NOR2x1_ASAP7_75t_R", "an inverting two-input gate"),
    "and2": ("AND2x2_ASAP7_75t_R", "a non-inverting two-input gate"),
    "or2": ("OR2x2_ASAP7_75t_R", "a non-inverting two-input gate"),
    "aoi21": ("AOI21x1_ASAP7_75t_R", "the and-or-invert"),
    "oai21": ("OAI21x1_ASAP7_75t_R", "the or-and-invert"),
    "xor2": ("XOR2x1_ASAP7_75t_R", "the exclusive-or"),
    "inv": ("INVx1_ASAP7_75t_R", "the inverter"),
    "buf": ("BUFx2_ASAP7_75t_R", "the buffer"),
    "dff": ("DFFHQNx1_ASAP7_75t_R", "the flop"),
    "tiehi": ("TIEHIx1_ASAP7_75t_R", "the high tie cell"),
    "tielo": ("TIELOx1_ASAP7_75t_R", "the low tie cell"),
}
TIE_ROLE = "tielo"
SPARE_NAME = re.compile(r"^spare_g(\d{3,})_(\w+)$")
TIE_NET = re.compile(r"^spare_g(\d{3,})_lo$")

SKIPPED_SECTIONS = {"VIAS", "NONDEFAULTRULES", "PINS", "SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS",
                    "FILLS", "STYLES", "SLOTS", "PROPERTYDEFINITIONS", "PINPROPERTIES", "SCANCHAINS",
                    "BEGINEXT"}
SIMPLE_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
                     "GCELLGRID", "HISTORY", "TECHNOLOGY", "NAMESCASESENSITIVE"}
STATUSES = {"PLACED", "FIXED", "COVER", "UNPLACED"}
ROTATED = {"E", "W", "FE", "FW"}
ROW_FLIP = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}


class ParseError(Exception):
    pass


def read_lef(path):
    wanted = {master for master, _ in ROLES.values()}
    sites = {}
    masters = {}
    macro = None
    pin = None
    site = None
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise ParseError(f"cannot read {path}: {error.strerror}")
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "SITE" and len(words) == 2 and macro is None:
            site = words[1]
        elif site and words[0] == "SIZE":
            sites[site] = (float(words[1]), float(words[3]))
        elif site and words == ["END", site]:
            site = None
        elif words[0] == "MACRO" and len(words) == 2:
            macro = {"size": None, "inputs": set(), "outputs": set()} if words[1] in wanted else None
            if macro is not None:
                masters[words[1]] = macro
        elif macro is None:
            continue
        elif words[0] == "SIZE" and pin is None:
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and len(words) == 2:
            pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
        elif pin and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin and words[0] == "USE":
            pin["use"] = words[1]
        elif pin and words == ["END", pin["name"]]:
            if pin["use"] not in ("POWER", "GROUND"):
                macro["inputs" if pin["direction"] == "INPUT" else "outputs"].add(pin["name"])
            pin = None
    missing = sorted(wanted - {name for name, macro in masters.items() if macro["size"]})
    if missing:
        raise ParseError(f"{path} holds no {', '.join(missing)}")
    return sites, masters


class Layout:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.units = None
        self.die = None
        self.rows = []
        self.spares = {}
        self.components = 0
        self.chained = set()
        self.nets = {}
        self.net_count = 0
        self.wildcards = []
        try:
            with open(path) as stream:
                self.read(stream)
        except OSError as error:
            raise ParseError(f"cannot read {path}: {error.strerror}")
        except (ValueError, IndexError) as error:
            raise ParseError(f"{path}: unparsed text ({error})")

    def read(self, stream):
        lines = enumerate(stream, 1)
        pending = ""
        ended = False
        seen = set()
        for number, line in lines:
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split()
            if not pending and words[0] in ("COMPONENTS", "NETS"):
                if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                    raise ParseError(f"{self.path}:{number}: unparsed {words[0]} line")
                if words[0] == "COMPONENTS":
                    self.read_components(lines, int(words[1]))
                else:
                    self.read_nets(lines, int(words[1]))
                seen.add(words[0])
                continue
            if not pending and words[0] in SKIPPED_SECTIONS:
                self.skip_section(lines, words[0])
                continue
            if not pending and words[:2] == ["END", "DESIGN"]:
                ended = True
                break
            pending = f"{pending} {text}".strip()
            if not pending.endswith(";"):
                continue
            statement = pending.split()
            pending = ""
            if statement[0] not in SIMPLE_STATEMENTS:
                raise ParseError(f"{self.path}:{number}: unparsed statement {statement[0]}")
            self.read_statement(statement, number)
            seen.add(statement[0])
        if not ended:
            raise ParseError(f"{self.path}: no END DESIGN, so the file is cut short")
        for needed in ("DESIGN", "UNITS", "DIEAREA", "ROW", "COMPONENTS", "NETS"):
            if needed not in seen:
                raise ParseError(f"{self.path}: no {needed} statement")

    def read_statement(self, words, number):
        if words[0] == "DESIGN":
            self.design = words[1]
        elif words[0] == "UNITS":
            if words[1:3] != ["DISTANCE", "MICRONS"]:
                raise ParseError(f"{self.path}:{number}: unparsed UNITS statement")
            self.units = int(words[3])
        elif words[0] == "DIEAREA":
            points = [int(word) for word in words[1:-1] if word not in ("(", ")")]
            if len(points) < 4 or len(points) % 2:
                raise ParseError(f"{self.path}:{number}: unparsed DIEAREA statement")
            xs, ys = points[0::2], points[1::2]
            self.die = (min(xs), min(ys), max(xs), max(ys))
        elif words[0] == "ROW":
            if len(words) < 7:
                raise ParseError(f"{self.path}:{number}: unparsed ROW statement")
            columns, lines, step_x, step_y = 1, 1, 0, 0
            if len(words) > 7 and words[6] == "DO":
                if words[8] != "BY":
                    raise ParseError(f"{self.path}:{number}: unparsed ROW statement")
                columns, lines = int(words[7]), int(words[9])
                if len(words) > 11 and words[10] == "STEP":
                    step_x, step_y = int(words[11]), int(words[12])
            if columns < 1 or lines < 1 or (columns > 1 and step_x <= 0) or (lines > 1 and step_y <= 0):
                raise ParseError(f"{self.path}:{number}: ROW {words[1]} has no usable size or step")
            self.rows.append({"name": words[1], "site": words[2], "x": int(words[3]), "y": int(words[4]),
                              "orient": words[5], "columns": columns, "lines": lines,
                              "step_x": step_x, "step_y": step_y})

    def skip_section(self, lines, name):
        for number, line in lines:
            words = line.split()
            if words[:2] == ["END", name]:
                return
            if name == "SCANCHAINS":
                self.chained.update(word for word in words if word.startswith("spare_"))
        raise ParseError(f"{self.path}: no END {name}")

    def read_components(self, lines, declared):
        pending = ""
        for number, line in lines:
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if not pending and text == "END COMPONENTS":
                if self.components != declared:
                    raise ParseError(f"{self.path}: {self.components} components read, {declared} declared")
                return
            pending = f"{pending} {text}" if pending else text
            if not pending.endswith(";"):
                continue
            words = pending.split()
            pending = ""
            if len(words) < 4 or words[0] != "-":
                raise ParseError(f"{self.path}:{number}: unparsed component {text[:60]!r}")
            self.components += 1
            if not words[1].startswith("spare_"):
                continue
            spare = {"master": words[2], "status": None, "x": None, "y": None, "orient": None}
            for index, word in enumerate(words):
                if word in STATUSES and words[index - 1] == "+":
                    spare["status"] = word
                    if word != "UNPLACED":
                        if words[index + 1] != "(" or words[index + 4] != ")":
                            raise ParseError(f"{self.path}:{number}: unparsed placement of {words[1]}")
                        spare["x"], spare["y"] = int(words[index + 2]), int(words[index + 3])
                        spare["orient"] = words[index + 5]
            if words[1] in self.spares:
                raise ParseError(f"{self.path}:{number}: component {words[1]} given twice")
            self.spares[words[1]] = spare
        raise ParseError(f"{self.path}: no END COMPONENTS")

    def read_nets(self, lines, declared):
        # only nets that touch a spare are kept, since a routed DEF holds a
        # few hundred thousand lines of wires
        net = None
        for number, line in lines:
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if net is None:
                if text == "END NETS":
                    if self.net_count != declared:
                        raise ParseError(f"{self.path}: {self.net_count} nets read, {declared} declared")
                    return
                if not text.startswith("- "):
                    raise ParseError(f"{self.path}:{number}: unparsed net line {text[:60]!r}")
                words = text.split()
                net = {"name": words[1], "use": None, "pins": [], "header": True, "line": number}
                self.net_count += 1
                words = words[2:]
            elif text.startswith("NEW ") or not net["header"] and not text.startswith("+"):
                if text.endswith(";"):
                    self.keep(net)
                    net = None
                continue
            elif text.startswith("- "):
                raise ParseError(f"{self.path}:{net['line']}: net {net['name']} has no closing ';'")
            else:
                words = text.split()
            if self.read_net_words(net, words, number):
                self.keep(net)
                net = None
        raise ParseError(f"{self.path}: no END NETS")

    def read_net_words(self, net, words, number):
        index = 0
        while index < len(words):
            word = words[index]
            if word == ";":
                return True
            if word == "(" and net["header"]:
                close = words.index(")", index) if ")" in words[index:] else -1
                if close - index not in (3, 5):
                    raise ParseError(f"{self.path}:{number}: unparsed connection in net {net['name']}")
                net["pins"].append((words[index + 1], words[index + 2]))
                index = close + 1
                continue
            if word == "+":
                net["header"] = False
                if words[index + 1] == "USE":
                    net["use"] = words[index + 2]
                    index += 3
                    continue
                # wires and other attributes run to the end of the statement
                return words[-1].endswith(";")
            if net["header"]:
                raise ParseError(f"{self.path}:{number}: unparsed word {word!r} in net {net['name']}")
            index += 1
        return False

    def keep(self, net):
        touches = net["name"].startswith("spare_") or any(
            instance.startswith("spare_") or instance == "*" for instance, _ in net["pins"])
        if touches:
            self.nets[net["name"]] = {"use": net["use"], "pins": net["pins"]}


class Judge:
    def __init__(self, sites, masters, level):
        self.sites = sites
        self.masters = masters
        self.level = level
        self.faults = 0
        self.lines = 0
        self.used = set()
        self.reference_label = None
        self.used_count = 0

    def fail(self, label, message):
        self.faults += 1
        self.lines += 1
        if self.lines <= 60:
            print(f"FAIL spares {self.level} {label}: {message}")

    def judge(self, layout, label):
        um = layout.units
        groups, stray = {}, []
        for name in sorted(layout.spares):
            match = SPARE_NAME.match(name)
            if not match or match.group(2) not in ROLES or match.group(1) != match.group(1).lstrip("0").zfill(3):
                stray.append(name)
                continue
            groups.setdefault(match.group(1), {})[match.group(2)] = name
        for name in stray:
            self.fail(label, f"stray spare cell {name} ({layout.spares[name]['master']}) is in no group")
        if not groups:
            self.fail(label, "no spare group")
        if layout.design != self.level:
            self.fail(label, f"design {layout.design}, not {self.level}")

        # roles and masters
        complete = {}
        for number, cells in sorted(groups.items()):
            group = f"spare_g{number}"
            absent = [role for role in ROLES if role not in cells]
            if absent:
                listed = ", ".join(f"{role} ({ROLES[role][0]}, {ROLES[role][1]})" for role in absent)
                self.fail(label, f"{group} is incomplete, with no {listed}")
            wrong = False
            for role, name in cells.items():
                master = layout.spares[name]["master"]
                expected = ROLES[role][0]
                if master == expected:
                    continue
                wrong = True
                kind = "an SLVT cell" if master.endswith("_SL") else "the wrong master"
                self.fail(label, f"{name} is {master}, {kind}, not {expected}")
            if not absent and not wrong and self.in_row(layout, label, group, cells):
                complete[number] = cells

        # placement status
        for name, spare in sorted(layout.spares.items()):
            if spare["status"] != "FIXED":
                self.fail(label, f"{name} is {spare['status'] or 'without a placement'}, not FIXED")
        for name in sorted(layout.chained):
            self.fail(label, f"{name} is on a scan chain of the SCANCHAINS section")

        self.judge_nets(layout, label, groups)

        centres = []
        for number, cells in sorted(complete.items()):
            boxes = [self.box(layout.spares[name], ROLES[role][0], um) for role, name in cells.items()]
            centres.append((min(box[0] for box in boxes) + max(box[2] for box in boxes),
                            min(box[1] for box in boxes) + max(box[3] for box in boxes)))
        first, second = self.reach(layout, label, centres)
        cells = sum(len(group) for group in groups.values()) + len(stray)
        sites = sum(row["columns"] * row["lines"] for row in layout.rows)
        summary = (f"{label}: {len(groups)} groups ({len(complete)} complete), {cells} spare cells, {sites} sites, "
                   f"worst reach {describe(first)} to the nearest group and {describe(second)} to the second")
        return first, second, len(groups), summary

    def box(self, spare, master, um):
        width, height = (round(size * um) for size in self.masters[master]["size"])
        if spare["orient"] in ROTATED:
            width, height = height, width
        return spare["x"], spare["y"], spare["x"] + width, spare["y"] + height

    def in_row(self, layout, label, group, cells):
        um = layout.units
        placed = [(layout.spares[name], name, role) for role, name in cells.items()]
        unplaced = [name for spare, name, _ in placed if spare["x"] is None]
        if unplaced:
            self.fail(label, f"{group} has unplaced cells ({', '.join(sorted(unplaced))})")
            return False
        placed.sort(key=lambda item: (item[0]["x"], item[1]))
        ys = {spare["y"] for spare, _, _ in placed}
        if len(ys) != 1:
            self.fail(label, f"{group} spans {len(ys)} rows (y = "
                      f"{', '.join(f'{y / um:g}' for y in sorted(ys))} um), not one")
            return False
        for (spare, name, role), (after, after_name, _) in zip(placed, placed[1:]):
            end = self.box(spare, ROLES[role][0], um)[2]
            if after["x"] != end:
                self.fail(label, f"{group}: {after_name} at x = {after['x'] / um:g} um does not abut {name}, "
                          f"which ends at x = {end / um:g} um")
                return False
        left = placed[0][0]["x"]
        right = self.box(placed[-1][0], ROLES[placed[-1][2]][0], um)[2]
        y = ys.pop()
        die_left, die_bottom, die_right, die_top = layout.die
        if left < die_left or right > die_right or y < die_bottom or y > die_top:
            self.fail(label, f"{group} from x = {left / um:g} to {right / um:g} um at y = {y / um:g} um "
                      f"is outside the die")
            return False
        for row in layout.rows:
            if row["lines"] != 1 or row["y"] != y or row["site"] not in self.sites:
                continue
            width = round(self.sites[row["site"]][0] * um)
            row_right = row["x"] + (row["columns"] - 1) * row["step_x"] + width
            if not (row["x"] <= left and right <= row_right):
                continue
            for spare, name, _ in placed:
                step = row["step_x"] or width
                if (spare["x"] - row["x"]) % step:
                    self.fail(label, f"{name} at x = {spare['x'] / um:g} um is off the sites of {row['name']}")
                    return False
                if spare["orient"] not in (row["orient"], ROW_FLIP.get(row["orient"])):
                    self.fail(label, f"{name} is {spare['orient']} in {row['name']}, "
                              f"which is {row['orient']}")
                    return False
            return True
        self.fail(label, f"{group} from x = {left / um:g} to {right / um:g} um at y = {y / um:g} um "
                  f"lies in no single row")
        return False

    def judge_nets(self, layout, label, groups):
        pins = {}
        for net, data in layout.nets.items():
            for instance, pin in data["pins"]:
                pins.setdefault((instance, pin), []).append(net)
                if instance == "*" and any(pin in macro["inputs"] | macro["outputs"]
                                           for macro in self.masters.values()):
                    self.fail(label, f"net {net} joins pin {pin} of every cell, spares included")

        members = {name: role for cells in groups.values() for role, name in cells.items()}

        # every spare pin against its group's tie net; a spare that a
        # metal-only ECO took into the logic is judged by its place alone
        used_here = set()
        for number, cells in sorted(groups.items()):
            tie = f"spare_g{number}_lo"
            for role, name in sorted(cells.items()):
                macro = self.masters[ROLES[role][0]]
                if name in self.used and label != self.reference_label:
                    used_here.add(name)
                    for pin in macro["inputs"] | macro["outputs"]:
                        pins.pop((name, pin), None)
                    continue
                for pin in sorted(macro["inputs"]):
                    nets = pins.pop((name, pin), [])
                    if not nets:
                        self.fail(label, f"input {pin} of {name} is unconnected, not on {tie}")
                    for net in nets:
                        if net != tie:
                            self.fail(label, f"input {pin} of {name} is on {self.kind(layout, net)}, not {tie}")
                for pin in sorted(macro["outputs"]):
                    nets = pins.pop((name, pin), [])
                    if role == TIE_ROLE:
                        if tie not in nets:
                            self.fail(label, f"output {pin} of {name} does not drive {tie}")
                        nets = [net for net in nets if net != tie]
                    for net in nets:
                        self.fail(label, f"output {pin} of {name} is on {self.kind(layout, net)}, "
                                  f"and must be unconnected")
        for name in sorted(self.used - used_here):
            if label != self.reference_label:
                self.fail(label, f"{name}, listed as used by the ECO, is no spare of any group")
        self.used_count = len(used_here)
        for (instance, pin), nets in sorted(pins.items()):
            if instance in members:
                master = ROLES[members[instance]][0]
                self.fail(label, f"{instance} pin {pin}, which {master} does not have, is on "
                          f"{', '.join(self.kind(layout, net) for net in nets)}")

        # tie nets hold their own group's pins only
        for net, data in sorted(layout.nets.items()):
            if not net.startswith("spare_"):
                continue
            match = TIE_NET.match(net)
            if not match or match.group(1) not in groups:
                self.fail(label, f"net {net} is the tie net of no spare group")
                continue
            if data["use"] not in (None, "SIGNAL", "TIEOFF"):
                self.fail(label, f"net {net} is USE {data['use']}, not a plain signal")
            # spare pins on a wrong tie net are named by the pin checks above
            for instance, pin in data["pins"]:
                if instance in members:
                    continue
                if instance == "*":
                    continue
                if instance == "PIN":
                    self.fail(label, f"net {net} also joins die pin {pin}")
                elif instance in layout.spares:
                    self.fail(label, f"net {net} also joins {instance} {pin}, a spare cell outside every group")
                else:
                    self.fail(label, f"net {net} also joins {instance} {pin}, a functional cell")

    @staticmethod
    def kind(layout, net):
        use = layout.nets[net]["use"]
        if use == "CLOCK":
            return f"clock net {net}"
        if use == "SCAN":
            return f"scan net {net}"
        return f"net {net}"

    def reach(self, layout, label, centres):
        # coordinates are doubled database units, so every site and group
        # centre is an exact integer
        um = layout.units
        first_limit = round(2 * FIRST_REACH_UM * um)
        second_limit = round(2 * SECOND_REACH_UM * um)
        tile = round(2 * TILE_UM * um)
        far = np.iinfo(np.int64).max // 4
        tiles = {}
        for row in layout.rows:
            if row["site"] not in self.sites:
                raise ParseError(f"{layout.path}: ROW {row['name']} uses site {row['site']}, "
                                 f"which the LEF does not define")
            width, height = (round(size * um) for size in self.sites[row["site"]])
            if row["orient"] in ROTATED:
                width, height = height, width
            start = 2 * row["x"] + width
            step = 2 * row["step_x"]
            for line in range(row["lines"]):
                y = 2 * (row["y"] + line * row["step_y"]) + height
                last = start + step * (row["columns"] - 1)
                for column in range(start // tile, last // tile + 1):
                    low = 0 if step == 0 else max(0, -(-(column * tile - start) // step))
                    high = row["columns"] - 1 if step == 0 else min(row["columns"] - 1,
                                                                    ((column + 1) * tile - 1 - start) // step)
                    if low <= high:
                        tiles.setdefault((y // tile, column), []).append((y, start + step * low, step,
                                                                          high - low + 1))
        if not tiles:
            self.fail(label, "no standard-cell site in any ROW")
            return None, None
        if not centres:
            self.fail(label, "no complete spare group, so no site is within reach")
            return None, None

        group_x = np.array([centre[0] for centre in centres], dtype=np.int64)
        group_y = np.array([centre[1] for centre in centres], dtype=np.int64)
        worst = {"first": (-1, 0, 0, 0), "second": (-1, 0, 0, 0)}
        beyond = {"first": 0, "second": 0}
        for pieces in tiles.values():
            x = np.concatenate([first + step * np.arange(count, dtype=np.int64) for _, first, step, count in pieces])
            y = np.concatenate([np.full(count, row_y, dtype=np.int64) for row_y, _, _, count in pieces])
            left, right, bottom, top = x.min(), x.max(), y.min(), y.max()

            # a group nearer than the tile's second-nearest farthest group
            # can be one of the two nearest at some site, so only those count
            chosen = np.arange(len(centres))
            if len(centres) > 2:
                nearest = (np.maximum(0, np.maximum(left - group_x, group_x - right))
                           + np.maximum(0, np.maximum(bottom - group_y, group_y - top)))
                farthest = (np.maximum(np.abs(group_x - left), np.abs(group_x - right))
                            + np.maximum(np.abs(group_y - bottom), np.abs(group_y - top)))
                chosen = np.nonzero(nearest <= np.partition(farthest, 1)[1])[0]
            distance = np.abs(x[:, None] - group_x[chosen]) + np.abs(y[:, None] - group_y[chosen])
            if len(chosen) > 1:
                ordered = np.partition(distance, 1, axis=1)
                first, second = ordered[:, 0], ordered[:, 1]
            else:
                first, second = distance[:, 0], np.full(len(x), far, dtype=np.int64)
            beyond["first"] += int(np.count_nonzero(first > first_limit))
            beyond["second"] += int(np.count_nonzero(second > second_limit))
            for key, values in (("first", first), ("second", second)):
                index = int(np.argmax(values))
                if values[index] > worst[key][0]:
                    worst[key] = (int(values[index]), int(first[index]), int(second[index]),
                                  (int(x[index]), int(y[index])))

        for key, limit_um in (("first", FIRST_REACH_UM), ("second", SECOND_REACH_UM)):
            if beyond[key]:
                _, first, second, (x, y) = worst[key]
                where = f"({x / 2 / um:.3f}, {y / 2 / um:.3f})"
                second_text = "no second group" if second >= far else f"{second / 2 / um:.2f} um to the second"
                self.fail(label, f"{beyond[key]} sites lie beyond the {key} reach of {limit_um:g} um, the worst at "
                          f"site centre {where} um with {first / 2 / um:.2f} um to the nearest group and "
                          f"{second_text}")
        first = worst["first"][0] / 2 / um
        second = None if worst["second"][0] >= far else worst["second"][0] / 2 / um
        return first, second

    def compare(self, layout, label, reference):
        um = layout.units
        for name in sorted(set(reference.spares) | set(layout.spares)):
            if name not in layout.spares:
                self.fail(label, f"{name} removed")
                continue
            if name not in reference.spares:
                self.fail(label, f"{name} added")
                continue
            before, after = reference.spares[name], layout.spares[name]
            if before["master"] != after["master"]:
                self.fail(label, f"{name} resized from {before['master']} to {after['master']}")
            if None in (before["x"], after["x"]):
                continue
            if (before["x"], before["y"]) != (after["x"], after["y"]):
                self.fail(label, f"{name} moved from ({before['x'] / reference.units:g}, "
                          f"{before['y'] / reference.units:g}) to ({after['x'] / um:g}, {after['y'] / um:g}) um")
            if before["orient"] != after["orient"]:
                self.fail(label, f"{name} re-oriented from {before['orient']} to {after['orient']}")
        if reference.units != um:
            self.fail(label, f"{um} database units per micron, the reference has {reference.units}")


def describe(value):
    return "none" if value is None else f"{value:.2f} um"


def main():
    parser = argparse.ArgumentParser(description="Spare cell groups of one level against the spare rules "
                                     "and the spare stage's own DEF.")
    parser.add_argument("--lef", required=True, help="standard-cell LEF with the RVT spare masters and the site")
    parser.add_argument("--reference", required=True, help="DEF written by the spare stage")
    parser.add_argument("--layout", action="append", default=[], help="a later DEF of the same level")
    parser.add_argument("--level", help="the design name that every DEF must carry")
    parser.add_argument("--used", help="list of the spare cells that a metal-only ECO took into the logic "
                        "(lines 'cell NAME MASTER'); they are judged in the later DEFs by place and size alone")
    args = parser.parse_args()

    used = set()
    if args.used:
        try:
            for line in pathlib.Path(args.used).read_text().splitlines():
                words = line.split()
                if not words or words[0] == "net":
                    continue
                if words[0] != "cell" or len(words) != 3:
                    print(f"FAIL spares {args.level or '?'}: unparsed line in {args.used}: {line}")
                    return 1
                used.add(words[1])
        except OSError as error:
            print(f"FAIL spares {args.level or '?'}: cannot read {args.used}: {error.strerror}")
            return 1

    try:
        sites, masters = read_lef(args.lef)
    except (ParseError, ValueError, IndexError) as error:
        print(f"FAIL spares {args.level or '?'}: {error}")
        return 1

    faults = 0
    paths = [args.reference] + args.layout
    names = [pathlib.Path(path).name for path in paths]
    labels = [name if names.count(name) == 1 else path for name, path in zip(names, paths)]
    reference = None
    level = args.level
    judge = None
    results = []
    for index, (path, label) in enumerate(zip(paths, labels)):
        try:
            layout = Layout(path)
        except ParseError as error:
            print(f"FAIL spares {level or '?'} {label}: {error}")
            faults += 1
            continue
        if level is None:
            level = layout.design
        if judge is None:
            judge = Judge(sites, masters, level)
            judge.used = used
            judge.reference_label = label
            judge.used_count = 0
        judge.lines = 0
        try:
            result = judge.judge(layout, label)
        except ParseError as error:
            print(f"FAIL spares {level} {label}: {error}")
            faults += 1
            continue
        if index == 0:
            reference = layout
        elif reference is None:
            judge.fail(label, "no reference to compare with")
        else:
            judge.compare(layout, label, reference)
        if judge.lines > 60:
            print(f"FAIL spares {level} {label}: {judge.lines - 60} more faults like these")
        print(result[3])
        results.append(result)

    faults += judge.faults if judge else 0
    if faults:
        print(f"FAIL spares {level or '?'}: {faults} fault{'s' if faults > 1 else ''}")
        return 1
    first = max(result[0] for result in results)
    second = max(result[1] for result in results)
    used_text = ""
    if args.used:
        cells = sum(len(ROLES) for _ in range(results[0][2]))
        used_text = f"; {len(used)} spare cells used by the ECO, {cells - len(used)} left"
    print(f"PASS spares {level}: {len(results)} DEFs with {results[0][2]} groups each, worst reach "
          f"{first:.2f} um to the nearest group and {second:.2f} um to the second{used_text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
