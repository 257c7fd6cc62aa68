#!/usr/bin/env python3

import argparse
import re
import sys

# NETLIST READING
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>.)
""", re.S | re.X)

DIRECTIONS = ("input", "output", "inout")
BUFFER = re.compile(r"(BUF|HB\d|CKBUF|INV|CKINV)")
INVERTER = re.compile(r"(INV|CKINV)")
LATCH = re.compile(r"(DLL|DHL)x")
SCAN_FLOP = re.compile(r"SDF[HL]")
PLAIN_FLOP = re.compile(r"(DFF|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"ICG")
SCAN_MUX = re.compile(r"AO21x")


class Failure(Exception):
    pass


def tokens(text):
    result = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        result.append((kind, value, match.start(), match.end()))
    return result


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}  # name -> (direction, msb, lsb)
        self.order = []
        self.vectors = {}
        self.instances = {}
        self.assigns = []

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}  # pin -> bits, most significant first
        self.spans = {}


class Parser:
    def __init__(self, text, path):
        self.items = tokens(text)
        self.path = path
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index] if index < len(self.items) else ("end", "", len(self.items), len(self.items))

    def take(self, value=None):
        item = self.peek()
        if value is not None and item[1] != value:
            raise Failure(f"{self.path}: expected '{value}' near '{item[1]}' at offset {item[2]}")
        self.position += 1
        return item

    def number(self):
        kind, value, _, _ = self.take()
        if kind != "number" or "'" in value:
            raise Failure(f"{self.path}: expected a number near '{value}'")
        return int(value)

    def range(self):
        if self.peek()[1] != "[":
            return None, None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def modules(self, ports_only=False):
        found = {}
        while self.peek()[0] != "end":
            if self.take()[1] == "module":
                module = self.module(ports_only)
                found[module.name] = module
        return found

    def module(self, ports_only):
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                if self.peek()[0] == "end":
                    raise Failure(f"{self.path}: the ports of {module.name} have no end")
                if self.peek()[1] in DIRECTIONS:
                    self.declaration(module)
                else:
                    self.take()
            self.take(")")
        while True:
            kind, value, start, _ = self.peek()
            if kind == "end":
                raise Failure(f"{self.path}: module {module.name} has no end")
            if value == "endmodule":
                self.take()
                return module
            if value in DIRECTIONS:
                self.declaration(module)
            elif ports_only:
                self.take()
            elif value == "wire":
                self.take()
                msb, lsb = self.range()
                while True:
                    name = self.take()[1]
                    if msb is not None:
                        module.vectors[name] = (msb, lsb)
                    if self.take()[1] == ";":
                        break
            elif value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left[0]) != len(right[0]):
                    raise Failure(f"{self.path}: assign of unequal widths in {module.name}")
                module.assigns.extend(zip(left[0], right[0]))
            elif value in ("(", ")", ";", ","):
                self.take()
            elif kind == "name":
                self.instance(module)
            else:
                raise Failure(f"{self.path}: unexpected '{value}' in {module.name} at offset {start}")

    def declaration(self, module):
        direction = self.take()[1]
        if self.peek()[1] in ("wire", "logic", "reg"):
            self.take()
        msb, lsb = self.range()
        while True:
            kind, value, _, _ = self.peek()
            if kind != "name" or value in DIRECTIONS:
                return
            self.take()
            if value not in module.ports:
                module.order.append(value)
            module.ports[value] = (direction, msb, lsb)
            if msb is not None:
                module.vectors[value] = (msb, lsb)
            if self.peek()[1] == ",":
                self.take()
            else:
                return

    def instance(self, module):
        master = self.take()[1]
        if self.peek()[1] == "#":
            raise Failure(f"{self.path}: parameters on an instance of {master} are not read")
        name = self.take()[1]
        instance = Instance(master, name)
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            if self.peek()[1] == ")":
                bits, span = [], None
            else:
                bits, span = self.expression(module)
            self.take(")")
            instance.pins[pin] = bits
            instance.spans[pin] = span
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        if name in module.instances:
            raise Failure(f"{self.path}: instance {name} appears twice in {module.name}")
        module.instances[name] = instance

    def expression(self, module):
        kind, value, start, end = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                part, _ = self.expression(module)
                bits.extend(part)
                _, closing, _, stop = self.take()
                if closing == "}":
                    return bits, (start, stop)
                if closing != ",":
                    raise Failure(f"{self.path}: cannot read the concatenation at offset {start}")
        self.take()
        if kind == "number":
            return literal_bits(value, self.path), (start, end)
        if kind != "name":
            raise Failure(f"{self.path}: cannot read the connection '{value}' at offset {start}")
        if self.peek()[1] == "[":
            self.take()
            msb = self.number()
            if self.peek()[1] == ":":
                self.take()
                lsb = self.number()
            else:
                lsb = msb
            end = self.take("]")[3]
            step = -1 if msb >= lsb else 1
            return [f"{value}[{index}]" for index in range(msb, lsb + step, step)], (start, end)
        if value in module.vectors:
            msb, lsb = module.vectors[value]
            step = -1 if msb >= lsb else 1
            return [f"{value}[{index}]" for index in range(msb, lsb + step, step)], (start, end)
        return [value], (start, end)


def literal_bits(value, path):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-F_]+)", value)
    if not match:
        raise Failure(f"{path}: cannot read the constant {value}")
    width = int(match.group(1) or 32)
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    number = int(match.group(3).replace("_", ""), base)
    return [f"1'b{(number >> index) & 1}" for index in range(width - 1, -1, -1)]


def read_modules(paths, ports_only=False, copies=None):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        modules.update(Parser(text, path).modules(ports_only))
        if copies:
            with open(copies.pop(0), "w") as handle:
                handle.write(text)
    return modules


# CONNECTIVITY
class Level:
    def __init__(self, module, design):
        self.module = module
        self.design = design
        self.drivers = {}
        self.loads = {}
        for name in module.order:
            direction = module.ports[name][0]
            for bit in module.port_bits(name):
                if direction == "input":
                    self.drive(bit, ("PORT", bit))
                else:
                    self.loads.setdefault(bit, []).append(("PORT", bit))
        for left, right in module.assigns:
            self.drive(left, ("ASSIGN", right))
            self.loads.setdefault(right, []).append(("ASSIGN", left))
        for instance in module.instances.values():
            for pin, bits in instance.pins.items():
                keys = design.pin_keys(instance.master, pin, len(bits))
                for key, bit in zip(keys, bits):
                    if design.direction(instance.master, pin) == "output":
                        self.drive(bit, (instance.name, key))
                    else:
                        self.loads.setdefault(bit, []).append((instance.name, key))

    def drive(self, net, driver):
        if net in self.drivers and not net.startswith("1'b"):
            raise Failure(f"{self.module.name}: net {net} has two drivers, {self.drivers[net]} and {driver}")
        self.drivers[net] = driver

    def net(self, instance, key):
        pin, _, index = key.partition("[")
        bits = instance.pins.get(pin, [])
        if not index:
            return bits[0] if bits else None
        keys = self.design.pin_keys(instance.master, pin, len(bits))
        return dict(zip(keys, bits)).get(key)


class Design:
    def __init__(self, models, netlists):
        self.models = models
        self.netlists = netlists
        self.levels = {}
        self.forward_cache = {}
        self.backward_cache = {}
        self.clock_cache = {}

    def master(self, name):
        if name in self.netlists:
            return self.netlists[name]
        return self.models.get(name)

    def direction(self, master, pin):
        module = self.master(master)
        if module is None:
            raise Failure(f"no model for the cell {master}")
        if pin not in module.ports:
            raise Failure(f"{master} has no pin {pin}")
        return module.ports[pin][0]

    def pin_keys(self, master, pin, width):
        module = self.master(master)
        _, msb, lsb = module.ports[pin]
        if msb is None:
            if width != 1:
                raise Failure(f"{width} bits on the one-bit pin {master}.{pin}")
            return [pin]
        keys = module.port_bits(pin)
        if len(keys) != width:
            raise Failure(f"{width} bits on the {len(keys)}-bit pin {master}.{pin}")
        return keys

    def level(self, name):
        if name not in self.levels:
            self.levels[name] = Level(self.netlists[name], self)
        return self.levels[name]

    # FORWARD FROM A SCAN INPUT
    def scan_loads(self, level, net, parity, depth=0):
        found = []
        for owner, key in level.loads.get(net, []):
            if owner == "PORT":
                if key.startswith("scan_out["):
                    found.append(("out", key, parity))
                continue
            if owner == "ASSIGN":
                found.extend(self.scan_loads(level, key, parity, depth + 1))
                continue
            instance = level.module.instances[owner]
            master = instance.master
            if SCAN_FLOP.match(master) and key == "SI":
                found.append(("flop", owner, parity))
            elif master in self.netlists and key.startswith("scan_in["):
                found.append(("enter", owner, key, parity))
            elif SCAN_MUX.match(master) and key == "A2" and self.mux_flop(level, instance):
                found.append(("flop", self.mux_flop(level, instance), parity))
            elif BUFFER.match(master) and key == "A" and depth < 32:
                inverted = parity ^ bool(INVERTER.match(master))
                found.extend(self.scan_loads(level, level.net(instance, "Y"), inverted, depth + 1))
            elif LATCH.match(master) and key == "D" and depth < 32:
                found.extend(self.scan_loads(level, level.net(instance, "Q"), parity, depth + 1))
        return found

    # MUX-SCAN FLOPS
    # A plain flop joins a chain through an AND-OR in front of its data
    # input, whose A1 is scan_en, A2 the scan input and B the function
    # (held low while scan_en is high). Its output is the next scan input.
    def from_port(self, level, net, port, depth=0):
        driver = level.drivers.get(net)
        if driver is None or depth > 32:
            return False
        owner, key = driver
        if owner == "PORT":
            return key == port
        if owner == "ASSIGN":
            return self.from_port(level, key, port, depth + 1)
        instance = level.module.instances[owner]
        if BUFFER.match(instance.master) and not INVERTER.match(instance.master) and key == "Y":
            return self.from_port(level, level.net(instance, "A"), port, depth + 1)
        return False

    def mux_flop(self, level, mux):
        if not self.from_port(level, level.net(mux, "A1"), "scan_en"):
            return None
        loads = level.loads.get(level.net(mux, "Y"), [])
        if len(loads) != 1 or loads[0][0] in ("PORT", "ASSIGN") or loads[0][1] != "D":
            return None
        flop = level.module.instances[loads[0][0]]
        return flop.name if PLAIN_FLOP.match(flop.master) else None

    def mux_of(self, level, flop):
        driver = level.drivers.get(level.net(flop, "D"))
        if driver is None or driver[0] in ("PORT", "ASSIGN"):
            return None
        mux = level.module.instances[driver[0]]
        if SCAN_MUX.match(mux.master) and driver[1] == "Y" and self.mux_flop(level, mux) == flop.name:
            return mux
        return None

    def forward(self, name, start):
        if (name, start) in self.forward_cache:
            return self.forward_cache[(name, start)]
        level = self.level(name)
        flops = []
        parity = False
        net = start
        seen = set()
        while True:
            loads = self.scan_loads(level, net, parity)
            if not loads:
                result = (flops, parity, ("break", net))
                break
            if len(loads) > 1:
                result = (flops, parity, ("branch", net))
                break
            load = loads[0]
            parity = load[-1]
            if load[0] == "out":
                result = (flops, parity, ("out", load[1]))
                break
            if load[1] in seen:
                result = (flops, parity, ("loop", net))
                break
            seen.add(load[1])
            instance = level.module.instances[load[1]]
            if load[0] == "flop":
                flops.append((load[1],))
                parity ^= "QN" in instance.pins
                net = level.net(instance, "QN" if "QN" in instance.pins else "Q")
            else:
                inner, inner_parity, end = self.forward(instance.master, load[2])
                flops.extend((instance.name,) + flop for flop in inner)
                parity ^= inner_parity
                if end[0] != "out":
                    result = (flops, parity, (end[0], f"{end[1]} in {instance.name}"))
                    break
                net = level.net(instance, end[1])
            if net is None:
                result = (flops, parity, ("unconnected", f"the output of {load[1]}"))
                break
        self.forward_cache[(name, start)] = result
        return result

    # BACKWARD FROM A SCAN OUTPUT
    def backward(self, name, end):
        if (name, end) in self.backward_cache:
            return self.backward_cache[(name, end)]
        level = self.level(name)
        flops = []
        parity = False
        net = end
        seen = set()
        while True:
            driver = level.drivers.get(net)
            if driver is None:
                result = (flops, parity, ("undriven", net))
                break
            owner, key = driver
            if owner == "PORT":
                result = (flops, parity, ("in" if key.startswith("scan_in[") else "port", key))
                break
            if owner == "ASSIGN":
                if key.startswith("1'b"):
                    result = (flops, parity, ("constant", key))
                    break
                net = key
                continue
            if owner in seen:
                result = (flops, parity, ("loop", owner))
                break
            seen.add(owner)
            instance = level.module.instances[owner]
            master = instance.master
            if SCAN_FLOP.match(master):
                flops.insert(0, (owner,))
                parity ^= key == "QN"
                pin = "SI"
                net = level.net(instance, pin)
            elif PLAIN_FLOP.match(master) and self.mux_of(level, instance):
                flops.insert(0, (owner,))
                parity ^= key == "QN"
                pin = "A2"
                net = level.net(self.mux_of(level, instance), pin)
            elif master in self.netlists and key.startswith("scan_out["):
                inner, inner_parity, start = self.backward(master, key)
                flops[:0] = [(owner,) + flop for flop in inner]
                parity ^= inner_parity
                if start[0] != "in":
                    result = (flops, parity, (start[0], f"{start[1]} in {owner}"))
                    break
                pin = start[1]
                net = level.net(instance, pin)
            elif BUFFER.match(master) and key == "Y":
                parity ^= bool(INVERTER.match(master))
                pin = "A"
                net = level.net(instance, pin)
            elif LATCH.match(master) and key == "Q":
                pin = "D"
                net = level.net(instance, pin)
            else:
                result = (flops, parity, ("cell", f"{owner} ({master}.{key})"))
                break
            if net is None:
                result = (flops, parity, ("unconnected", f"{pin} of {owner}"))
                break
            if net.startswith("1'b"):
                result = (flops, parity, ("constant", f"{pin} of {owner} is {net}"))
                break
        self.backward_cache[(name, end)] = result
        return result

    # CLOCK ROOTS
    def clock_root(self, name, net):
        if (name, net) in self.clock_cache:
            return self.clock_cache[(name, net)]
        level = self.level(name)
        start = net
        root = None
        depth = 0
        while root is None and depth < 256:
            depth += 1
            driver = level.drivers.get(net)
            if driver is None:
                root = ("undriven", net)
                break
            owner, key = driver
            if owner == "PORT":
                root = ("port", key)
            elif owner == "ASSIGN":
                net = key
            else:
                instance = level.module.instances[owner]
                if BUFFER.match(instance.master) and key == "Y":
                    net = level.net(instance, "A")
                elif CLOCK_GATE.match(instance.master) and key == "GCLK":
                    net = level.net(instance, "CLK")
                else:
                    root = ("cell", f"{owner} ({instance.master})")
            if net is None:
                root = ("unconnected", owner)
        self.clock_cache[(name, start)] = root
        return root

    def flop_clock(self, top, steps):
        modules = [top]
        for step in steps[:-1]:
            modules.append(self.netlists[modules[-1]].instances[step].master)
        flop = self.netlists[modules[-1]].instances[steps[-1]]
        root = self.clock_root(modules[-1], self.level(modules[-1]).net(flop, "CLK"))
        for depth in range(len(steps) - 2, -1, -1):
            if root[0] != "port":
                break
            parent = self.level(modules[depth])
            instance = parent.module.instances[steps[depth]]
            root = self.clock_root(modules[depth], parent.net(instance, root[1]))
        return root

    def scan_flops(self, name, prefix=()):
        found = []
        for instance in self.netlists[name].instances.values():
            if SCAN_FLOP.match(instance.master):
                found.append(prefix + (instance.name,))
            elif PLAIN_FLOP.match(instance.master) and self.mux_of(self.level(name), instance):
                found.append(prefix + (instance.name,))
            elif instance.master in self.netlists:
                found.extend(self.scan_flops(instance.master, prefix + (instance.name,)))
        return found

    def plain_flops(self, name, prefix=()):
        found = []
        for instance in self.netlists[name].instances.values():
            if PLAIN_FLOP.match(instance.master):
                found.append(prefix + (instance.name,))
            elif instance.master in self.netlists:
                found.extend(self.plain_flops(instance.master, prefix + (instance.name,)))
        return found


def describe(end):
    kind, where = end
    return {
        "break": f"net {where} reaches no scan input",
        "branch": f"net {where} reaches more than one scan input",
        "loop": f"a loop at {where}",
        "unconnected": f"{where} is unconnected",
        "undriven": f"net {where} has no driver",
        "port": f"the input port {where}",
        "constant": where,
        "cell": f"the cell {where}",
        "in": where,
    }[kind]


# CHAINS OF THE TOP MODULE
def trace(design, top, chain_count, clocks):
    module = design.netlists[top]
    if len(clocks) > 2:
        raise Failure("the testbench drives two clocks at most")
    problems = []
    chains = []
    if "scan_in" not in module.ports or "scan_out" not in module.ports:
        raise Failure(f"{top} has no scan_in or scan_out port")
    inputs = module.port_bits("scan_in")
    if len(inputs) != chain_count:
        problems.append(f"{top} has {len(inputs)} scan inputs, not {chain_count}")
    for chain in range(len(inputs)):
        flops, parity, end = design.forward(top, f"scan_in[{chain}]")
        whole = end == ("out", f"scan_out[{chain}]")
        if end[0] == "out" and not whole:
            problems.append(f"chain {chain} ends at {end[1]}, not scan_out[{chain}]")
        elif not whole:
            tail, tail_parity, start = design.backward(top, f"scan_out[{chain}]")
            problems.append(f"chain {chain} is cut: {len(flops)} flops from scan_in[{chain}], then "
                            f"{describe(end)}; {len(tail)} flops to scan_out[{chain}], after {describe(start)}")
            flops = flops + tail
            parity ^= tail_parity
        roots = {design.flop_clock(top, flop) for flop in flops}
        names = sorted(root[1] for root in roots)
        if len(roots) != 1 or next(iter(roots))[0] != "port" or names[0] not in clocks:
            problems.append(f"chain {chain} is clocked from {', '.join(names) or 'nothing'}, not one clock port of {', '.join(clocks)}")
        clock = clocks.index(names[0]) if names and names[0] in clocks else 0
        chains.append({"chain": chain, "flops": flops, "inverts": parity, "clock": clock})

    # flops on no chain
    reached = {flop for chain in chains for flop in chain["flops"]}
    every = design.scan_flops(top)
    left = sorted(set(every) - reached)
    if left:
        problems.append(f"{len(left)} scan flops on no chain, e.g. {', '.join('/'.join(flop) for flop in left[:3])}")
    repeated = len([flop for chain in chains for flop in chain["flops"]]) - len(reached)
    if repeated:
        problems.append(f"{repeated} flops on more than one chain")
    return chains, every, problems


# TESTBENCH FILES
def write_bench(directory, top, module, chains, clocks, ties, plain):
    lengths = ", ".join(str(len(chain["flops"])) for chain in chains)
    inverts = ", ".join(str(int(chain["inverts"])) for chain in chains)
    clock_of = ", ".join(str(chain["clock"]) for chain in chains)
    with open(f"{directory}/chains.svh", "w") as handle:
        handle.write(f'localparam string DESIGN = "{top}";\n')
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        handle.write(f"localparam int CLOCKS = {len(clocks)};\n")
        handle.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        handle.write(f"localparam bit INVERTS [CHAINS] = '{{{inverts}}};\n")
        handle.write(f"localparam int CLOCK [CHAINS] = '{{{clock_of}}};\n")
        handle.write(f"localparam int MAX_LENGTH = {max(len(chain['flops']) for chain in chains)};\n")

    connections = []
    for name in module.order:
        direction, msb, lsb = module.ports[name]
        if name in clocks:
            value = f"clocks[{clocks.index(name)}]"
        elif name in ("scan_en", "scan_in", "scan_out"):
            value = name
        elif name in ties:
            value = ties[name]
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{name}({value})")
    with open(f"{directory}/dut.svh", "w") as handle:
        handle.write(f"  {top} dut (\n" + ",\n".join(connections) + "\n  );\n")

    with open(f"{directory}/chains.txt", "w") as handle:
        for chain in chains:
            handle.write(f"chain {chain['chain']} clock {clocks[chain['clock']]} length {len(chain['flops'])} "
                         f"inverts {int(chain['inverts'])}\n")
            for flop in chain["flops"]:
                handle.write(f"  {'/'.join(flop)}\n")
        for flop in plain:
            handle.write(f"off chain {'/'.join(flop)}\n")


def write_stubs(path, design):
    # cells with no pins (taps, fill, decaps) get empty modules
    masters = set()
    for module in design.netlists.values():
        for instance in module.instances.values():
            if design.master(instance.master) is None:
                if instance.pins:
                    raise Failure(f"no model for the cell {instance.master} ({instance.name})")
                masters.add(instance.master)
    with open(path, "w") as handle:
        for master in sorted(masters):
            handle.write(f"module {master};\nendmodule\n")
    return masters


# CUT COPY
def cut(args):
    models = read_modules(args.models, ports_only=True)
    with open(args.netlist) as handle:
        text = handle.read()
    netlists = Parser(text, args.netlist).modules()
    design = Design(models, netlists)
    top = next(iter(netlists))
    flops, _, end = design.forward(top, f"scan_in[{args.chain}]")
    if end[0] != "out" or len(flops) < 3:
        raise Failure(f"chain {args.chain} of {args.netlist} is not whole, nothing to cut")
    victim = netlists[top].instances[flops[len(flops) // 2][0]]
    start, stop = victim.spans["SI"]
    with open(args.out, "w") as handle:
        handle.write(text[:start] + "1'b0" + text[stop:])
    print(f"scan: {args.out} ties SI of {victim.name} (flop {len(flops) // 2 + 1} of {len(flops)} "
          f"on chain {args.chain}) low in place of {text[start:stop]}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("trace")
    run.add_argument("--netlist", nargs="+", required=True)
    run.add_argument("--models", nargs="+", required=True)
    run.add_argument("--copy", nargs="+", required=True)
    run.add_argument("--top", required=True)
    run.add_argument("--chains", type=int, required=True)
    run.add_argument("--clock", action="append", required=True)
    run.add_argument("--tie", action="append", default=[])
    run.add_argument("--out", required=True)
    broken = commands.add_parser("cut")
    broken.add_argument("--netlist", required=True)
    broken.add_argument("--models", nargs="+", required=True)
    broken.add_argument("--chain", type=int, required=True)
    broken.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        if args.command == "cut":
            cut(args)
            return 0
        models = read_modules(args.models, ports_only=True)
        if len(args.copy) != len(args.netlist):
            raise Failure("one copy for each netlist")
        netlists = read_modules(args.netlist, copies=list(args.copy))
        if args.top not in netlists:
            raise Failure(f"no module {args.top} in {' '.join(args.netlist)}")
        design = Design(models, netlists)
        stubs = write_stubs(f"{args.out}/stubs.v", design)
        ties = dict(tie.split("=", 1) for tie in args.tie)
        chains, every, problems = trace(design, args.top, args.chains, args.clock)
        plain = design.plain_flops(args.top)
        write_bench(args.out, args.top, netlists[args.top], chains, args.clock, ties, plain)
    except (OSError, Failure, KeyError, ValueError, IndexError) as error:
        print(f"scan: FAIL cannot trace: {error}")
        return 1

    print(f"scan: {args.top}: {len(every)} scan flops, {len(plain)} other flops, "
          f"empty models for {', '.join(sorted(stubs)) or 'no cell'}")
    for chain in chains:
        print(f"scan: {args.top} chain {chain['chain']}: {len(chain['flops'])} flops on "
              f"{args.clock[chain['clock']]}, {'inverting' if chain['inverts'] else 'not inverting'}")
    for problem in problems:
        print(f"scan: FAIL {args.top}: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
