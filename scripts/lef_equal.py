"""Two abstract LEF files equal but for the order of their PIN blocks.

A partition's abstract written from a database read back from DEF lists the
supply pins first, and one written by the flow lists them last; the shapes
are the same. Every other line must be equal, in order.

    python3 lef_equal.py A.lef B.lef
"""
import sys


def blocks(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        print(f"FAIL lef: cannot read {path}: {error.strerror}")
        sys.exit(1)
    pins = []
    rest = []
    current = None
    for line in lines:
        words = line.split()
        if current is None and len(words) == 2 and words[0] == "PIN":
            current = [line]
            name = words[1]
            continue
        if current is not None:
            current.append(line)
            if words == ["END", name]:
                pins.append("\n".join(current))
                current = None
            continue
        if line.startswith("#"):
            continue
        rest.append(line)
    if current is not None:
        print(f"FAIL lef: {path}: PIN {name} has no END")
        sys.exit(1)
    return sorted(pins), rest


def main():
    first, second = sys.argv[1:3]
    pins_a, rest_a = blocks(first)
    pins_b, rest_b = blocks(second)
    if not pins_a:
        print(f"FAIL lef: {first} has no PIN block")
        sys.exit(1)
    if rest_a != rest_b:
        print(f"FAIL lef: {first} and {second} differ outside their PIN blocks")
        sys.exit(1)
    if pins_a != pins_b:
        differing = len(set(pins_a) ^ set(pins_b))
        print(f"FAIL lef: {differing} PIN blocks differ between {first} and {second}")
        sys.exit(1)
    print(f"PASS lef: {second} equals {first} ({len(pins_a)} pins; their order aside)")


if __name__ == "__main__":
    main()
