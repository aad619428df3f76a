#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

# NETLIST TOKENS
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<punct>[()\[\]{},;.:=#])
""", re.X | re.S)

DIRECTIONS = ("input", "output", "inout")


class NetlistError(Exception):
    pass


def tokens(text, path):
    found = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        found.append((kind, value, match.start(), match.end()))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
    return found


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = {}      # name -> (direction, msb, lsb) with msb None for a scalar
        self.widths = {}     # every declared vector: name -> (msb, lsb)
        self.instances = {}  # name -> Instance
        self.assigns = []    # (lhs bit, rhs bit)

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


# A spare register stays off the chains, with its scan input on its
# cluster's tie-low net and its output open.
def spare_off_chain(instance):
    if not instance.name.startswith("eco_spare_"):
        return False
    low = instance.name.rsplit("_", 1)[0] + "_low"
    scan_in = [str(bit).strip("\\ ") for bit in instance.pins.get("SI", [])]
    return scan_in == [low] and not instance.pins.get("QN")


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}   # pin -> list of net bits, most significant first
        self.spans = {}  # pin -> (start, end) of its connection in the text


class Parser:
    def __init__(self, text, path):
        self.path = path
        self.text = text
        self.items = tokens(text, path)
        self.index = 0

    def fail(self, message):
        if self.index < len(self.items):
            line = self.text.count("\n", 0, self.items[self.index][2]) + 1
        else:
            line = self.text.count("\n") + 1
        raise NetlistError(f"{self.path}:{line}: {message}")

    def peek(self, offset=0):
        if self.index + offset < len(self.items):
            return self.items[self.index + offset]
        return (None, None, len(self.text), len(self.text))

    def take(self, value=None):
        item = self.peek()
        if item[0] is None:
            self.fail("unexpected end of file")
        if value is not None and item[1] != value:
            self.fail(f"expected '{value}', found '{item[1]}'")
        self.index += 1
        return item

    def identifier(self, source=False):
        # Nets keep their source form, so an escaped name never meets a bit
        # select of the same text; instances and modules go by the bare name.
        kind, value, _, _ = self.take()
        if kind not in ("name", "escaped"):
            self.fail(f"expected a name, found '{value}'")
        return f"\\{value} " if source and kind == "escaped" else value

    def integer(self):
        kind, value, _, _ = self.take()
        if kind != "number" or not value.isdigit():
            self.fail(f"expected an index, found '{value}'")
        return int(value)

    def modules(self):
        found = []
        while self.peek()[0] is not None:
            self.take("module")
            found.append(self.module())
        return found

    def module(self):
        module = Module(self.identifier(), self.path)
        self.take("(")
        while self.peek()[1] != ")":
            self.identifier()
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            value = self.peek()[1]
            if value == "endmodule":
                self.take()
                return module
            if value in DIRECTIONS or value == "wire":
                self.declaration(module)
            elif value == "assign":
                self.assign(module)
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()[1]
        width = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.integer()
            self.take(":")
            lsb = self.integer()
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.identifier(source=True)
            if width:
                module.widths[name] = width
            if kind in DIRECTIONS:
                module.ports[name] = (kind, *(width or (None, None)))
            if self.take()[1] == ";":
                return
            if self.items[self.index - 1][1] != ",":
                self.fail("bad declaration")

    def assign(self, module):
        self.take("assign")
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            self.fail("assignment of unequal widths")
        module.assigns.extend(zip(left, right))

    def expression(self, module):
        kind, value, _, _ = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take()[1] == "}":
                    return bits
                if self.items[self.index - 1][1] != ",":
                    self.fail("bad concatenation")
        if kind == "number":
            self.take()
            return [f"'{value}"]
        name = self.identifier(source=True)
        if self.peek()[1] == "[":
            self.take("[")
            index = self.integer()
            self.take("]")
            return [f"{name}[{index}]"]
        return module.bits(name)

    def instance(self, module):
        cell = self.identifier()
        if self.peek()[1] == "#":
            self.fail("parameters on an instance are not read")
        instance = Instance(cell, self.identifier())
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            start = self.peek()[2]
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            end = self.items[self.index - 1][3] if bits else start
            self.take(")")
            instance.pins[pin] = bits
            instance.spans[pin] = (start, end)
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if instance.name in module.instances:
            self.fail(f"instance {instance.name} twice")
        module.instances[instance.name] = instance


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for module in Parser(text, path).modules():
            if module.name in modules:
                raise NetlistError(f"{path}: module {module.name} defined twice")
            modules[module.name] = module
    return modules


# CELL MODELS
# Port directions of the kit and project models, read from their headers
# and declarations.
MODEL_MODULE = re.compile(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", re.S)
MODEL_WORD = re.compile(r"\[[^\]]*\]|[A-Za-z_]\w*|[,;()]")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL|R)$")


def read_models(paths):
    models = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        for name, body in MODEL_MODULE.findall(text):
            order = []
            header = body[:body.index(";")] if ";" in body else ""
            for word in MODEL_WORD.findall(header):
                if re.match(r"[A-Za-z_]", word) and word not in DIRECTIONS + ("wire", "reg", "logic", "signed"):
                    order.append(word)
            directions = {}
            direction = None
            for word in MODEL_WORD.findall(body):
                if word in DIRECTIONS:
                    direction = word
                elif word in (";", ")"):
                    direction = None
                elif direction and re.match(r"[A-Za-z_]", word) and word not in ("wire", "reg", "logic", "signed"):
                    directions[word] = direction
            missing = [port for port in order if port not in directions]
            if missing:
                raise NetlistError(f"{path}: module {name}: no direction for {', '.join(missing)}")
            models[name] = (path, order, directions)
    return models


def kit_name(cell):
    return VT_SUFFIX.sub("_ASAP7_75t_R", cell)


def pin_direction(cell, pin, models, modules):
    if cell in modules:
        port = modules[cell].ports.get(pin)
        return port[0] if port else None
    for name in (cell, kit_name(cell)):
        if name in models:
            return models[name][2].get(pin)
    return None


# DRIVERS
def drivers(module, models, modules):
    found = {}
    unknown = set()
    for instance in module.instances.values():
        for pin, bits in instance.pins.items():
            direction = pin_direction(instance.cell, pin, models, modules)
            if direction is None:
                unknown.add(f"{instance.cell}.{pin}")
                continue
            if direction != "output":
                continue
            for offset, net in enumerate(bits):
                if net in found:
                    raise NetlistError(f"{module.name}: net {net} has two drivers")
                found[net] = (instance, pin, offset)
    if unknown:
        raise NetlistError(f"{module.name}: no model gives the direction of {', '.join(sorted(unknown))}")
    for left, right in module.assigns:
        if left in found:
            raise NetlistError(f"{module.name}: net {left} has two drivers")
        found[left] = (None, right, 0)
    return found


# CHAIN CELLS
# What a chain may pass through on its way from one flop to the next: scan
# flops of the rising edge, latches open while their clock is low (lockup
# latches), buffers and inverters. Anything else stops the trace.
SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_")
LATCH = re.compile(r"^DLLx\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_")


class Chain:
    def __init__(self, module_name, output):
        self.module_name = module_name
        self.output = output
        self.input = None
        self.flops = []       # this module's scan flops, scan_out end first
        self.length = 0       # flops end to end, children included
        self.invert = 0
        self.latches = 0
        self.buffers = 0
        self.inverters = 0
        self.children = []    # (instance, child chain)
        self.clocks = []      # clock roots along the chain, scan_in end first
        self.last = "none"    # the flop next to scan_out, children's included


class Tracer:
    def __init__(self, modules, models):
        self.modules = modules
        self.models = models
        self.driver_maps = {}
        self.chain_cache = {}

    def drivers(self, module):
        if module.name not in self.driver_maps:
            self.driver_maps[module.name] = drivers(module, self.models, self.modules)
        return self.driver_maps[module.name]

    def input_bit(self, module, net):
        name = net.split("[")[0]
        port = module.ports.get(name)
        return port is not None and port[0] == "input"

    def root(self, module, net, through_gates):
        # Follows a net back through buffers and inverters (and clock gates
        # when asked) to the port or cell that drives it.
        found = self.drivers(module)
        for _ in range(256):
            if self.input_bit(module, net):
                return net
            if net not in found:
                return f"undriven {net}"
            instance, pin, _ = found[net]
            if instance is None:
                net = pin
                continue
            if BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
                net = instance.pins["A"][0]
            elif through_gates and CLOCK_GATE.match(instance.cell):
                net = instance.pins["CLK"][0]
            else:
                return f"{instance.cell} {instance.name}"
        return f"loop at {net}"

    def chain(self, module, output):
        key = (module.name, output)
        if key in self.chain_cache:
            return self.chain_cache[key]
        chain = Chain(module.name, output)
        found = self.drivers(module)
        net = output
        seen = set()
        while not self.input_bit(module, net):
            if net in seen:
                raise NetlistError(f"{module.name} {output}: the chain loops at {net}")
            seen.add(net)
            if net not in found:
                raise NetlistError(f"{module.name} {output}: net {net} has no driver")
            instance, pin, offset = found[net]
            if instance is None:
                if pin.startswith("'"):
                    raise NetlistError(f"{module.name} {output}: the chain is tied to {pin[1:]}")
                net = pin
                continue
            cell = instance.cell
            if SCAN_FLOP.match(cell):
                if chain.length == 0:
                    chain.last = instance.name
                chain.flops.append(instance.name)
                chain.length += 1
                chain.invert ^= 1
                chain.clocks.append(self.root(module, instance.pins["CLK"][0], True))
                net = instance.pins["SI"][0]
            elif LATCH.match(cell):
                chain.latches += 1
                net = instance.pins["D"][0]
            elif BUFFER.match(cell):
                chain.buffers += 1
                net = instance.pins["A"][0]
            elif INVERTER.match(cell):
                chain.inverters += 1
                chain.invert ^= 1
                net = instance.pins["A"][0]
            elif cell in self.modules:
                child = self.modules[cell]
                child_output = self.pin_port(child, pin, len(instance.pins[pin]), offset)
                inner = self.chain(child, child_output)
                if chain.length == 0:
                    chain.last = f"{instance.name}.{inner.last}"
                chain.children.append((instance.name, inner))
                chain.length += inner.length
                chain.invert ^= inner.invert
                chain.latches += inner.latches
                chain.clocks.extend(f"{instance.name}:{clock}" for clock in reversed(inner.clocks))
                net = self.instance_net(instance, inner.input)
            else:
                raise NetlistError(
                    f"{module.name} {output}: the chain meets {cell} {instance.name} at {net}, "
                    "which is no chain cell")
        chain.input = net
        chain.clocks.reverse()
        self.chain_cache[key] = chain
        return chain

    def pin_port(self, child, pin, width, offset):
        bits = child.bits(pin)
        if len(bits) != width:
            raise NetlistError(f"{child.name}.{pin}: {width} bits connected to {len(bits)}")
        return bits[offset]

    def instance_net(self, instance, port_bit):
        name = port_bit.split("[")[0]
        child = self.modules[instance.cell]
        bits = child.bits(name)
        return instance.pins[name][bits.index(port_bit)]


def bit_index(net):
    match = re.match(r"^(\w+)\[(\d+)\]$", net)
    return (match.group(1), int(match.group(2))) if match else (net, None)


def trace_module(module, tracer, scan_out):
    chains = [tracer.chain(module, output) for output in module.bits(scan_out)]
    return sorted(chains, key=lambda chain: bit_index(chain.output)[1] or 0)


# TRACE
def trace(args):
    modules = read_netlists(args.netlists)
    models = read_models(args.models)
    if args.top not in modules:
        raise NetlistError(f"no module {args.top} in {', '.join(args.netlists)}")
    module = modules[args.top]
    tracer = Tracer(modules, models)
    chains = trace_module(module, tracer, args.scan_out)
    if not chains:
        raise NetlistError(f"{args.top}: no scan chain ends on {args.scan_out}")

    errors = []
    warnings = []
    for chain in chains:
        _, out_index = bit_index(chain.output)
        in_name, in_index = bit_index(chain.input)
        if in_name != args.scan_in or in_index != out_index:
            errors.append(f"{chain.output} is fed from {chain.input}, not {args.scan_in}[{out_index}]")
        if chain.length == 0:
            errors.append(f"{chain.output} has no flop")

    # Every scan flop of every level is on exactly one chain.
    placed = {}
    covered = set()
    for chain in chains:
        collect_flops(module.name, chain, placed, covered, errors)
    levels = sorted({module.name} | {child for chain in chains for child in child_cells(chain)})
    for name in levels:
        level = modules[name]
        for instance in level.instances.values():
            if SCAN_FLOP.match(instance.cell) and (name, instance.name) not in covered:
                if spare_off_chain(instance):
                    continue
                errors.append(f"{name}: scan flop {instance.name} is on no chain")

    # Scan enable and clocks of this level's chain flops.
    for chain in chains:
        for flop in chain.flops:
            instance = module.instances[flop]
            enable = tracer.root(module, instance.pins["SE"][0], False)
            if enable != args.scan_enable:
                errors.append(f"{flop} takes its scan enable from {enable}")
        if "first_stage" in chain.last:
            warnings.append(f"{chain.output} ends on a synchronizer's first stage, {chain.last}")
        roots = [clock for clock in chain.clocks if ":" not in clock]
        for clock in roots:
            if not tracer.input_bit(module, clock):
                errors.append(f"{chain.output}: a flop's clock comes from {clock}, not from a port")
        crossings = sum(1 for before, after in zip(chain.clocks, chain.clocks[1:])
                        if before.split(":")[-1] != after.split(":")[-1])
        if crossings > chain.latches:
            warnings.append(f"{chain.output} changes clock {crossings} times past {chain.latches} lockup latches")

    # Every clock gate of a traced level opens with the scan enable.
    for name in levels:
        level = modules[name]
        for instance in level.instances.values():
            if CLOCK_GATE.match(instance.cell):
                enable = tracer.root(level, instance.pins["SE"][0], False)
                if enable != args.scan_enable:
                    errors.append(f"{name}: clock gate {instance.name} takes its test enable from {enable}")

    lengths = [chain.length for chain in chains]
    with open(args.table, "w") as handle:
        handle.write(f"# Scan chains of {args.top}, traced by scripts/scan_chains.py from {' '.join(args.netlists)}\n")
        handle.write("# length: flops from scan_in to scan_out; polarity: scan_out against the bit shifted in\n")
        handle.write(f"{'chain':>5} {'scan_in':>12} {'scan_out':>13} {'length':>6} {'polarity':>9} "
                     f"{'latches':>7} {'buffers':>7} {'inverters':>9}  clocks, child chain, last flop\n")
        for chain in chains:
            _, index = bit_index(chain.output)
            clocks = " > ".join(collapse(clock.split(":")[-1] for clock in chain.clocks))
            through = ", ".join(f"{name}.{bit_index(inner.output)[0]}[{bit_index(inner.output)[1]}]"
                                for name, inner in chain.children)
            handle.write(f"{index:>5} {chain.input:>12} {chain.output:>13} {chain.length:>6} "
                         f"{'inverting' if chain.invert else 'straight':>9} {chain.latches:>7} "
                         f"{chain.buffers:>7} {chain.inverters:>9}  {clocks}"
                         f"{'  via ' + through if through else ''}  last {chain.last}\n")
        handle.write(f"# {len(chains)} chains, {sum(lengths)} flops, length {min(lengths)} to {max(lengths)}, "
                     f"{sum(chain.invert for chain in chains)} inverting, "
                     f"{sum(chain.latches for chain in chains)} lockup latches\n")
        for line in warnings:
            handle.write(f"# WARNING {line}\n")
        for line in errors:
            handle.write(f"# ERROR {line}\n")

    print(f"{args.top}: {len(chains)} chains, {sum(lengths)} flops, length {min(lengths)} to {max(lengths)}, "
          f"{sum(chain.invert for chain in chains)} inverting, {sum(chain.latches for chain in chains)} lockup latches")
    for line in warnings:
        print(f"WARNING {line}")
    for line in errors[:20]:
        print(f"ERROR {line}")
    if errors:
        raise NetlistError(f"{len(errors)} errors in the chains of {args.top}, listed in {args.table}")

    indices = [bit_index(chain.output)[1] for chain in chains]
    with open(args.svh, "w") as handle:
        handle.write(f"// Scan chains of {args.top}, written by scripts/scan_chains.py; do not edit.\n")
        handle.write(f"localparam int SCAN_CHAINS = {len(chains)};\n")
        handle.write(f"localparam int SCAN_INDEX [SCAN_CHAINS] = '{{{', '.join(map(str, indices))}}};\n")
        handle.write(f"localparam int SCAN_LENGTH [SCAN_CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        handle.write(f"localparam bit SCAN_INVERT [SCAN_CHAINS] = "
                     f"'{{{', '.join(str(chain.invert) for chain in chains)}}};\n")


def collapse(items):
    found = []
    for item in items:
        if not found or found[-1] != item:
            found.append(item)
    return found


def child_cells(chain):
    for _, inner in chain.children:
        yield inner.module_name
        yield from child_cells(inner)


def collect_flops(path, chain, placed, covered, errors):
    # Each flop once along each instance path; each level's flops at least
    # once in any instance of it.
    for flop in chain.flops:
        key = (path, flop)
        if key in placed:
            errors.append(f"{path}: scan flop {flop} on {placed[key]} and {chain.output}")
        placed[key] = chain.output
        covered.add((chain.module_name, flop))
    for name, inner in chain.children:
        collect_flops(f"{path}.{name}", inner, placed, covered, errors)


# EDITS
# A copy of the netlist with its text changed at the parsed spans.
def edit(path, changes, out):
    with open(path) as handle:
        text = handle.read()
    pieces = []
    position = 0
    for start, end, replacement in sorted(changes):
        if start < position:
            raise NetlistError("overlapping edits")
        pieces.append(text[position:start])
        pieces.append(replacement)
        position = end
    pieces.append(text[position:])
    os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
    with open(out, "w") as handle:
        handle.write("".join(pieces))


def swap(args):
    modules = read_netlists(args.netlists)
    models = read_models(args.models)
    module = modules[args.top]
    tracer = Tracer(modules, models)
    chosen = []
    for index in (args.chain_a, args.chain_b):
        chain = tracer.chain(module, f"{args.scan_out}[{index}]")
        if len(chain.flops) < 3:
            raise NetlistError(f"{args.scan_out}[{index}] has {len(chain.flops)} flops of its own, too few to swap")
        chosen.append(chain)
    position = min(len(chain.flops) for chain in chosen) // 2
    flops = [module.instances[chain.flops[position]] for chain in chosen]
    changes = []
    for this, other in ((flops[0], flops[1]), (flops[1], flops[0])):
        start, end = this.spans["SI"]
        changes.append((start, end, other.pins["SI"][0]))
    edit(module.path, changes, args.out)
    for chain, flop, other in zip(chosen, flops, reversed(flops)):
        print(f"swapped: {chain.output} flop {len(chain.flops) - position} of {len(chain.flops)}, "
              f"{flop.name}, now takes SI from {other.pins['SI'][0].strip()}")
    print(f"wrote {args.out}")


def cut(args):
    modules = read_netlists(args.netlists)
    module = modules[args.top]
    matches = [instance for name, instance in module.instances.items() if fnmatch.fnmatchcase(name, args.instance)]
    if len(matches) != 1:
        raise NetlistError(f"{len(matches)} instances of {args.top} match {args.instance}, not one")
    instance = matches[0]
    if args.pin not in instance.pins or not instance.pins[args.pin]:
        raise NetlistError(f"{instance.name} has no connected pin {args.pin}")
    start, end = instance.spans[args.pin]
    edit(module.path, [(start, end, "")], args.out)
    print(f"cut: {instance.cell} {instance.name} pin {args.pin} from net {' '.join(instance.pins[args.pin])}")
    print(f"wrote {args.out}")


# MODEL WRAPPERS
# The netlists name cells in two threshold flavours, and the kit's models
# come as _R alone, with the same function. Each wrapper passes its pins to
# the _R model. Registers and latches give their outputs 1 ps late, which
# keeps a zero-delay clock tree from racing the data of the next flop.
LATE_OUTPUT = re.compile(r"^(DFF|SDF|DLL|DHL)\w*_ASAP7_75t_")


def models_command(args):
    modules = read_netlists(args.netlists)
    kit = read_models(args.kit)
    known = read_models(args.known) if args.known else {}
    used = sorted({instance.cell for module in modules.values() for instance in module.instances.values()})
    lines = ["// Wrappers of the kit's _R cell models, written by scripts/scan_chains.py; do not edit.",
             "`timescale 1ns/1ps"]
    missing = []
    written = 0
    for cell in used:
        if cell in modules or cell in known:
            continue
        base = kit_name(cell)
        if base == cell or base not in kit:
            missing.append(cell)
            continue
        _, order, directions = kit[base]
        late = LATE_OUTPUT.match(cell)
        lines.append(f"module {cell} ({', '.join(order)});")
        for port in order:
            lines.append(f"  {directions[port]} {port};")
        connections = []
        for port in order:
            if late and directions[port] == "output":
                lines.append(f"  wire {port}_model;")
                lines.append(f"  assign #0.001 {port} = {port}_model;")
                connections.append(f".{port}({port}_model)")
            else:
                connections.append(f".{port}({port})")
        lines.append(f"  {base} u_cell ({', '.join(connections)});")
        lines.append("endmodule")
        written += 1
    if missing:
        raise NetlistError(f"no model for {', '.join(missing)}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote {written} cell wrappers to {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)

    def chain_options(command):
        command.add_argument("--top", required=True, help="module whose chains are traced")
        command.add_argument("--models", nargs="+", required=True, help="cell model files, for pin directions")
        command.add_argument("--scan-in", default="scan_in")
        command.add_argument("--scan-out", default="scan_out")
        command.add_argument("netlists", nargs="+")

    command = commands.add_parser("trace")
    chain_options(command)
    command.add_argument("--scan-enable", default="scan_en")
    command.add_argument("--table", required=True)
    command.add_argument("--svh", required=True)
    command.set_defaults(run=trace)

    command = commands.add_parser("swap")
    chain_options(command)
    command.add_argument("--chain-a", type=int, required=True)
    command.add_argument("--chain-b", type=int, required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=swap)

    command = commands.add_parser("cut")
    command.add_argument("--top", required=True)
    command.add_argument("--instance", required=True, help="instance name, glob allowed, matching one")
    command.add_argument("--pin", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("netlists", nargs="+")
    command.set_defaults(run=cut)

    command = commands.add_parser("models")
    command.add_argument("--kit", nargs="+", required=True, help="the kit's _R model files")
    command.add_argument("--known", nargs="*", default=[], help="models of cells that need no wrapper")
    command.add_argument("--out", required=True)
    command.add_argument("netlists", nargs="+")
    command.set_defaults(run=models_command)

    args = parser.parse_args()
    try:
        args.run(args)
    except (NetlistError, OSError) as error:
        print(f"ERROR {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
