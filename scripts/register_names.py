"""Give a netlist's registers the names that a reference netlist gives them.

Synthesis names a register cell after the RTL register and a suffix for the
cell it mapped (``$_SDFF_PP1_`` for a synchronous reset to 1). A metal-only
ECO that changes a reset value keeps the layout's cell and its name, so the
ECO'd netlist says ``credits[4]$_SDFF_PP1_`` where the patched RTL's netlist
says ``credits[4]$_SDFF_PP0_``. The equivalence tool pairs registers by name
first; this writes a copy of the netlist in which each register whose RTL name
(the part before ``$``) names exactly one register in both netlists carries
the reference's name, and lists every rename. Nothing else changes.

    python3 register_names.py --reference synth.v --netlist final.v --out renamed.v
"""
import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)(\w+)\s+(\\\S+)(\s*\()", re.M)


def registers(text):
    names = {}
    for match in INSTANCE.finditer(text):
        cell, name = match.group(2), match.group(3)
        if "$" not in name or not re.match(r"^(S?DFF|SDF|DHL|DLL|ASYNC)", cell):
            continue
        names.setdefault(name[1:].split("$")[0], []).append(name)
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        reference = open(args.reference).read()
        netlist = open(args.netlist).read()
    except OSError as error:
        print(f"FAIL register names: cannot read {error.filename}: {error.strerror}")
        sys.exit(1)
    ref_names = registers(reference)
    net_names = registers(netlist)
    if not ref_names or not net_names:
        print("FAIL register names: no register with a synthesis suffix in one of the netlists")
        sys.exit(1)
    renames = {}
    for base, names in sorted(net_names.items()):
        wanted = ref_names.get(base, [])
        if len(names) == 1 and len(wanted) == 1 and names[0] != wanted[0]:
            renames[names[0]] = wanted[0]

    def replace(match):
        name = match.group(3)
        if name in renames:
            return f"{match.group(1)}{match.group(2)} {renames[name]} {match.group(4).lstrip()}"
        return match.group(0)

    text = INSTANCE.sub(replace, netlist)
    with open(args.out, "w") as handle:
        handle.write(text)
    for old, new in sorted(renames.items()):
        print(f"register names: {old[1:]} is {new[1:]} in the reference")
    print(f"register names: {len(renames)} of {sum(len(n) for n in net_names.values())} registers renamed")


if __name__ == "__main__":
    main()
