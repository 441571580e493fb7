#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys
from collections import defaultdict

CHAIN_LIMIT = 250
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
STORAGE = re.compile(r"^(DFF|DHL|DLL|SDF)\w*_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(CK)?INV\w*_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(R|L|SL)$")
SPARE_PREFIX = "spare_"


class NetlistError(Exception):
    pass


def is_spare(path):
    return path.rsplit("/", 1)[-1].startswith(SPARE_PREFIX)


def read_directions(lefs):
    directions = {}
    for lef in lefs:
        macro = None
        pin = None
        for line in pathlib.Path(lef).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    if not directions:
        raise NetlistError("no LEF macro read")
    return directions


TOKEN = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|[()\[\]{},;:.=#]")


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise NetlistError(f"unparsed text {gap.strip()[:40]!r}")
        position = match.end()
        yield match.group(0)
    if text[position:].strip():
        raise NetlistError(f"unparsed text {text[position:].strip()[:40]!r}")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, text):
        self.tokens = list(tokens_of(text))
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("the netlist ends early")
        if expected is not None and token != expected:
            raise NetlistError(f"expected {expected!r}, found {token!r}")
        self.index += 1
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() != "module":
                raise NetlistError("text outside a module")
            module = self.module()
            found[module.name] = module
        return found

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def module(self):
        module = Module(self.take())
        self.take("(")
        while self.peek() != ")":
            token = self.take()
            if token != ",":
                module.ports.append(token)
        self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                width = self.range() if self.peek() == "[" else None
                names = []
                while True:
                    names.append(self.take())
                    if self.take() == ";":
                        break
                for name in names:
                    module.widths[name] = width
                    if token != "wire":
                        module.directions[name] = token
            elif token == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right))
            else:
                cell = token
                if self.peek() == "#":
                    raise NetlistError(f"parameters on {cell} are not read")
                name = self.take()
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    if self.peek() == ",":
                        self.take()
                        continue
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.expression() if self.peek() != ")" else []
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances.append((cell, name, pins))

    def expression(self):
        # bit references, most significant first
        if self.peek() == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression()
                if self.take() == "}":
                    return bits
        token = self.take()
        if re.match(r"\d+'", token):
            return [("const", token)]
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [("bit", token, i) for i in range(high, low + step, step)]
            self.take("]")
            return [("bit", token, high)]
        return [("name", token)]


class Design:
    def __init__(self, modules, top, directions):
        self.modules = modules
        self.directions = directions
        self.parent = {}
        self.cells = {}
        self.sinks = defaultdict(list)
        self.drivers = defaultdict(list)
        self.ports = {}
        if top not in modules:
            raise NetlistError(f"module {top} is not in the netlist")
        module = modules[top]
        bindings = {}
        for port in module.ports:
            for bit in self.bits_of(module, port):
                key = bit
                bindings[bit] = key
                self.ports[bit] = (module.directions.get(port), key)
        self.elaborate(module, "", bindings)
        self.index()

    def find(self, key):
        while self.parent.get(key, key) != key:
            self.parent[key] = self.parent.get(self.parent[key], self.parent[key])
            key = self.parent[key]
        return key

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    @staticmethod
    def bits_of(module, name):
        width = module.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]

    def expand(self, module, expression):
        bits = []
        for reference in expression:
            if reference[0] == "const":
                bits.append(None)
            elif reference[0] == "bit":
                bits.append(f"{reference[1]}[{reference[2]}]")
            else:
                bits += self.bits_of(module, reference[1])
        return bits

    def elaborate(self, module, prefix, bindings):
        def key(bit):
            return bindings.get(bit) or prefix + bit

        for left, right in module.assigns:
            left_bits = self.expand(module, left)
            right_bits = self.expand(module, right)
            if len(left_bits) != len(right_bits):
                raise NetlistError(f"assign of unequal widths in {module.name}")
            for first, second in zip(left_bits, right_bits):
                if first is not None and second is not None:
                    self.join(key(first), key(second))

        for cell, name, pins in module.instances:
            path = prefix + name.lstrip("\\")
            if cell in self.modules:
                child = self.modules[cell]
                child_bindings = {}
                for pin, expression in pins.items():
                    bits = self.expand(module, expression)
                    ports = self.bits_of(child, pin)
                    if len(bits) != len(ports):
                        raise NetlistError(f"{path}: pin {pin} has {len(bits)} bits for {len(ports)}")
                    for port, bit in zip(ports, bits):
                        if bit is not None:
                            child_bindings[port] = key(bit)
                self.elaborate(child, path + "/", child_bindings)
                continue
            if cell not in self.directions:
                raise NetlistError(f"{path}: cell {cell} is in no LEF")
            connections = {}
            for pin, expression in pins.items():
                bits = self.expand(module, expression)
                names = [pin]
                if len(bits) > 1:
                    indices = [int(other[len(pin) + 1:-1]) for other in self.directions[cell]
                               if re.fullmatch(re.escape(pin) + r"\[\d+\]", other)]
                    names = [f"{pin}[{i}]" for i in sorted(indices, reverse=True)]
                if len(names) != len(bits):
                    raise NetlistError(f"{path}: pin {pin} of {cell} has {len(bits)} bits")
                for name, bit in zip(names, bits):
                    if bit is not None:
                        connections[name] = key(bit)
            self.cells[path] = (cell, connections)

    def index(self):
        for path, (cell, connections) in self.cells.items():
            pins = self.directions[cell]
            for pin, net in connections.items():
                net = self.find(net)
                connections[pin] = net
                if pins.get(pin) == "output":
                    self.drivers[net].append((path, pin))
                else:
                    self.sinks[net].append((path, pin))
        for bit, (direction, net) in list(self.ports.items()):
            self.ports[bit] = (direction, self.find(net))

    def output(self, path, pin):
        return self.cells[path][1].get(pin)

    def scan_outputs(self):
        found = defaultdict(list)
        for bit, (direction, net) in self.ports.items():
            if direction == "output" and re.match(r"^scan_out\[\d+\]$", bit):
                found[net].append(bit)
        return found

    def clock_root(self, net):
        for _ in range(64):
            drivers = self.drivers.get(net, [])
            if not drivers:
                names = [bit for bit, (direction, port_net) in self.ports.items() if port_net == net]
                return names[0] if names else "undriven"
            path, pin = drivers[0]
            cell = self.cells[path][0]
            if CLOCK_GATE.match(cell):
                net = self.cells[path][1].get("CLK")
            elif BUFFER.match(cell) or INVERTER.match(cell):
                net = self.cells[path][1].get("A")
            else:
                return path
            if net is None:
                return "unconnected"
        return "deep"


def trace(design, start, outputs):
    # one chain from a scan input: its flops, its inversions and the scan output it reaches
    flops = []
    seen = set()
    inversions = 0
    net = start
    while True:
        hits = []
        queue = [(net, 0)]
        visited = {net}
        while queue:
            current, parity = queue.pop()
            for bit in outputs.get(current, []):
                hits.append(("port", bit, parity))
            for path, pin in design.sinks.get(current, []):
                cell = design.cells[path][0]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    hits.append(("flop", path, parity))
                elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                    following = design.output(path, "Y")
                    if following and following not in visited:
                        visited.add(following)
                        queue.append((following, parity ^ bool(INVERTER.match(cell))))
        if not hits:
            where = f"after {flops[-1]}" if flops else "at its start"
            raise NetlistError(f"breaks {where}")
        if len(hits) > 1:
            names = ", ".join(hit[1] for hit in hits[:4])
            raise NetlistError(f"forks after {flops[-1] if flops else 'its start'} into {names}")
        kind, name, parity = hits[0]
        inversions += parity
        if kind == "port":
            return flops, inversions, name
        if name in seen:
            raise NetlistError(f"loops back to {name}")
        seen.add(name)
        flops.append(name)
        inversions += 1
        net = design.output(name, "QN")
        if net is None:
            raise NetlistError(f"{name} has no QN connection")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a structural netlist.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--table", type=pathlib.Path, help="chain table for the shift simulation")
    parser.add_argument("--limit", type=int, default=CHAIN_LIMIT)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    try:
        directions = read_directions(args.lef)
        modules = {}
        for netlist in args.netlists:
            modules.update(Parser(pathlib.Path(netlist).read_text()).modules())
        design = Design(modules, args.top, directions)
    except (NetlistError, OSError, ValueError) as error:
        print(f"FAIL scan chains: {error}")
        return 1

    inputs = sorted((bit for bit, (direction, _) in design.ports.items()
                     if direction == "input" and re.match(r"^scan_in\[\d+\]$", bit)),
                    key=lambda bit: int(bit[8:-1]))
    if not inputs:
        print(f"FAIL scan chains: {args.top} has no scan_in port")
        return 1

    outputs = design.scan_outputs()
    failures = 0
    chains = []
    on_chain = set()
    for bit in inputs:
        index = int(bit[8:-1])
        try:
            flops, inversions, end = trace(design, design.ports[bit][1], outputs)
        except NetlistError as error:
            print(f"FAIL chain {index}: {error}")
            failures += 1
            continue
        clocks = sorted({design.clock_root(design.cells[flop][1].get("CLK")) for flop in flops})
        out_index = int(end[9:-1]) if re.match(r"^scan_out\[\d+\]$", end) else None
        chains.append((index, out_index, len(flops), inversions % 2, clocks))
        on_chain.update(flops)
        problems = []
        if out_index != index:
            problems.append(f"ends at {end}, not scan_out[{index}]")
        if not flops:
            problems.append("holds no flop")
        if len(flops) > args.limit:
            problems.append(f"holds {len(flops)} flops, over {args.limit}")
        if len(clocks) != 1:
            problems.append(f"mixes clocks {', '.join(clocks)}")
        status = "FAIL" if problems else "ok  "
        failures += bool(problems)
        detail = "; ".join(problems) if problems else f"on {clocks[0]}"
        inverted = "inverted" if inversions % 2 else "true"
        print(f"{status} chain {index}: {len(flops)} flops, {inverted}, {detail}")

    # full scan: every flop and latch of the level is a scan flop on a chain.
    # Spare flops have every input tied low and sit on no chain, so they are
    # left out by their instance name.
    storage = [path for path, (cell, _) in design.cells.items() if STORAGE.match(cell)]
    spares = [path for path in storage if is_spare(path)]
    flops = [path for path in storage if not is_spare(path)]
    print(f"left out {len(spares)} spare flops by name ({SPARE_PREFIX}*)")
    plain = [path for path in flops if not SCAN_FLOP.match(design.cells[path][0])]
    left_out = [path for path in flops if path not in on_chain and path not in plain]
    if plain:
        print(f"FAIL {len(plain)} flops or latches have no scan input, such as {plain[0]}")
        failures += 1
    if left_out:
        print(f"FAIL {len(left_out)} scan flops are on no traced chain, such as {left_out[0]}")
        failures += 1
    longest = max((chain[2] for chain in chains), default=0)
    print(f"scan chains {args.top}: {len(chains)} of {len(inputs)} traced, "
          f"{len(on_chain)} of {len(flops)} flops, longest {longest}")

    if args.table:
        args.table.parent.mkdir(parents=True, exist_ok=True)
        with args.table.open("w") as table:
            for index, out_index, length, parity, _ in chains:
                table.write(f"{index} {out_index if out_index is not None else -1} {length} {parity}\n")

    if failures:
        print(f"FAIL scan chains {args.top}: {failures} faults")
        return 1
    print(f"PASS scan chains {args.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
