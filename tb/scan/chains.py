#!/usr/bin/env python3
"""usage: chains.py --level bank|top --netlist FILE [--bank-netlist FILE] --out DIR

Writes DIR/chains.txt (chain, length and inversion parity, a line each) for the bench and DIR/cells.v
with a model of every cell that the netlists use. Exits 1 on anything it cannot parse or trace.
"""

import argparse
import os
import re
import sys

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
MODELS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "models")
FLAVOR = re.compile(r"^(?P<base>.+)_ASAP7_75t_(?P<flavor>R|L|SL)$")
PIPELINE_FLOP = re.compile(r"^\\?gen_scan_pipe\[[0-9]+\]\.")


class TraceError(Exception):
    pass


# tokens of a structural netlist; anything else is an error
TOKEN = re.compile(r"""
  (?P<ws>\s+)
| (?P<esc>\\\S+)
| (?P<const>\d+'[bBhH][0-9a-fA-FxXzZ_]+)
| (?P<num>\d+)
| (?P<id>[A-Za-z_][A-Za-z0-9_$]*)
| (?P<punct>[()\[\]{},;.:=])
| (?P<bad>.)
""", re.X | re.S)
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def tokenize(text, path):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "ws":
            continue
        if kind == "bad":
            line = text.count("\n", 0, match.start()) + 1
            raise TraceError(f"{path}:{line}: unparsed text {text[match.start():match.start() + 40]!r}")
        value = match.group()
        if kind == "esc":
            value = value[1:] if SIMPLE_NAME.match(value[1:]) else value
            kind = "id"
        tokens.append((kind, value, match.start()))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []


class Parser:
    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.tokens = tokenize(text, path)
        self.at = 0

    def fail(self, message):
        position = self.tokens[min(self.at, len(self.tokens) - 1)][2] if self.tokens else 0
        line = self.text.count("\n", 0, position) + 1
        raise TraceError(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else ("end", "", len(self.text))

    def take(self, kind=None, value=None):
        token = self.peek()
        if token[0] == "end" or (kind and token[0] != kind) or (value is not None and token[1] != value):
            self.fail(f"expected {value or kind}, found {token[1]!r}")
        self.at += 1
        return token[1]

    def number(self):
        return int(self.take("num"))

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.take("id") != "module":
                self.fail("expected module")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take("id"))
        self.take("punct", "(")
        while self.peek()[1] != ")":
            module.ports.append(self.take("id"))
            if self.peek()[1] == ",":
                self.take()
        self.take("punct", ")")
        self.take("punct", ";")
        while True:
            word = self.take("id")
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module, word)
            elif word == "assign":
                left = self.expression(module)
                self.take("punct", "=")
                right = self.expression(module)
                self.take("punct", ";")
                if len(left) != len(right):
                    self.fail("assign of unequal widths")
                module.assigns.extend(zip(left, right))
            else:
                self.instance(module, word)

    def declaration(self, module, word):
        bits = None
        if self.peek()[1] == "[":
            self.take()
            msb = self.number()
            self.take("punct", ":")
            lsb = self.number()
            self.take("punct", "]")
            bits = (msb, lsb)
        while True:
            name = self.take("id")
            if word != "wire":
                module.direction[name] = word
            if bits:
                module.ranges[name] = bits
            if self.take("punct") == ";":
                return
            if self.tokens[self.at - 1][1] != ",":
                self.fail("expected , or ;")

    def expression(self, module):
        kind, value, _ = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take("punct") == "}":
                    return bits
                if self.tokens[self.at - 1][1] != ",":
                    self.fail("expected , or }")
        if kind == "const":
            self.take()
            width, digits = value.split("'")
            base = {"b": 2, "h": 16}[digits[0].lower()]
            if re.search(r"[xXzZ]", digits):
                self.fail(f"constant with unknown bits {value}")
            number = int(digits[1:].replace("_", ""), base)
            return [("constant", (number >> bit) & 1) for bit in reversed(range(int(width)))]
        name = self.take("id")
        if self.peek()[1] == "[":
            self.take()
            high = self.number()
            low = high
            if self.peek()[1] == ":":
                self.take()
                low = self.number()
            self.take("punct", "]")
            step = -1 if high >= low else 1
            return [(name, bit) for bit in range(high, low + step, step)]
        if name in module.ranges:
            msb, lsb = module.ranges[name]
            step = -1 if msb >= lsb else 1
            return [(name, bit) for bit in range(msb, lsb + step, step)]
        return [(name, None)]

    def instance(self, module, master):
        name = self.take("id")
        self.take("punct", "(")
        pins = {}
        while self.peek()[1] != ")":
            self.take("punct", ".")
            pin = self.take("id")
            self.take("punct", "(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take("punct", ")")
            if self.peek()[1] == ",":
                self.take()
        self.take("punct", ")")
        self.take("punct", ";")
        if name in module.instances:
            self.fail(f"instance {name} twice")
        module.instances[name] = (master, pins)


def parse_file(path):
    if not os.path.isfile(path):
        raise TraceError(f"netlist {path} is missing")
    with open(path) as handle:
        return Parser(handle.read(), path).modules()


# cell models of the kit
MODULE_BLOCK = re.compile(r"^module\s+(\S+)\s*\(.*?^endmodule\b", re.M | re.S)
PRIMITIVE_BLOCK = re.compile(r"^primitive\s+(\S+)\s*\(.*?^endprimitive\b", re.M | re.S)
PORT_LINE = re.compile(r"^\s*(input|output)\s+([^;]*);", re.M)


class Library:
    def __init__(self):
        self.modules = {}
        self.primitives = {}
        for name in sorted(os.listdir(KIT)):
            if not re.match(r"asap7sc7p5t_\w+_RVT_TT_\d+\.v$", name):
                continue
            with open(os.path.join(KIT, name)) as handle:
                text = handle.read()
            for match in PRIMITIVE_BLOCK.finditer(text):
                known = self.primitives.setdefault(match.group(1), match.group())
                if known != match.group():
                    raise TraceError(f"primitive {match.group(1)} differs between the kit's files")
            for match in MODULE_BLOCK.finditer(text):
                self.modules[match.group(1)] = match.group()
        if not self.modules:
            raise TraceError(f"no cell models found in {KIT}")

        # The kit's own plain flop without a table model, and empty models for cells without function.
        for name in ("dff.v", "empty.v"):
            with open(os.path.join(KIT, name)) as handle:
                for match in MODULE_BLOCK.finditer(handle.read()):
                    self.modules[match.group(1)] = match.group()

    def model(self, master):
        """The model of one cell master, renamed for its threshold flavor."""
        match = FLAVOR.match(master)
        if not match:
            raise TraceError(f"cell {master} is not a kit cell")
        base = match.group("base")
        if base.startswith("SDFH"):
            # The kit's table model of the scan flop reads a data change and the clock edge of a
            # later clock-tree stage in one pass, so a chain loses bits behind buffered clocks.
            # scan_flop has the same function, checked against the table model by scan_flop_check.
            return (f"module {master} (QN, D, SE, SI, CLK);\n  output QN;\n  input D, SE, SI, CLK;\n"
                    f"  scan_flop u_flop (.QN(QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));\nendmodule\n")
        if re.match(r"^(FILLER|FILLERxp5|DECAPx\d+)$", base) or base == "TAPCELL":
            return f"module {master};\nendmodule\n"
        text = self.modules.get(f"{base}_ASAP7_75t_R")
        if text is None:
            raise TraceError(f"no model of {master} in {KIT}")
        return re.sub(r"^module\s+\S+", f"module {master}", text, count=1)

    def function(self, master):
        """buffer, inverter or None, from the gates of the model's function."""
        text = self.model(master)
        gates = re.findall(r"^\s*(buf|not|and|or|nand|nor|xor|xnor)\s*\(", text.split("// Timing")[0], re.M)
        udps = re.findall(r"^\s*altos_\w+", text, re.M)
        if udps or len(gates) != 1:
            return None
        return {"buf": "buffer", "not": "inverter"}.get(gates[0])


def kit_directions(text):
    directions = {}
    for kind, names in PORT_LINE.findall(text):
        for name in names.replace("reg ", "").split(","):
            directions[name.strip()] = (kind, None)
    return directions


def model_directions(path):
    directions = {}
    with open(path) as handle:
        for kind, msb, lsb, name in re.findall(r"\b(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", handle.read()):
            directions[name] = (kind, (int(msb), int(lsb)) if msb else None)
    return directions


class Design:
    """Connectivity of one module: nets joined by assigns, with each bit's driver."""

    def __init__(self, module, pin_directions):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            self.join(left, right)
        self.drivers = {}
        self.pins = {}
        for name in module.ports:
            if module.direction.get(name) == "input":
                for bit in self.bits(name, module.ranges.get(name)):
                    self.drive(bit, ("port", name, bit[1]))
        for name, (master, connections) in module.instances.items():
            directions = pin_directions(master)
            pin_nets = {}
            for pin, nets in connections.items():
                if pin not in directions:
                    raise TraceError(f"{name} ({master}) has no pin {pin}")
                kind, bits = directions[pin]
                width = 1 if bits is None else abs(bits[0] - bits[1]) + 1
                if nets and len(nets) != width:
                    raise TraceError(f"{name}.{pin} connects {len(nets)} bits to a pin of {width}")
                indices = [None] if bits is None else list(range(bits[0], bits[1] + (-1 if bits[0] >= bits[1] else 1), -1 if bits[0] >= bits[1] else 1))
                for index, net in zip(indices, nets):
                    net = self.find(net)
                    pin_nets[(pin, index)] = net
                    if kind == "output":
                        self.drive(net, ("cell", name, pin, index))
            self.pins[name] = pin_nets

    @staticmethod
    def bits(name, bits):
        if bits is None:
            return [(name, None)]
        step = -1 if bits[0] >= bits[1] else 1
        return [(name, bit) for bit in range(bits[0], bits[1] + step, step)]

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def join(self, left, right):
        left = self.find(left)
        right = self.find(right)
        if left != right:
            if right[0] == "constant":
                left, right = right, left
            self.parent[right] = left

    def drive(self, net, driver):
        net = self.find(net)
        if net in self.drivers and self.drivers[net] != driver:
            raise TraceError(f"net {net} has two drivers, {self.drivers[net]} and {driver}")
        self.drivers[net] = driver


def trace_chain(design, library, chain, bank_chains, level):
    """Walk back from scan_out[chain] to scan_in; returns (length, inversions, flops)."""
    module = design.module
    net = design.find(("scan_out", chain))
    length = 0
    inversions = 0
    flops = []
    for _ in range(len(module.instances) + 2):
        driver = design.drivers.get(net)
        if driver is None:
            raise TraceError(f"chain {chain}: net {net} has no driver")
        if driver[0] == "port":
            if driver[1] != "scan_in" or driver[2] != chain:
                raise TraceError(f"chain {chain} starts at {driver[1]}[{driver[2]}], not scan_in[{chain}]")
            return length, inversions, flops
        if net[0] == "constant":
            raise TraceError(f"chain {chain} is tied to a constant")
        _, name, pin, index = driver
        master = module.instances[name][0]
        pins = design.pins[name]
        if master == "pvb_bank" and pin == "scan_out":
            length += bank_chains[index][0]
            inversions += bank_chains[index][1]
            flops.append(f"{name} chain {index}")
            net = pins.get(("scan_in", index))
        elif FLAVOR.match(master) and FLAVOR.match(master).group("base").startswith("SDFH") and pin == "QN":
            length += 1
            inversions += 1
            flops.append(name)
            net = pins.get(("SI", None))
        elif (level == "top" and PIPELINE_FLOP.match(name) and FLAVOR.match(master)
              and FLAVOR.match(master).group("base").startswith("DFFHQN") and pin == "QN"):
            length += 1
            inversions += 1
            flops.append(name)
            net = pins.get(("D", None))
        elif library.function(master) == "buffer":
            net = pins.get(("A", None))
        elif library.function(master) == "inverter":
            inversions += 1
            net = pins.get(("A", None))
        else:
            raise TraceError(f"chain {chain} passes through {name} ({master}) pin {pin}")
        if net is None:
            raise TraceError(f"chain {chain}: {name} has an open input on the chain")
    raise TraceError(f"chain {chain} loops")


def trace_level(path, library, level, bank_chains, chain_count):
    modules = parse_file(path)
    top = "pvb_bank" if level == "bank" else "pvb"
    if top not in modules:
        raise TraceError(f"{path} holds no module {top}")
    module = modules[top]
    bank = None
    if bank_chains is not None:
        bank = bank_chains["module"]

    def directions(master):
        if master == "pvb_bank" and bank is not None:
            return {name: (bank.direction[name], bank.ranges.get(name)) for name in bank.ports}
        if master.startswith("fakeram"):
            return model_directions(os.path.join(MODELS, f"{master}.sv"))
        return kit_directions(library.model(master))

    cache = {}
    design = Design(module, lambda master: cache.setdefault(master, directions(master)))
    if module.ranges.get("scan_out") != (chain_count - 1, 0):
        raise TraceError(f"{top} has scan_out {module.ranges.get('scan_out')}, expected [{chain_count - 1}:0]")

    chains = []
    seen = {}
    for chain in range(chain_count):
        length, inversions, flops = trace_chain(design, library, chain, bank_chains, level)
        if length == 0:
            raise TraceError(f"chain {chain} has no flop")
        for flop in flops:
            if flop in seen:
                raise TraceError(f"{flop} is on chains {seen[flop]} and {chain}")
            seen[flop] = chain
        chains.append((length, inversions, flops))

    # every scan flop on exactly one chain; the pipeline flops of the top, two a partition chain
    masters = {name: master for name, (master, _) in module.instances.items()}
    scan_flops = [name for name, master in masters.items() if FLAVOR.match(master) and FLAVOR.match(master).group("base").startswith("SDFH")]
    unchained = [name for name in scan_flops if name not in seen]
    if unchained:
        raise TraceError(f"{len(unchained)} scan flops are on no chain, first {unchained[0]}")
    if level == "top":
        pipeline = [name for name in masters if PIPELINE_FLOP.match(name)]
        if len(pipeline) != 64 or any(name not in seen for name in pipeline):
            raise TraceError(f"{len(pipeline)} pipeline flops, {sum(name in seen for name in pipeline)} on chains; expected 64")
    return module, chains, sorted(set(masters.values())), len(scan_flops)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("bank", "top"), required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--bank-netlist")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        library = Library()
        bank_module, bank_chains, masters, bank_flops = trace_level(arguments.bank_netlist or arguments.netlist, library, "bank", None, 4)
        for chain, (length, inversions, _) in enumerate(bank_chains):
            print(f"partition chain {chain}: {length} flops, {inversions} inversions")
        print(f"partition: {bank_flops} scan flops, {sum(c[0] for c in bank_chains)} on chains")
        chains = bank_chains
        if arguments.level == "top":
            if not arguments.bank_netlist:
                raise TraceError("the top needs --bank-netlist")
            lookup = {index: (length, inversions) for index, (length, inversions, _) in enumerate(bank_chains)}
            lookup["module"] = bank_module
            _, chains, top_masters, top_flops = trace_level(arguments.netlist, library, "top", lookup, 40)
            masters = sorted(set(masters) | set(top_masters))
            print(f"top: {top_flops} scan flops and 64 pipeline flops")
            for chain, (length, inversions, _) in enumerate(chains):
                print(f"top chain {chain}: {length} flops, {inversions} inversions")

        # Every flop inverts, and the pipeline flops of the top with their inverters do not, so a
        # chain's inversions follow from its scan flops alone.
        for chain, (length, inversions, flops) in enumerate(chains):
            scan = length - sum(1 for flop in flops if PIPELINE_FLOP.match(flop))
            if inversions % 2 != scan % 2:
                raise TraceError(f"chain {chain} inverts {inversions} times over {scan} scan flops")

        os.makedirs(arguments.out, exist_ok=True)
        with open(os.path.join(arguments.out, "chains.txt"), "w") as handle:
            for chain, (length, inversions, _) in enumerate(chains):
                handle.write(f"{chain} {length} {inversions % 2}\n")
        models = []
        primitives = set()
        for master in masters:
            if master in ("pvb_bank", "pvb") or master.startswith("fakeram"):
                continue
            text = library.model(master)
            primitives.update(re.findall(r"^\s*(altos_\w+)\s", text, re.M))
            models.append(text)
        with open(os.path.join(arguments.out, "cells.v"), "w") as handle:
            for name in sorted(primitives):
                handle.write(library.primitives[name] + "\n\n")
            for text in models:
                handle.write(re.sub(r"^`.*$", "", text, flags=re.M) + "\n\n")
    except TraceError as error:
        print(f"SCAN TRACE ERROR: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
