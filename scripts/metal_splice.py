"""Splice the nets that a metal-only ECO joined into the base DEF.

The ECO session (flow/metal_eco.tcl) routes the joined nets while every
other net is held as a special net. This script takes the base DEF as it
stands and replaces the NETS entries of the joined nets with the routed
session's entries (new nets are added), so that every other line of the base
stays byte for byte. It stops when the session changed anything else: the
COMPONENTS, PINS or SPECIALNETS section, a held net's connections, or a net
that the list names but the session lacks.

    python3 metal_splice.py --base final.def --routed routed.def --nets nets.txt --out eco.def
"""
import argparse
import re
import sys


def fail(message):
    print(f"FAIL metal splice: {message}")
    sys.exit(1)


def sections(lines):
    """Start and end line index of each top-level section (END NAME)."""
    found = {}
    start = None
    name = None
    for index, line in enumerate(lines):
        match = re.match(r"^(COMPONENTS|PINS|SPECIALNETS|NETS|VIAS|NONDEFAULTRULES|BLOCKAGES)\s+\d+\s*;", line)
        if match:
            name, start = match.group(1), index
        elif name and line.startswith(f"END {name}"):
            found[name] = (start, index)
            name = None
    return found


def entries(lines, start, end):
    """Entries of a section: name -> list of lines, in order."""
    result = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        match = re.match(r"^\s*- (\S+)", line)
        if match:
            current = match.group(1)
            if current in result:
                fail(f"net {current} stands twice")
            result[current] = []
            order.append(current)
        if current is None:
            fail(f"unparsed line in a section: {line.rstrip()}")
        result[current].append(line)
    return result, order


def connections(entry):
    text = " ".join(line.strip() for line in entry)
    head = text.split(" + ", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.base) as handle:
        base = handle.readlines()
    with open(args.routed) as handle:
        routed = handle.readlines()
    joined = []
    with open(args.nets) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "net" and len(words) == 2:
                joined.append(words[1])
            elif words[0] != "cell":
                fail(f"unparsed line in {args.nets}: {line.rstrip()}")
    if not joined:
        fail(f"{args.nets} names no net")

    base_sections = sections(base)
    routed_sections = sections(routed)
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        if name not in base_sections or name not in routed_sections:
            fail(f"no {name} section in both DEF files")
    for name in ("COMPONENTS", "PINS"):
        b0, b1 = base_sections[name]
        r0, r1 = routed_sections[name]
        if base[b0:b1 + 1] != routed[r0:r1 + 1]:
            fail(f"the {name} section differs from the base")
    def header(lines, end):
        return [line for line in lines[:end] if not line.startswith("#")]

    if header(base, base_sections["COMPONENTS"][0]) != header(routed, routed_sections["COMPONENTS"][0]):
        fail("the header, rows, tracks or vias differ from the base")

    base_nets, base_order = entries(base, *base_sections["NETS"])
    routed_nets, _ = entries(routed, *routed_sections["NETS"])
    routed_special, _ = entries(routed, *routed_sections["SPECIALNETS"])
    base_special, _ = entries(base, *base_sections["SPECIALNETS"])

    def escaped(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    joined_def = set()
    for name in joined:
        key = name if name in routed_nets else escaped(name)
        if key not in routed_nets:
            fail(f"joined net {name} is not among the routed session's nets")
        joined_def.add(key)

    # every net of the routed session is either joined or held, and a held
    # net keeps the connections of the base
    # the writer lists a held net in NETS too, with its connections and no
    # wires, and its wires under SPECIALNETS
    for name, entry in routed_nets.items():
        if name in joined_def:
            continue
        if name not in routed_special:
            # a net without wires (a lone output) stays as it was
            if name in base_nets and entry == base_nets[name] and not any("ROUTED" in line for line in entry):
                continue
            fail(f"net {name} was routed but is not on the list of joined nets")
        if any("ROUTED" in line for line in entry):
            fail(f"held net {name} has regular wires in the routed session")
    held = 0
    for name, entry in routed_special.items():
        if name in base_special:
            if connections(entry) != connections(base_special[name]):
                fail(f"supply net {name} changed its connections")
            continue
        if name not in base_nets:
            fail(f"held net {name} is not in the base")
        if name not in routed_nets or connections(routed_nets[name]) != connections(base_nets[name]):
            fail(f"held net {name} changed its connections")
        held += 1
    for name in base_nets:
        if name not in joined_def and name not in routed_special and routed_nets.get(name) != base_nets[name]:
            fail(f"base net {name} is neither held nor joined")

    out_nets = []
    for name in base_order:
        out_nets.extend(routed_nets[name] if name in joined_def else base_nets[name])
    added = [name for name in routed_nets if name not in base_nets and name in joined_def]
    for name in added:
        out_nets.extend(routed_nets[name])

    start, end = base_sections["NETS"]
    count = len(base_order) + len(added)
    result = base[:start] + [f"NETS {count} ;\n"] + out_nets + base[end:]
    with open(args.out, "w") as handle:
        handle.writelines(result)
    changed = len(joined_def) - len(added)
    print(f"metal splice: {changed} base nets rerouted, {len(added)} nets added, {held} nets held as in the base")


if __name__ == "__main__":
    main()
