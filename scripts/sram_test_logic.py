#!/usr/bin/env python3
import argparse
import gzip
import pathlib
import re
import sys
import threading
from collections import defaultdict

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from scan_chains import NetlistError, Parser  # noqa: E402

SELECT_PORTS = ("bist_sel",)
MODE_PORTS = ("test_mode", "scan_en")
RESULT_PORTS = ("bist_fail", "scan_out")
REGISTER_FILE = re.compile(r"^fakeregfile_\w+$")
READ_DATA = re.compile(r"^rdata_out\[\d+\]$")
RESET_NAME = re.compile(r"rst")
LEAF_NAME = re.compile(r"(?:^|/)([A-Za-z_]\w*)(?:\[\d+\])?$")

# test levels on a register file input: a cell is one when another of its
# inputs depends through logic on a select (bist_sel, a register of it,
# test_mode or scan_en). Two such cells in a row that share a select are one
# multiplexer split over two gates (AND and AO21, or a NAND pair), so they
# count once. Paths start at functional and BIST registers and ports, not at
# the select lines. A register of bist_sel is a flop whose D input depends on
# a select and otherwise only on a reset (a pin named like rst_n, or a
# register of one). On read data, any cell with such an input fails, up to
# the first flop of each functional path; the comparator's own branch, which
# reaches only bist_fail, is left out.


class Library:
    def __init__(self, liberties, lefs):
        self.directions = {}
        self.blocks = set()
        self.storage = set()
        self.clock_gates = set()
        self.functions = {}
        for lef in lefs:
            self.read_lef(pathlib.Path(lef))
        for liberty in liberties:
            self.read_liberty(pathlib.Path(liberty))
        if not self.functions:
            raise NetlistError("no Liberty cell read")

    def read_lef(self, path):
        macro = None
        pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                self.directions[macro] = {}
            elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                self.blocks.add(macro)
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                self.directions[macro][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None

    def read_liberty(self, path):
        opener = gzip.open if path.suffix == ".gz" else open
        cell = None
        pin = None
        with opener(path, "rt") as text:
            for line in text:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    self.functions.setdefault(cell, {})
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                elif re.match(r"\s*(ff|latch)\s*\(", line):
                    self.storage.add(cell)
                elif "clock_gating_integrated_cell" in line:
                    self.storage.add(cell)
                    self.clock_gates.add(cell)
                else:
                    match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                    if match and pin:
                        self.functions[cell][pin] = match.group(1).replace(" ", "")

    def kind(self, cell):
        if cell in self.blocks:
            return "block"
        if cell not in self.directions:
            raise NetlistError(f"cell {cell} is in no LEF")
        if cell in self.clock_gates:
            return "gate"
        if cell in self.storage:
            return "storage"
        if cell not in self.functions:
            raise NetlistError(f"cell {cell} is in no Liberty")
        outputs = [pin for pin, direction in self.directions[cell].items() if direction == "output"]
        inputs = [pin for pin, direction in self.directions[cell].items() if direction == "input"]
        if len(outputs) == 1 and len(inputs) == 1:
            function = self.functions[cell].get(outputs[0], "")
            if function in (inputs[0], f"({inputs[0]})", f"!{inputs[0]}", f"(!{inputs[0]})"):
                return "buffer"
        return "logic"


class Design:
    # a flat view; every port of the top and of each module instance under it
    # keeps its name, so a partition's bist_sel is found in the flat top
    def __init__(self, modules, top, library):
        self.library = library
        self.modules = modules
        self.parent = {}
        self.cells = {}
        self.names = defaultdict(set)
        self.ports = {}
        if top not in modules:
            raise NetlistError(f"module {top} is not in the netlist")
        module = modules[top]
        bindings = {}
        for port in module.ports:
            for bit in self.bits_of(module, port):
                bindings[bit] = bit
                self.ports[bit] = module.directions.get(port)
        self.elaborate(module, "", bindings)
        self.index()

    def find(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(key, key) != root:
            self.parent[key], key = root, self.parent[key]
        return root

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
                width = re.match(r"(\d+)'", reference[1])
                bits += [None] * int(width.group(1))
            elif reference[0] == "bit":
                bits.append(f"{reference[1]}[{reference[2]}]")
            else:
                bits += self.bits_of(module, reference[1])
        return bits

    def pin_bits(self, cell, pin, count):
        if count == 1 and pin in self.library.directions[cell]:
            return [pin]
        pattern = re.compile(re.escape(pin) + r"\[(\d+)\]")
        indices = [int(match.group(1)) for match in map(pattern.fullmatch, self.library.directions[cell]) if match]
        return [f"{pin}[{index}]" for index in sorted(indices, reverse=True)]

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
                            self.names[key(bit)].add(f"{path}/{port}")
                self.elaborate(child, path + "/", child_bindings)
                continue
            if cell not in self.library.directions:
                raise NetlistError(f"{path}: cell {cell} is in no LEF")
            connections = {}
            for pin, expression in pins.items():
                bits = self.expand(module, expression)
                names = self.pin_bits(cell, pin, len(bits))
                if len(names) != len(bits):
                    raise NetlistError(f"{path}: pin {pin} of {cell} has {len(bits)} bits")
                for bit_name, bit in zip(names, bits):
                    if bit is not None:
                        connections[bit_name] = key(bit)
            if connections:
                self.cells[path] = (cell, self.library.kind(cell), connections)

    def index(self):
        self.drivers = {}
        self.sinks = defaultdict(list)
        for path, (cell, kind, connections) in self.cells.items():
            directions = self.library.directions[cell]
            for pin, net in connections.items():
                net = self.find(net)
                connections[pin] = net
                if directions.get(pin) == "output":
                    if net in self.drivers:
                        raise NetlistError(f"net {net} has two drivers")
                    self.drivers[net] = (path, pin)
                else:
                    self.sinks[net].append((path, pin))
        names = defaultdict(set)
        for net, aliases in self.names.items():
            names[self.find(net)] |= aliases
        for bit in self.ports:
            names[self.find(bit)].add(bit)
        self.names = names

    def leaf_names(self, net):
        return {LEAF_NAME.search(name).group(1) for name in self.names.get(net, ()) if LEAF_NAME.search(name)}

    def inputs(self, path):
        cell, _, connections = self.cells[path]
        directions = self.library.directions[cell]
        return [(pin, net) for pin, net in connections.items() if directions.get(pin) != "output"]

    def outputs(self, path):
        cell, _, connections = self.cells[path]
        directions = self.library.directions[cell]
        return [(pin, net) for pin, net in connections.items() if directions.get(pin) == "output"]


class TestSignals:
    def __init__(self, design):
        self.design = design
        self.sources = defaultdict(set)
        self.select_registers = []
        self.resets = {}
        select_leaves = set()
        for net in set(design.drivers) | set(design.names):
            for name in design.leaf_names(net) & set(SELECT_PORTS + MODE_PORTS):
                self.spread(net, name)
                if name in SELECT_PORTS:
                    select_leaves.add(net)
        if not select_leaves:
            raise NetlistError("no bist_sel found")

        # registers of the select, found until none is added
        found = True
        while found:
            found = False
            for path, (cell, kind, connections) in design.cells.items():
                if kind != "storage" or path in select_leaves:
                    continue
                data = connections.get("D")
                if data is None or not (self.of(data) & (set(SELECT_PORTS) | select_leaves)):
                    continue
                leaves = self.support(data)
                if leaves and all(leaf in select_leaves or self.is_reset(leaf) for leaf in leaves):
                    select_leaves.add(path)
                    self.select_registers.append(path)
                    for _, net in design.outputs(path):
                        self.spread(net, path)
                    found = True
        if not self.select_registers:
            raise NetlistError("no register of bist_sel found")

    def is_reset(self, leaf):
        # a port or partition pin named like a reset, or a register of one
        if leaf in self.resets:
            return self.resets[leaf]
        self.resets[leaf] = False
        design = self.design
        if leaf in design.cells:
            cell, kind, connections = design.cells[leaf]
            data = connections.get("D")
            if kind != "storage" or data is None:
                result = False
            elif any(RESET_NAME.search(name) for _, net in design.outputs(leaf) for name in design.leaf_names(net)):
                result = True
            else:
                leaves = self.support(data)
                result = bool(leaves) and all(self.is_reset(other) for other in leaves)
        else:
            result = any(RESET_NAME.search(name) for name in design.leaf_names(leaf))
        self.resets[leaf] = result
        return result

    def spread(self, start, source):
        design = self.design
        stack = [start]
        while stack:
            net = stack.pop()
            if source in self.sources[net]:
                continue
            self.sources[net].add(source)
            for path, _ in design.sinks.get(net, []):
                if design.cells[path][1] in ("logic", "buffer"):
                    stack += [output for _, output in design.outputs(path)]

    def support(self, start, limit=8):
        design = self.design
        leaves = set()
        seen = set()
        stack = [start]
        while stack:
            if len(leaves) > limit:
                return None
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = design.drivers.get(net)
            if self.named(net):
                leaves.add(net)
                continue
            if driver is None or design.cells[driver[0]][1] not in ("logic", "buffer"):
                leaves.add(driver[0] if driver else net)
                continue
            if not design.inputs(driver[0]):
                leaves.add(driver[0])
            stack += [input_net for _, input_net in design.inputs(driver[0])]
        return leaves

    def named(self, net):
        # a pin of the level or of a partition in it named as a select or reset
        names = self.design.leaf_names(net)
        return bool(names & set(SELECT_PORTS + MODE_PORTS)) or any(RESET_NAME.search(name) for name in names)

    def of(self, net):
        return self.sources.get(net, set())


class InputTrace:
    def __init__(self, design, signals):
        self.design = design
        self.signals = signals
        self.memo = {}

    def states(self, net):
        # open select set of the path's last cell (or None) -> (levels, cells)
        if net in self.memo:
            return self.memo[net]
        design = self.design
        self.memo[net] = {None: (0, ())}
        driver = design.drivers.get(net)
        result = {None: (0, ())}
        if driver is None or design.cells[driver[0]][1] in ("storage", "block"):
            # a select line is not a source of the data it selects
            if self.signals.of(net):
                result = {}
        else:
            path, _ = driver
            cell, kind, connections = design.cells[path]
            if kind == "buffer":
                result = self.states(design.inputs(path)[0][1])
            elif kind == "gate":
                # the clock gate's own test enable is part of the cell, as
                # the scan multiplexer is part of a scan flop
                enable = connections.get("ENA")
                result = self.states(enable) if enable else result
            elif kind == "logic" and design.inputs(path):
                result = {}
                pins = design.inputs(path)
                for pin, input_net in pins:
                    side = set()
                    for other, other_net in pins:
                        if other != pin:
                            side |= self.signals.of(other_net)
                    side = frozenset(side)
                    for open_set, (levels, cells) in self.states(input_net).items():
                        if not side:
                            state, count, trail = None, levels, cells
                        elif open_set is not None and open_set & side:
                            state, count, trail = side, levels, cells
                        else:
                            state, count, trail = side, levels + 1, cells + (path,)
                        if state not in result or result[state][0] < count:
                            result[state] = (count, trail)
        self.memo[net] = result
        return result

    def depth(self, net):
        return max(self.states(net).values(), key=lambda entry: entry[0], default=(0, ()))


class ReadTrace:
    def __init__(self, design, signals):
        self.design = design
        self.signals = signals
        self.functional = self.functional_nets()

    def functional_nets(self):
        # nets from which a functional sink is reached: an SRAM input, a
        # port other than a BIST result or scan output, and through its D
        # pin any flop that leads to one. The BIST comparator's flops reach
        # only bist_fail, so their branch is left out.
        design = self.design
        marked = set()
        stack = []
        for net, sinks in design.sinks.items():
            for path, _ in sinks:
                if REGISTER_FILE.match(design.cells[path][0]):
                    stack.append(net)
        for bit, direction in design.ports.items():
            if direction == "output" and LEAF_NAME.search(bit).group(1) not in RESULT_PORTS:
                stack.append(design.find(bit))
        while stack:
            net = stack.pop()
            if net in marked:
                continue
            marked.add(net)
            if design.leaf_names(net) & set(RESULT_PORTS):
                continue
            driver = design.drivers.get(net)
            if driver is None:
                continue
            path, _ = driver
            cell, kind, connections = design.cells[path]
            if kind in ("logic", "buffer"):
                stack += [input_net for _, input_net in design.inputs(path)]
            elif kind == "storage" and "D" in connections:
                stack.append(connections["D"])
            elif kind == "gate" and "ENA" in connections:
                stack.append(connections["ENA"])
        return marked

    def trace(self, start):
        design = self.design
        cells = []
        ends = []
        seen = {start}
        stack = [start]
        while stack:
            net = stack.pop()
            for path, pin in design.sinks.get(net, []):
                kind = design.cells[path][1]
                if kind not in ("logic", "buffer"):
                    ends.append((path, pin) if net in self.functional else ("comparator", path))
                    continue
                for _, output in design.outputs(path):
                    if output not in self.functional:
                        ends.append(("comparator", output))
                        continue
                    if path not in cells:
                        cells.append(path)
                    if output not in seen:
                        seen.add(output)
                        stack.append(output)
            if net in design.names and net != start and design.ports.keys() & design.names[net]:
                ends.append(("port", net))
        offenders = []
        for path in cells:
            for pin, input_net in design.inputs(path):
                sources = self.signals.of(input_net)
                if sources and input_net not in seen:
                    offenders.append((path, pin, sorted(sources)))
        return cells, ends, offenders


def short(name):
    return name if len(name) < 90 else name[:40] + "..." + name[-45:]


def check(design, level):
    signals = TestSignals(design)
    inputs = InputTrace(design, signals)
    reads = ReadTrace(design, signals)
    failures = []

    macros = sorted(path for path, (cell, _, _) in design.cells.items() if REGISTER_FILE.match(cell))
    if not macros:
        raise NetlistError("no register file in the netlist")

    pins = 0
    worst = 0
    histogram = defaultdict(int)
    read_bits = 0
    unloaded = 0
    compare_only = 0
    read_cells = set()
    for macro in macros:
        cell, _, connections = design.cells[macro]
        directions = design.library.directions[cell]
        for pin in sorted(connections):
            net = connections[pin]
            if directions.get(pin) == "input":
                pins += 1
                levels, trail = inputs.depth(net)
                histogram[levels] += 1
                worst = max(worst, levels)
                if levels > 1:
                    failures.append(f"FAIL {macro}/{pin}: {levels} test levels at "
                                    + ", ".join(f"{short(path)} ({design.cells[path][0]})" for path in trail))
            elif READ_DATA.match(pin):
                read_bits += 1
                path_cells, ends, offenders = reads.trace(net)
                read_cells.update(path_cells)
                if not ends:
                    unloaded += 1
                elif all(end[0] == "comparator" for end in ends):
                    compare_only += 1
                for path, input_pin, sources in offenders:
                    failures.append(f"FAIL {macro}/{pin}: read path cell {short(path)} ({design.cells[path][0]}) "
                                    f"pin {input_pin} depends on {', '.join(short(source) for source in sources[:3])}")

    depths = ", ".join(f"{count} at {levels}" for levels, count in sorted(histogram.items()))
    print(f"testlogic {level}: {len(macros)} register files, {pins} pins traced ({depths}), "
          f"worst test depth {worst}, {read_bits} read bits ({compare_only} to the comparator only, {unloaded} unloaded), "
          f"{len(read_cells)} cells on read paths, {len(signals.select_registers)} select registers")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Check the test logic around the register files of a netlist.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    try:
        library = Library(args.liberty, args.lef)
        modules = {}
        for netlist in args.netlists:
            modules.update(Parser(pathlib.Path(netlist).read_text()).modules())
        design = Design(modules, args.top, library)
        failures = check(design, args.top)
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print(f"FAIL testlogic {args.top}: {error}")
        return 1

    for line in failures:
        print(line)
    if failures:
        print(f"FAIL testlogic {args.top}: {len(failures)} faults")
        return 1
    print(f"PASS testlogic {args.top}")
    return 0


if __name__ == "__main__":
    # deep cones are traced by recursion
    sys.setrecursionlimit(200000)
    threading.stack_size(512 * 1024 * 1024)
    result = []
    worker = threading.Thread(target=lambda: result.append(main()))
    worker.start()
    worker.join()
    sys.exit(result[0] if result else 1)
