#!/usr/bin/env python3
"""usage: comparator_routed.py --routed FILE --synthesized FILE --modules FILE --design FILE [--out DIR] [--safe FILE] [--sites REGEX] [--jobs N] [--requests N] [--traces DIR] [--registers LIST] [--outputs LIST]

The comparator campaign of scripts/comparator_campaign.py on a routed netlist. Module
dfe_lockstep is rebuilt from the routed cells, with stuck-at 0 and 1 on every output and
every input pin of the comparator's cells, collapsed by equivalence. Exit 0 when no
fault is latent or unmodelled, 1 when some are or the safe list is contradicted, 2 when
the campaign cannot run.
"""

import argparse
import collections
import glob
import gzip
import hashlib
import json
import multiprocessing
import os
import random
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import comparator_campaign as campaign  # noqa: E402

ME = "scripts/comparator_routed.py"
CannotRun = campaign.CannotRun

# scan is held in functional mode: every lockstep flop's SE must come from this port
SCAN_ENABLE = "scan_en"
SCAN_MODE = "scan_mode"
CLOCK = "clk"
SIGNATURE_BITS = 4096
# a functional cut is proved over every assignment of its sources, up to this many
SUPPORT_LIMIT = 24
SHIM = "INVx1_ASAP7_75t_R", "BUFx2_ASAP7_75t_R"


def give_up(message):
    print(f"FAIL routed comparator campaign: {message}")
    sys.exit(2)


# netlists

def read_verilog(path, module):
    """Ports and instances of one module of a netlist, as campaign.read_module gives them."""
    with open(path) as handle:
        text = handle.read()
    start = re.search(rf"^module\s+{re.escape(module)}\s*\(", text, re.M)
    if not start:
        raise CannotRun(f"no module {module} in {path}")
    end = text.find("\nendmodule", start.start())
    if end < 0:
        raise CannotRun(f"module {module} in {path} has no end")
    body = text[text.index(";", start.start()) + 1:end]
    ports = {}
    spans = []
    declaration = re.compile(r"^[ \t]*(input|output|inout|wire|reg)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
    for m in declaration.finditer(body):
        spans.append(m.span())
        if m.group(1) in ("input", "output", "inout"):
            for name in m.group(4).split(","):
                ports[name.strip()] = (m.group(1), int(m.group(2)) if m.group(2) else None,
                                       int(m.group(3)) if m.group(3) else None)
    if any(kind == "inout" for kind, _, _ in ports.values()):
        raise CannotRun(f"module {module} in {path} has an inout port")
    instances = []
    pattern = re.compile(r"^[ \t]*([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
    for m in pattern.finditer(body):
        if m.group(1) in ("input", "output", "inout", "wire", "reg", "assign"):
            continue
        spans.append(m.span())
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", m.group(3)))
        name = m.group(2)
        instances.append({"cell": m.group(1), "name": name[1:] if name.startswith("\\") else name, "pins": pins})
    position = 0
    for begin, finish in sorted(spans):
        if body[position:begin].strip():
            raise CannotRun(f"unread text in module {module} of {path}: {body[position:begin].strip()[:80]}")
        position = max(position, finish)
    if body[position:].strip():
        raise CannotRun(f"unread text in module {module} of {path}: {body[position:].strip()[:80]}")
    return ports, instances


def available_cells():
    names = set()
    for path in glob.glob(os.path.join(campaign.LIBERTY, "*_TT_*.lib*")):
        if "FAKE" in path:
            continue
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            names.update(re.findall(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", handle.read()))
    return names


class Library:
    def __init__(self, masters):
        known = available_cells()
        self.cells = campaign.liberty_cells(set(masters) & known)
        self.kinds = {}
        for master, cell in self.cells.items():
            kind = "gate"
            if cell["latch"]:
                kind = "latch"
            elif cell["ff"]:
                kind = "flop"
            elif len(cell["inputs"]) == 1 and len(cell["outputs"]) == 1:
                node = campaign.parse_function(next(iter(cell["outputs"].values())))
                if node == ("var", cell["inputs"][0]):
                    kind = "buf"
                elif node == ("not", ("var", cell["inputs"][0])):
                    kind = "inv"
            self.kinds[master] = kind
        self.functions = {}

    def kind(self, master):
        return self.kinds.get(master, "black")

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            node = campaign.parse_function(self.cells[master]["outputs"][pin])
            names = {v: f"v[{v!r}]" for v in campaign.variables(node)}
            self.functions[key] = eval("lambda v: " + campaign.python_of(node, names))
        return self.functions[key]


class Netlist:
    """A flat netlist: cells, the driver and the readers of every net."""

    def __init__(self, path, top, library=None):
        if not os.path.isfile(path):
            raise CannotRun(f"no netlist {path}")
        self.path = os.path.abspath(path)
        self.ports, instances = read_verilog(path, top)
        self.library = library or Library({i["cell"] for i in instances})
        self.cells = {}
        self.driver = {}
        self.readers = collections.defaultdict(list)
        for instance in instances:
            name, master, pins = instance["name"], instance["cell"], instance["pins"]
            self.cells[name] = (master, pins)
            cell = self.library.cells.get(master)
            for pin, net in pins.items():
                if cell is None:
                    # macros and tap cells: every net on them counts as read
                    for part in net.strip("{} ").split(","):
                        if part.strip():
                            self.readers[part.strip()].append((name, pin))
                    continue
                if cell["pins"].get(pin) == "output":
                    if net in self.driver:
                        raise CannotRun(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.readers[net].append((name, pin))
        self.inputs = {campaign.bit_name(n, i) for n, i in campaign.port_bits(self.ports, "input")}
        self.outputs = {campaign.bit_name(n, i) for n, i in campaign.port_bits(self.ports, "output")}
        self._roots = {}
        self._functional = {}

    def kind(self, name):
        return self.library.kind(self.cells[name][0])

    def input_pins(self, name):
        master, pins = self.cells[name]
        return [(p, pins[p]) for p in self.library.cells[master]["inputs"] if p in pins]

    def output_pins(self, name):
        master, pins = self.cells[name]
        return [(p, pins[p]) for p in self.library.cells[master]["outputs"] if p in pins]

    def functional_readers(self, net):
        """Readers of a net with scan held off: not a flop's clock or scan pin, nor a cell whose
        output then ignores the net, nor a buffer that feeds only such readers."""
        if net in self._functional:
            return self._functional[net]
        self._functional[net] = []
        found = []
        for name, pin in self.readers.get(net, ()):
            kind = self.kind(name)
            if kind == "flop" and pin != "D":
                continue
            if kind in ("buf", "inv") and not any(self.functional_readers(n) or n in self.outputs
                                                  for _, n in self.output_pins(name)):
                continue
            if kind == "gate" and not self.sensitive(name, pin):
                continue
            found.append((name, pin))
        self._functional[net] = found
        return found

    def sensitive(self, name, pin):
        """Whether a cell's outputs can follow the pin with the scan ports at 0."""
        master, pins = self.cells[name]
        held = {p for p, n in pins.items() if p != pin and self.root(n) in
                ((("net", SCAN_ENABLE), 0), (("net", SCAN_MODE), 0))}
        if not held:
            return True
        inputs = [p for p in self.library.cells[master]["inputs"] if p in pins]
        free = [p for p in inputs if p not in held and p != pin]
        for out, _ in self.output_pins(name):
            function = self.library.function(master, out)
            for row in range(1 << len(free)):
                values = {p: (row >> k) & 1 for k, p in enumerate(free)}
                values.update({p: 0 for p in held})
                if function(dict(values, **{pin: 0})) != function(dict(values, **{pin: 1})):
                    return True
        return False

    def root(self, net):
        """The net's source through buffers and inverters, and the parity of the inverters."""
        chain = []
        current = net
        while current not in self._roots:
            driver = self.driver.get(current)
            if driver is None or self.kind(driver[0]) not in ("buf", "inv"):
                self._roots[current] = (driver or ("net", current), 0)
                break
            chain.append((current, self.kind(driver[0]) == "inv"))
            current = self.input_pins(driver[0])[0][1]
        found, parity = self._roots[current]
        for step, inverting in reversed(chain):
            parity ^= inverting
            self._roots[step] = (found, parity)
        return self._roots[net]

    def signatures(self, bits=SIGNATURE_BITS):
        """Every net's value under the same random values of flop outputs and undriven nets in any netlist."""
        values = {}
        gates = []
        for name, (master, pins) in self.cells.items():
            kind = self.library.kind(master)
            if kind in ("gate", "buf", "inv"):
                gates.append(name)
        pending = {}
        waiting = collections.defaultdict(list)
        ready = []
        for name in gates:
            needed = {net for _, net in self.input_pins(name)
                      if net in self.driver and self.kind(self.driver[net][0]) in ("gate", "buf", "inv")}
            pending[name] = len(needed)
            for net in needed:
                waiting[net].append(name)
            if not needed:
                ready.append(name)

        def source(net):
            if net not in values:
                driver = self.driver.get(net)
                key = repr(("net", net) if driver is None else driver)
                seed = hashlib.sha256(key.encode()).hexdigest()
                values[net] = random.Random(seed).getrandbits(bits)
            return values[net]

        mask = (1 << bits) - 1
        done = 0
        while ready:
            name = ready.pop()
            done += 1
            master, pins = self.cells[name]
            inputs = {p: source(net) for p, net in self.input_pins(name)}
            for pin, net in self.output_pins(name):
                values[net] = self.library.function(master, pin)(inputs) & mask
                for other in waiting.pop(net, ()):
                    pending[other] -= 1
                    if pending[other] == 0:
                        ready.append(other)
        if done != len(gates):
            raise CannotRun(f"{self.path}: {len(gates) - done} cells in combinational loops")
        for net in list(self.driver) + list(self.readers):
            source(net)
        return values

    def support(self, net, stop=None):
        """Sources of a net's cone: flop outputs and undriven nets, or nets in stop."""
        found = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = self.driver.get(current)
            if driver is None or self.kind(driver[0]) not in ("gate", "buf", "inv") or (stop and current in stop):
                found.add(current)
                continue
            stack.extend(n for _, n in self.input_pins(driver[0]))
        return found

    def truth_table(self, net, variables, memo):
        """The net as a truth table over the source nets in variables (name to bit pattern)."""
        if net in memo:
            return memo[net]
        if net in variables:
            return variables[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo or current in variables:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None or self.kind(driver[0]) not in ("gate", "buf", "inv"):
                raise CannotRun(f"{self.path}: source {current} outside the support")
            missing = [n for _, n in self.input_pins(driver[0]) if n not in memo and n not in variables]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            master, _ = self.cells[driver[0]]
            inputs = {p: memo[n] if n in memo else variables[n] for p, n in self.input_pins(driver[0])}
            for pin, out in self.output_pins(driver[0]):
                memo[out] = self.library.function(master, pin)(inputs) & variables[None]
        return memo[net]


def source_key(netlist, net):
    driver = netlist.driver.get(net)
    return ("net", net) if driver is None else driver


def proved_equal(first, net, second, other, inverted, first_stops=None, second_stops=None):
    """Exact check that first's net equals second's other net (or its inverse) over every value of
    their sources: flop outputs, undriven nets and the nets in the stops (net to key and parity)."""
    first_stops = first_stops or {}
    second_stops = second_stops or {}
    sides = []
    for netlist, start, stops in ((first, net, first_stops), (second, other, second_stops)):
        support = netlist.support(start, stops)
        sides.append((netlist, start, {n: stops.get(n, (source_key(netlist, n), 0)) for n in support}))
    keys = sorted({key for _, _, found in sides for key, _ in found.values()}, key=repr)
    if len(keys) > SUPPORT_LIMIT:
        return None
    size = 1 << len(keys)
    everything = (1 << size) - 1
    patterns = {}
    for k, key in enumerate(keys):
        pattern = ((1 << (1 << k)) - 1) << (1 << k)
        length = 1 << (k + 1)
        while length < size:
            pattern |= pattern << length
            length <<= 1
        patterns[key] = pattern
    tables = []
    for netlist, start, found in sides:
        variables = {None: everything}
        variables.update({n: patterns[key] ^ (everything if parity else 0) for n, (key, parity) in found.items()})
        tables.append(netlist.truth_table(start, variables, {}))
    return tables[0] == (tables[1] ^ everything if inverted else tables[1])


# synthesized netlist against its kept modules

class Lockstep:
    """Module dfe_lockstep of the kept-modules netlist, cell for cell in the flat synthesized netlist."""

    def __init__(self, path, top, flat):
        self.ports, instances = read_verilog(path, campaign.MODULE)
        _, top_instances = read_verilog(path, top)
        found = [i for i in top_instances if i["cell"] == campaign.MODULE]
        if len(found) != 1:
            raise CannotRun(f"{path}: module {top} holds {len(found)} instances of {campaign.MODULE}")
        self.instance = found[0]["name"]
        prefix = self.instance + "."
        library = flat.library
        self.cells = {i["name"]: (i["cell"], i["pins"]) for i in instances}
        missing = {c for c, _ in self.cells.values()} - set(library.cells)
        if missing:
            raise CannotRun(f"{path}: no Liberty cell for {', '.join(sorted(missing)[:5])}")

        # port bits and the flat nets they are tied to
        self.port_net = {}
        self.direction = {}
        connections = found[0]["pins"]
        for name, (direction, msb, lsb) in self.ports.items():
            text = connections.get(name)
            if text is None:
                raise CannotRun(f"{path}: port {name} of {self.instance} is not connected")
            nets = [n.strip() for n in text.strip("{} ").split(",")] if text.startswith("{") else [text]
            bits = [None] if msb is None else (list(range(msb, lsb - 1, -1)) if msb >= lsb else list(range(msb, lsb + 1)))
            if len(nets) != len(bits):
                raise CannotRun(f"{path}: port {name} has {len(bits)} bits and {len(nets)} nets")
            for bit, net in zip(bits, nets):
                self.port_net[campaign.bit_name(name, bit)] = net
                self.direction[campaign.bit_name(name, bit)] = direction

        # module nets against flat nets, from the flops by name and the ports by connection,
        # back through every cell
        driver = {}
        for name, (master, pins) in self.cells.items():
            for pin in library.cells[master]["outputs"]:
                if pin in pins:
                    driver[pins[pin]] = name
        self.net = {}
        self.cell = {}
        stack = []

        def bind(net, other, why):
            if net in self.net:
                if self.net[net] != other:
                    raise CannotRun(f"{path}: module net {net} is {self.net[net]} and {other} in the flat netlist ({why})")
                return
            self.net[net] = other
            stack.append(net)

        self.flops = []
        for name, (master, pins) in self.cells.items():
            if library.kind(master) != "flop":
                continue
            flat_name = prefix + name
            if flat_name not in flat.cells or flat.cells[flat_name][0] != master:
                raise CannotRun(f"no flop {flat_name} ({master}) in {flat.path}")
            self.cell[name] = flat_name
            self.flops.append(name)
            for pin, net in pins.items():
                bind(net, flat.cells[flat_name][1].get(pin), f"flop {name}.{pin}")
        for bit, net in self.port_net.items():
            bind(bit, net, f"port {bit}")
        while stack:
            net = stack.pop()
            name = driver.get(net)
            if name is None or library.kind(self.cells[name][0]) == "flop":
                continue
            other = flat.driver.get(self.net[net])
            master, pins = self.cells[name]
            pin = next(p for p in library.cells[master]["outputs"] if pins.get(p) == net)
            if other is None or other[1] != pin or flat.cells[other[0]][0] != master:
                raise CannotRun(f"{path}: {name} ({master}.{pin}) has no counterpart in the flat netlist")
            if self.cell.setdefault(name, other[0]) != other[0]:
                raise CannotRun(f"{path}: {name} stands for two flat cells")
            for p, n in pins.items():
                bind(n, flat.cells[other[0]][1].get(p), f"{name}.{p}")
        unmatched = sorted(set(self.cells) - set(self.cell))
        if unmatched:
            raise CannotRun(f"{path}: {len(unmatched)} cells of {campaign.MODULE} have no flat counterpart, "
                            f"such as {unmatched[0]}")
        if len(set(self.cell.values())) != len(self.cell):
            raise CannotRun(f"{path}: two cells of {campaign.MODULE} stand for one flat cell")
        self.flat_cells = set(self.cell.values())

        # the flat lockstep meets the rest of the block at its port nets only
        port_nets = set(self.port_net.values())
        for name in self.flat_cells:
            for pin, net in flat.cells[name][1].items():
                if net in port_nets or pin in ("CLK",):
                    continue
                others = [n for n, _ in flat.readers.get(net, ())]
                if net in flat.driver:
                    others.append(flat.driver[net][0])
                stray = [n for n in others if n not in self.flat_cells]
                if stray:
                    raise CannotRun(f"flat net {net} of {campaign.MODULE} also reaches {stray[0]}")
        self.inputs = [b for b in self.port_net if self.direction[b] == "input"]
        self.outputs = [b for b in self.port_net if self.direction[b] == "output"]


# dfe_lockstep rebuilt from the routed cells

def added_kind(name):
    m = re.fullmatch(r"([A-Za-z_]+?)_?\d+", name)
    return m.group(1) if m else "other"


class RoutedLockstep:
    """The routed cells that compute dfe_lockstep's flops and outputs, tied to its ports.

    A routed net is tied to an input port when it has the port's source through buffers
    and inverters in the synthesized netlist, or, where the router merged the port's
    logic with the lockstep's, when it equals the port over every value of its sources.
    """

    def __init__(self, routed, flat, lockstep):
        self.routed = routed
        self.flat = flat
        self.lockstep = lockstep
        self.prefix = lockstep.instance + "."
        self.notes = []
        self.mask = (1 << SIGNATURE_BITS) - 1
        self.routed_values = routed.signatures()
        self.flat_values = flat.signatures()

        # flops, clocked by the clock port and held out of shift
        self.flops = {}
        for name in lockstep.flops:
            routed_name = self.prefix + name
            if routed_name not in routed.cells or routed.kind(routed_name) != "flop":
                raise CannotRun(f"no flop {routed_name} in {routed.path}")
            master, pins = routed.cells[routed_name]
            self.check_flop(routed_name, lockstep.cells[name][0], master)
            if routed.root(pins.get("CLK"))[0] != ("net", CLOCK) or routed.root(pins["CLK"])[1]:
                raise CannotRun(f"{routed_name} is not clocked by {CLOCK} through buffers")
            if "SE" in pins and routed.root(pins["SE"]) != (("net", SCAN_ENABLE), 0):
                raise CannotRun(f"{routed_name}: SE does not follow {SCAN_ENABLE} through buffers")
            self.flops[routed_name] = name

        # input ports by their source, and by value for the merged places
        self.port_roots = collections.defaultdict(list)
        self.port_values = collections.defaultdict(list)
        for bit in lockstep.inputs:
            net = lockstep.port_net[bit]
            root, parity = flat.root(net)
            if root[0] in lockstep.flat_cells:
                raise CannotRun(f"input {bit} of {campaign.MODULE} has its source {root[0]} inside it")
            self.port_roots[root].append((bit, parity))
            value = self.flat_values[net]
            if value not in (0, self.mask):
                self.port_values[value].append((bit, 0))
                self.port_values[value ^ self.mask].append((bit, 1))
        self.internal_values = collections.defaultdict(list)
        for net, other in lockstep.net.items():
            if lockstep.direction.get(net) != "input" and other in self.flat_values:
                value = self.flat_values[other]
                if value not in (0, self.mask):
                    self.internal_values[value].append((net, 0))
                    self.internal_values[value ^ self.mask].append((net, 1))

        # outputs: the routed net that carries each, and its parity
        self.output_sinks = {}
        for bit in lockstep.outputs:
            self.output_sinks[bit] = self.output_source(bit)

        # the cone of every flop and output, then the cuts and anchors where it leaves the lockstep
        sinks = [routed.cells[f][1]["D"] for f in self.flops] + \
                [net for net, _, _ in self.output_sinks.values() if net is not None]
        self.cuts = {}
        self.anchors = {}
        cells, boundary, sources = self.cone(sinks)
        if sources:
            self.resolve(cells, sources, sinks)
            cells, boundary, sources = self.cone(sinks)
            if sources:
                raise CannotRun(f"the cone of {campaign.MODULE} still reaches {sorted(sources)[0]} outside it")
        self.cells, self.boundary = self.include_buffers(cells, boundary)
        self.prove_outputs()
        self.carriers = {bit: self.output_carriers(bit) for bit in lockstep.outputs}

    def check_flop(self, name, synthesized, routed_master):
        cells = self.routed.library.cells
        first, second = cells[synthesized], cells[routed_master]
        if first["outputs"] != second["outputs"] or first["ff"]["state"] != second["ff"]["state"]:
            raise CannotRun(f"{name}: {routed_master} does not have the outputs of {synthesized}")
        before = campaign.parse_function(first["ff"]["next"])
        after = campaign.parse_function(second["ff"]["next"])
        for d in (0, 1):
            for si in (0, 1):
                values = {"D": d, "SE": 0, "SI": si}
                if campaign.evaluate(before, values) != campaign.evaluate(after, values):
                    raise CannotRun(f"{name}: {routed_master} with SE at 0 does not load D as {synthesized} does")

    def output_source(self, bit):
        """The routed net that carries output bit, its parity, and whether it still needs a proof."""
        flat, routed = self.flat, self.routed
        net = self.lockstep.port_net[bit]
        value = self.flat_values[net]
        root, parity = flat.root(net)
        if root[0] != "net" and root[0] in routed.cells and routed.kind(root[0]) == flat.kind(root[0]):
            candidate = routed.cells[root[0]][1].get(root[1])
            if candidate is not None and \
                    self.routed_values.get(candidate) == self.flat_values[flat.cells[root[0]][1][root[1]]]:
                return candidate, parity, False
        found = [n for n, v in self.routed_values.items() if v in (value, value ^ self.mask) and
                 n in routed.driver and routed.kind(routed.driver[n][0]) not in ("buf", "inv")]
        if found:
            candidate = min(found, key=lambda n: (n != net, not routed.driver[n][0] in self.lockstep.flat_cells, n))
            return candidate, int(self.routed_values[candidate] != value), True
        if value in self.port_values:
            return None, self.port_values[value][0], False
        raise CannotRun(f"output {bit}: no routed net carries it")

    def prove_outputs(self):
        """Outputs found by value are proved over the lockstep's inputs and flops, or, where its
        inputs depend on each other, over the block's flops and inputs."""
        routed_stops = {n: (tie[1], tie[2]) for n, tie in self.boundary.items()}
        flat_stops = {self.lockstep.port_net[b]: (b, 0) for b in self.lockstep.inputs}
        flat_stops.update({self.lockstep.net[tie[1]]: (tie[1], 0) for tie in self.anchors.values()})
        for bit, (net, parity, unproved) in self.output_sinks.items():
            if not unproved:
                continue
            other = self.lockstep.port_net[bit]
            if proved_equal(self.routed, net, self.flat, other, parity, routed_stops, flat_stops):
                self.notes.append(f"output {bit} is taken from {net}, proved over the lockstep's inputs and flops")
                continue
            exact = proved_equal(self.routed, net, self.flat, other, parity)
            if exact is False:
                raise CannotRun(f"output {bit}: {net} matches it in simulation but differs")
            self.notes.append(f"output {bit} is taken from {net}, " +
                              ("proved over the block's flops and inputs" if exact else
                               f"equal in {SIGNATURE_BITS} random states of the block, too many sources for a proof"))

    def port_of(self, net):
        """The input port bit and parity that a net carries by its source, or None."""
        root, parity = self.routed.root(net)
        found = self.port_roots.get(root)
        if not found:
            return None
        found = sorted((bit, parity ^ p) for bit, p in found)
        best = min(found, key=lambda f: (f[1], f[0]))
        expected = self.flat_values[self.lockstep.port_net[best[0]]] ^ (self.mask if best[1] else 0)
        if self.routed_values.get(net) != expected:
            raise CannotRun(f"{net} has the source of input {best[0]} but not its value")
        return best

    def cone(self, sinks):
        routed = self.routed
        cells = set()
        boundary = {}
        sources = set()
        seen = set()
        stack = list(sinks)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.cuts:
                boundary[net] = self.cuts[net]
                continue
            if net in self.anchors:
                boundary[net] = self.anchors[net]
                continue
            driver = routed.driver.get(net)
            port = self.port_of(net)
            if port and (port[1] == 0 or driver is None or routed.kind(driver[0]) not in ("buf", "inv")):
                boundary[net] = ("port",) + port
                continue
            if driver is None:
                sources.add(net)
                continue
            kind = routed.kind(driver[0])
            if kind == "flop" and driver[0] in self.flops:
                continue
            if kind in ("flop", "latch", "black"):
                sources.add(net)
                continue
            cells.add(driver[0])
            stack.extend(n for _, n in routed.input_pins(driver[0]))
        return cells, boundary, sources

    def resolve(self, cells, sources, sinks):
        """Cuts at nets equal to an input port, and anchors at nets equal to a net of the synthesized
        module, on the way from the sources outside the lockstep into its cone."""
        routed = self.routed
        readers = collections.defaultdict(list)
        for name in cells:
            for _, net in routed.input_pins(name):
                readers[net].append(name)
        merged = set()
        reached = set()
        stack = list(sources)
        while stack:
            net = stack.pop()
            if net in reached:
                continue
            reached.add(net)
            value = self.routed_values.get(net)
            if net not in sources and value in self.port_values:
                bit, parity = sorted(self.port_values[value])[0]
                if not proved_equal(routed, net, self.flat, self.lockstep.port_net[bit], parity):
                    raise CannotRun(f"{net} equals input {bit} in simulation, but is not proved equal")
                self.cuts[net] = ("port", bit, parity)
                continue
            if net not in sources and value in self.internal_values:
                module_net, parity = sorted(self.internal_values[value])[0]
                if not proved_equal(routed, net, self.flat, self.lockstep.net[module_net], parity):
                    raise CannotRun(f"{net} equals {module_net} of the synthesized module in simulation, "
                                    f"but is not proved equal")
                self.anchors[net] = ("anchor", module_net, parity)
                continue
            for name in readers.get(net, ()):
                merged.add(name)
                stack.extend(n for _, n in routed.output_pins(name))
        stuck = [n for n in sinks if n in reached and n not in self.cuts and n not in self.anchors]
        if stuck:
            raise CannotRun(f"{len(stuck)} flops or outputs of {campaign.MODULE} read logic outside it that "
                            f"no port or synthesized net stands for, such as {stuck[0]}")
        self.merged = merged
        self.notes.append(f"{len(merged)} routed cells merged with logic outside {campaign.MODULE} are left out: "
                          f"{len(self.cuts)} nets equal to inputs and {len(self.anchors)} equal to synthesized "
                          f"nets stand for them, each proved over its sources")

    def include_buffers(self, cells, boundary):
        """Buffers and inverters that the router added on a port's net and that serve the lockstep
        alone belong to it. Synthesized ones keep their place outside."""
        routed = self.routed
        cells = set(cells)
        boundary = dict(boundary)
        changed = True
        while changed:
            changed = False
            for net, tie in list(boundary.items()):
                if tie[0] != "port":
                    continue
                driver = routed.driver.get(net)
                if driver is None or routed.kind(driver[0]) not in ("buf", "inv") or net in routed.outputs or \
                        driver[0] in self.flat.cells:
                    continue
                readers = routed.functional_readers(net)
                if not readers or any(n not in cells and n not in self.flops for n, _ in readers):
                    continue
                source = routed.input_pins(driver[0])[0][1]
                port = self.port_of(source)
                if port is None:
                    continue
                cells.add(driver[0])
                del boundary[net]
                if routed.driver.get(source, (None,))[0] not in cells:
                    boundary[source] = ("port",) + port
                changed = True
        return cells, boundary

    def output_carriers(self, bit):
        """Nets of the lockstep that take output bit to readers outside it, primary first, each with
        its parity to the output."""
        routed = self.routed
        net, parity, _ = self.output_sinks[bit]
        if net is None:
            return []
        inside = self.cells | set(self.flops)
        tree = {net: parity}
        stack = [net]
        while stack:
            current = stack.pop()
            for name, _ in routed.readers.get(current, ()):
                if name in self.cells and routed.kind(name) in ("buf", "inv"):
                    for _, out in routed.output_pins(name):
                        if out not in tree:
                            tree[out] = tree[current] ^ (routed.kind(name) == "inv")
                            stack.append(out)
        found = []
        for candidate, p in tree.items():
            outside = [n for n, _ in routed.functional_readers(candidate) if n not in inside]
            if candidate not in routed.outputs and not outside:
                continue
            found.append((not self.reaches_output(candidate, inside), -len(outside), candidate, p))
        found.sort()
        if not found:
            return [(net, parity)]
        return [(candidate, p) for _, _, candidate, p in found]

    def reaches_output(self, net, inside):
        routed = self.routed
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in routed.outputs:
                return True
            for name, _ in routed.readers.get(current, ()):
                if name not in inside and routed.kind(name) in ("buf", "inv"):
                    stack.extend(n for _, n in routed.output_pins(name))
        return False

    # the module's text

    def compose(self):
        """Instances of the rebuilt module over its own nets, and the side nets: nets of the
        module that cells outside it read, with the output they carry, if any."""
        routed, lockstep = self.routed, self.lockstep
        port_names = set(lockstep.ports)
        rename = {}
        instances = []
        self.shims = set()
        self.patch = set()
        self.routed_name = {}

        def own(net):
            if net in rename:
                return rename[net]
            name = net
            if name.startswith("\\" + self.prefix):
                name = "\\" + name[len(self.prefix) + 1:]
            base = re.sub(r"\[\d+\]$", "", name.lstrip("\\"))
            if base in port_names or base.startswith(("carrier_", "shared_", "site_", "shim_", "synthesized_")):
                name = "\\routed_" + name.lstrip("\\")
            elif not name.startswith("\\") and not re.fullmatch(r"[A-Za-z_][\w$]*", name):
                name = "\\" + name
            rename[net] = name
            return name

        def patch_net(net):
            return "synthesized" + re.sub(r"\W", "_", "_" + net.lstrip("\\"))

        def shim(source, target, inverted):
            name = f"shim_{len(self.shims)}"
            self.shims.add(name)
            instances.append((name, SHIM[0] if inverted else SHIM[1], {"A": source, "Y": target}))

        # input ties
        for net, tie in sorted(self.boundary.items()):
            if routed.driver.get(net, (None,))[0] in self.cells:
                raise CannotRun(f"{net} is tied to {tie[1]} but driven inside the lockstep")
            if tie[0] == "port":
                if tie[2] == 0:
                    rename[net] = tie[1]
                else:
                    shim(tie[1], own(net), True)

        # outputs: the primary carrier drives the port, through a shim where it must
        self.sides = {}
        for bit in lockstep.outputs:
            carriers = self.carriers[bit]
            if not carriers:
                _, (source, parity), _ = self.output_sinks[bit]
                shim(source, bit, parity)
                continue
            net, parity = carriers[0]
            if parity == 0 and net not in rename and routed.driver.get(net, (None,))[0] in self.cells | set(self.flops):
                rename[net] = bit
            else:
                shim(own(net), bit, parity)
        primary = {carriers[0][0] for carriers in self.carriers.values() if carriers}
        carried = {}
        for bit, carriers in self.carriers.items():
            for net, parity in carriers[1:]:
                carried.setdefault(net, (bit, parity))
        inside = self.cells | set(self.flops)
        for name in sorted(inside):
            for _, net in routed.output_pins(name):
                if net in primary and net not in carried:
                    continue
                outside = [n for n, _ in routed.functional_readers(net) if n not in inside]
                if net in carried or outside or net in routed.outputs:
                    self.sides[net] = carried.get(net)

        # the routed cells, scan held off and the clock taken from the port
        for name in sorted(self.cells | set(self.flops)):
            master, pins = routed.cells[name]
            connections = {}
            for pin, net in pins.items():
                if routed.kind(name) == "flop" and pin in ("SE", "SI"):
                    connections[pin] = "1'b0"
                elif routed.kind(name) == "flop" and pin == "CLK":
                    connections[pin] = CLOCK
                else:
                    connections[pin] = own(net)
            label = name[len(self.prefix):] if name.startswith(self.prefix) else name
            self.routed_name[label] = name
            instances.append((label, master, connections))

        # anchored nets from the synthesized module's cells
        module_driver = {}
        for name, (master, pins) in lockstep.cells.items():
            for pin in routed.library.cells[master]["outputs"]:
                if pin in pins:
                    module_driver[pins[pin]] = name
        flop_net = {}
        for routed_name, name in self.flops.items():
            master, pins = lockstep.cells[name]
            for pin in routed.library.cells[master]["outputs"]:
                if pin in pins:
                    flop_net[pins[pin]] = own(routed.cells[routed_name][1][pin])
        for net, tie in sorted(self.anchors.items()):
            _, module_net, parity = tie
            stack = [module_net]
            while stack:
                current = stack.pop()
                name = module_driver.get(current)
                if name is None or "synthesized_" + name in self.patch:
                    continue
                master, pins = lockstep.cells[name]
                if routed.library.kind(master) == "flop":
                    continue
                self.patch.add("synthesized_" + name)
                connections = {}
                for pin, other in pins.items():
                    if other in lockstep.direction and lockstep.direction[other] == "input":
                        connections[pin] = other
                    elif other in flop_net:
                        connections[pin] = flop_net[other]
                    elif other == module_net and parity == 0:
                        connections[pin] = own(net)
                    else:
                        connections[pin] = patch_net(other)
                        stack.append(other)
                instances.append(("synthesized_" + name, master, connections))
            if parity:
                shim(patch_net(module_net), own(net), True)
        self.instances = instances
        self.rename = rename
        return instances

    def write(self, path, generator, sites=(), sides=None):
        """Module dfe_lockstep; sites puts a buffer of its own in front of each listed pin, and
        sides makes each side net an output."""
        lockstep = self.lockstep
        instances = [(n, m, dict(p)) for n, m, p in self.instances]
        site_nets = {}
        by_name = {n: p for n, _, p in instances}
        for number, (name, pin) in enumerate(sites):
            net = f"site_{number}"
            site_nets[(name, pin)] = net
            instances.append((f"site_{number}", SHIM[1], {"A": by_name[name][pin], "Y": net}))
            by_name[name][pin] = net
        side_ports = {}
        if sides:
            for number, net in enumerate(sorted(sides)):
                label = f"carrier_{number}" if sides[net] else f"shared_{number}"
                side_ports[self.rename.get(net, net)] = label
        ports = list(lockstep.ports) + [side_ports[n] for n in sorted(side_ports, key=lambda n: side_ports[n])]

        def text(net):
            net = side_ports.get(net, net)
            return net + " " if net.startswith("\\") else net

        nets = set()
        for _, _, pins in instances:
            nets.update(pins.values())
        declared = {campaign.bit_name(n, i) for n, i in campaign.port_bits(lockstep.ports, "input")} | \
                   {campaign.bit_name(n, i) for n, i in campaign.port_bits(lockstep.ports, "output")} | \
                   {"1'b0", "1'b1"} | set(side_ports)
        lines = [f"// generated by {ME} from {self.routed.path}, {generator}",
                 f"module {campaign.MODULE}({', '.join(ports)});"]
        for name, (direction, msb, lsb) in lockstep.ports.items():
            lines.append(f"  {direction} {'' if msb is None else f'[{msb}:{lsb}] '}{name};")
        for label in sorted(side_ports.values(), key=lambda n: int(n.split("_")[1])):
            lines.append(f"  output {label};")
        for net in sorted(nets - declared - set(side_ports)):
            lines.append(f"  wire {text(net)};")
        for name, master, pins in instances:
            label = name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "
            body = ",\n".join(f"    .{pin}({text(net)})" for pin, net in pins.items())
            lines.append(f"  {master} {label}(\n{body}\n  );")
        lines.append("endmodule")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        return site_nets, side_ports

    def origin(self, label):
        """Where a cell of the rebuilt module comes from."""
        name = self.routed_name.get(label)
        if name is None:
            return "stand-in"
        if name not in self.flat.cells:
            return "added: " + added_kind(name)
        if name not in self.lockstep.flat_cells:
            return "synthesized outside"
        return "resized" if self.flat.cells[name][0] != self.routed.cells[name][0] else "as synthesized"


# fault list

def collapse(model, sites):
    """Classes of equivalent faults (site index, value). Two faults on one cell are equivalent when
    they leave the cell with the same function of its inputs, and a net's driver output is
    equivalent to the one input pin that reads it."""
    tables = campaign.Tables(model)
    parent = {}

    def find(fault):
        while parent.setdefault(fault, fault) != fault:
            parent[fault] = parent[parent[fault]]
            fault = parent[fault]
        return fault

    def join(a, b):
        a, b = find(a), find(b)
        if a != b:
            parent[max(a, b)] = min(a, b)

    by_net = {s["net"]: i for i, s in enumerate(sites)}
    pins_of = collections.defaultdict(list)
    outputs_of = collections.defaultdict(list)
    for i, site in enumerate(sites):
        if site["kind"] == "in":
            pins_of[site["cell"]].append(i)
        else:
            outputs_of[site["cell"]].append(i)
    gate_of = {g["name"]: g for g in model.gates}

    # on one cell
    for cell, outs in outputs_of.items():
        gate = gate_of[cell]
        if len(outs) != 1 or len(gate["outputs"]) != 1:
            continue
        (out_pin, _), = gate["outputs"].items()
        names, rows, _ = tables.table(gate["cell"], out_pin)
        faulty = {}
        for value in (0, 1):
            faulty.setdefault(("const", value), []).append((outs[0], value))
        for i in pins_of.get(cell, ()):
            pin = sites[i]["pin"]
            if pin not in names:
                continue
            k = names.index(pin)
            for value in (0, 1):
                table = tuple(rows[(r & ~(1 << k)) | (value << k)] for r in range(len(rows)))
                if len(set(table)) == 1:
                    table = ("const", table[0])
                faulty.setdefault(table, []).append((i, value))
        for group in faulty.values():
            for fault in group[1:]:
                join(group[0], fault)

    # a driver and the one pin that reads its net
    readers = collections.Counter()
    for entry in model.gates + model.flops:
        for net in model.gate_inputs(entry):
            readers[net] += 1
    outputs = {campaign.bit_name(n, i) for n, i in model.outputs}
    site_input = {}
    for gate in model.gates:
        if gate["name"].startswith("site_"):
            site_input[gate["outputs"]["Y"]] = gate["pins"]["A"]
    for i, site in enumerate(sites):
        if site["kind"] != "in":
            continue
        stem = site_input[site["net"]]
        if readers[stem] == 1 and stem not in outputs and stem in by_net:
            for value in (0, 1):
                join((by_net[stem], value), (i, value))

    classes = collections.defaultdict(list)
    for i in range(len(sites)):
        for value in (0, 1):
            classes[find((i, value))].append((i, value))
    return list(classes.values())


def representative(members, sites):
    return min(members, key=lambda f: (sites[f[0]]["kind"] != "out", sites[f[0]]["origin"].startswith("added"),
                                       f[0], f[1]))


def label_sites(model, rebuilt, site_pins):
    """The campaign's sites on the model, each named by its own cell and pin."""
    by_buffer = {f"site_{n}": key for n, key in enumerate(site_pins)}
    sites, found = campaign.fault_sites(model)
    kept = []
    for site in sites:
        if site["instance"] in rebuilt.shims or site["instance"] in rebuilt.patch:
            continue
        if site["instance"] in by_buffer:
            cell, pin = by_buffer[site["instance"]]
            site.update(kind="in", cell=cell, pin=pin, site=f"{cell}/{pin}")
        elif site["instance"].startswith("site_"):
            raise CannotRun(f"site buffer {site['instance']} has no pin")
        else:
            site.update(kind="out", cell=site["instance"])
        site["origin"] = rebuilt.origin(site["cell"])
        kept.append(site)
    return kept, found


# campaign

def main():
    parser = argparse.ArgumentParser(usage=__doc__.splitlines()[0][7:])
    parser.add_argument("--routed", required=True)
    parser.add_argument("--synthesized", required=True)
    parser.add_argument("--modules", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", default=os.path.join(campaign.ROOT, "build", "comparator_campaign", "routed"))
    parser.add_argument("--safe", default=campaign.SAFE_LIST)
    parser.add_argument("--sites")
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("JOBS", "6")))
    parser.add_argument("--requests", type=int, default=2000)
    parser.add_argument("--traces")
    parser.add_argument("--registers", default="")
    parser.add_argument("--outputs", default="")
    args = parser.parse_args()
    campaign.add_targets(args.registers, args.outputs)
    out = os.path.abspath(args.out)
    os.makedirs(os.path.join(out, "traces"), exist_ok=True)
    began = time.time()
    try:
        status = routed_campaign(args, out)
    except CannotRun as error:
        give_up(str(error))
    except Exception as error:
        give_up(f"{type(error).__name__}: {error}")
    print(f"seconds: total {time.time() - began:.0f}")
    sys.exit(status)


def routed_campaign(args, out):
    safe = campaign.load_safe(os.path.abspath(args.safe))
    design = os.path.abspath(args.design)
    if not os.path.isfile(design):
        raise CannotRun(f"no design description {args.design}")
    with open(design) as handle:
        top = json.load(handle)["top"]
    timing = {}

    # the rebuilt module
    phase = time.time()
    masters = set()
    for path in (args.routed, args.synthesized):
        if not os.path.isfile(path):
            raise CannotRun(f"no netlist {path}")
        with open(path) as handle:
            masters |= set(re.findall(r"^\s*([\w$]+)\s+\\?\S+\s*\(", handle.read(), re.M))
    library = Library(masters)
    flat = Netlist(args.synthesized, top, library)
    routed = Netlist(args.routed, top, library)
    if not os.path.isfile(args.modules):
        raise CannotRun(f"no netlist {args.modules}")
    lockstep = Lockstep(args.modules, top, flat)
    rebuilt = RoutedLockstep(routed, flat, lockstep)
    rebuilt.compose()
    module = os.path.join(out, "dfe_lockstep_routed.v")
    rebuilt.write(module, f"module {campaign.MODULE} with its own ports")
    plain = campaign.Model(module, campaign.MODULE)
    cone, found = campaign.fault_sites(plain)
    targets = {f["name"] for flops in found.values() for f in flops}
    site_pins = []
    for site in cone:
        if site["instance"] in rebuilt.shims or site["instance"] in rebuilt.patch:
            continue
        gate = plain.driver[site["net"]][0]
        site_pins += [(gate["name"], p) for p in plain.cells[gate["cell"]]["inputs"] if p in gate["pins"]]
    site_pins = sorted(set(site_pins)) + sorted((name, "D") for name in targets)
    faulted = os.path.join(out, "dfe_lockstep_faults.v")
    _, side_ports = rebuilt.write(faulted, f"module {campaign.MODULE} with a buffer in front of every input pin "
                                  "of the comparator's cells and an output for every side net", site_pins, rebuilt.sides)
    model = campaign.Model(faulted, campaign.MODULE)
    campaign.PORT_WIDTHS.update({n: (msb, lsb) for n, (_, msb, lsb) in model.ports.items() if msb is not None})
    sides = {}
    with open(os.path.join(out, "sides.csv"), "w") as handle:
        handle.write(f"# generated by {ME}\nside,net,carries,parity\n")
        for net, label in sorted(side_ports.items(), key=lambda i: int(i[1].split("_")[1])):
            original = next((n for n, c in rebuilt.sides.items() if rebuilt.rename.get(n, n) == net), net)
            carried = rebuilt.sides.get(original)
            if carried:
                m = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", carried[0])
                sides[label] = (m.group(1), int(m.group(2)) if m.group(2) else None, carried[1])
            else:
                sides[label] = None
            handle.write(f"{label},{original},{carried[0] if carried else ''},{carried[1] if carried else ''}\n")
    timing["module"] = time.time() - phase

    # fault list
    phase = time.time()
    sites, found = label_sites(model, rebuilt, site_pins)
    outputs_of = campaign.reached_outputs(model, sites)
    for site in sites:
        site["part"] = campaign.part_of(site)
        site["outputs"] = sorted(outputs_of[site["site"]])
    notes = list(rebuilt.notes)
    proved = {}
    inapplicable = set()
    for row in safe:
        if "check" not in row:
            continue
        checker = campaign.WindowCheck(model, row)
        if checker.problem and checker.problem.startswith("no net "):
            notes.append(f"derivation '{row['name']}' does not apply: {checker.problem}")
            inapplicable.add(row["name"])
        elif checker.problem:
            notes.append(f"derivation '{row['name']}' proves nothing: {checker.problem}")
        refused = collections.Counter()
        for site in sites:
            values, why = checker.check(site)
            site.setdefault("proved", {})[row["name"]] = values & set(row["values"])
            if site["part"] == "mask":
                for value in (0, 1):
                    refused["proved" if value in values else
                            "unate: the stuck value closes the window" if values else why] += 1
        notes.append(f"derivation '{row['name']}' on mask faults: " +
                     ", ".join(f"{why} {n}" for why, n in sorted(refused.items())))
        proved[row["name"]] = sum(len(s["proved"][row["name"]]) for s in sites)
    classes = collapse(model, sites)
    stale = [r["name"] for r in safe if r["name"] not in inapplicable and
             (proved.get(r["name"]) == 0 if "check" in r else
              not any(sorted(r["outputs"]) == s["outputs"] for s in sites))]
    if args.sites:
        classes = [c for c in classes if any(re.search(args.sites, sites[i]["site"]) for i, _ in c)]
        if not classes:
            raise CannotRun(f"no site matches {args.sites}")
    timing["fault list"] = time.time() - phase
    with open(os.path.join(out, "faults.csv"), "w") as handle:
        handle.write(f"# generated by {ME} from {faulted}, module {campaign.MODULE}\n")
        handle.write("site,cell,net,part,registers,alarm,outputs,origin\n")
        for site in sites:
            handle.write(f"{site['site']},{site['cell']},{site['net']},{site['part']},{' '.join(site['targets'])},"
                         f"{'yes' if site['alarm'] else 'no'},{' '.join(site['outputs'])},{site['origin']}\n")
    kinds = collections.Counter(s["kind"] for s in sites)
    print(f"fault list: {kinds['out']} cell outputs and {kinds['in']} input pins, {2 * len(sites)} faults, "
          f"{sum(len(c) for c in classes) if args.sites else len(classes)} classes"
          f"{' selected' if args.sites else ''}, in the D cones of "
          + ", ".join(f"{t} ({len(found[t])} flops)" for t in campaign.TARGETS))

    # stimulus
    phase = time.time()
    top_module, bench_top, files = campaign.design_sources(design)
    plan = campaign.runs(args.requests)
    if args.traces:
        trace_dir = os.path.abspath(args.traces)
    else:
        trace_dir = os.path.join(out, "traces")
        jobs = [(name, plusargs, out, top_module, bench_top, files) for name, _, plusargs in plan]
        with multiprocessing.Pool(min(args.jobs, len(jobs))) as pool:
            for name, error, _ in pool.imap_unordered(campaign.record, jobs):
                if error:
                    raise CannotRun(f"bench run {name} {error}")
    timing["bench runs"] = time.time() - phase

    # one lane for each class, on its representative
    phase = time.time()
    chosen = [representative(c, sites) for c in classes]
    simulated = sorted({i for i, _ in chosen})
    index = {i: k for k, i in enumerate(simulated)}
    zero = [0] * len(simulated)
    one = [0] * len(simulated)
    for lane, (i, value) in enumerate(chosen, start=1):
        if value:
            one[index[i]] |= 1 << lane
        else:
            zero[index[i]] |= 1 << lane
    keys = tuple((~z, o) for z, o in zip(zero, one))
    source = campaign.generate(model, [sites[i] for i in simulated])
    namespace = {}
    exec(compile(source, "comparator_cycle", "exec"), namespace)
    campaign.CONTEXT.update(model=model, cycle=namespace["cycle"], lanes=1 + len(chosen), keys=keys,
                            initial=campaign.initial_states(model), sides=sides)
    timing["model"] = time.time() - phase

    phase = time.time()
    jobs = [(name, kind, os.path.join(trace_dir, f"{name}.trace")) for name, kind, _ in plan]
    results = []
    with multiprocessing.get_context("fork").Pool(min(args.jobs, len(jobs))) as pool:
        for result in pool.imap_unordered(campaign.simulate_safely, jobs):
            if isinstance(result, str):
                raise CannotRun(result)
            results.append(result)
            print(f"run {result[0]}: {result[3]} edges, {result[4]:.0f} s, fault-free lane as the RTL")
    timing["gate simulation"] = time.time() - phase
    return classify(args, out, rebuilt, sites, classes, chosen, index, results, safe, stale, timing, notes)


def classify(args, out, rebuilt, sites, classes, chosen, index, results, safe, stale, timing, notes):
    seen = [0] * len(index)
    for result in results:
        for k, flags in enumerate(result[5]):
            seen[k] |= flags
    records = []
    for lane, (members, (i, value)) in enumerate(zip(classes, chosen), start=1):
        site = sites[i]
        record = {"site": site["site"], "value": value, "part": site["part"], "alarm": site["alarm"],
                  "origin": site["origin"], "traffic": "", "self-test": "", "unmodelled": "",
                  "members": sorted(members, key=lambda f: (sites[f[0]]["site"], f[1])),
                  "routed only": all(sites[m]["origin"].startswith("added") for m, _ in members)}
        for name, kind, outcome, _, _, _ in sorted(results, key=lambda r: r[0]):
            state = outcome.get(lane)
            if not state:
                continue
            if state[0] == "detected":
                column = "traffic" if kind == "traffic" else "self-test"
                if not record[column]:
                    record[column] = f"{name} edge {state[1]}: {state[2]}"
            elif not record["unmodelled"]:
                record["unmodelled"] = f"{name} edge {state[1]}: {state[2]}"
        # equivalent faults share a derivation
        row = next((r for r in safe for m, v in members if v in r["values"] and
                    (v in sites[m]["proved"][r["name"]] if "check" in r else sorted(r["outputs"]) == sites[m]["outputs"])),
                   None)
        if record["traffic"]:
            record["class"] = "traffic alarm"
        elif record["self-test"]:
            record["class"] = "self-test"
        elif row:
            record["class"] = "safe"
            record["derivation"] = row["name"]
            record["reason"] = f"derivation '{row['name']}'"
        elif record["unmodelled"]:
            record["class"] = "unmodelled"
        else:
            record["class"] = "latent"
        record["activated"] = bool(seen[index[i]] & (1 if value else 2))
        if record["class"] == "latent":
            record["reason"] = ("activated, no difference reached the alarm or a collected BIST result"
                                if record["activated"] else f"not activated, the net is {value} in every edge of every run")
        records.append(record)

    with open(os.path.join(out, "results.csv"), "w") as handle:
        handle.write(f"# generated by {ME}, one line for each class of equivalent faults\n")
        handle.write("site,value,part,alarm,class,activated,traffic,self_test,unmodelled,reason,origin,routed_only,members\n")
        for r in records:
            members = " ".join(f"{sites[m]['site']}:{v}" for m, v in r["members"])
            handle.write(f"{r['site']},{r['value']},{r['part']},{'yes' if r['alarm'] else 'no'},{r['class']},"
                         f"{'yes' if r['activated'] else 'no'},\"{r['traffic']}\",\"{r['self-test']}\","
                         f"\"{r['unmodelled']}\",\"{r.get('reason', '')}\",{r['origin']},"
                         f"{'yes' if r['routed only'] else 'no'},{members}\n")

    classes_ = ("traffic alarm", "self-test", "safe", "unmodelled", "latent")
    parts = ("static compare", "dynamic compare", "mask", "injection", "OR trees", "parity", "fail terms", "alarm")
    kinds = collections.Counter(s["kind"] for s in sites)
    uncollapsed = sum(len(r["members"]) for r in records)
    routed_cells = {s["cell"] for s in sites}
    origins = collections.Counter(rebuilt.origin(c).split(":")[0] for c in routed_cells)
    lines = [f"# generated by {ME}",
             f"routed netlist: {rebuilt.routed.path}",
             f"synthesized netlist: {rebuilt.flat.path}, kept modules: {os.path.abspath(args.modules)}",
             f"module {campaign.MODULE} rebuilt from {len(rebuilt.cells)} routed cells and {len(rebuilt.flops)} flops, "
             f"with {len(rebuilt.shims)} port inverters and buffers and {len(rebuilt.patch)} synthesized cells "
             f"standing in for logic merged across its boundary; {len(rebuilt.sides)} side nets read outside it "
             f"({sum(1 for v in rebuilt.sides.values() if v)} carry an output)",
             f"fault-free check: every output and every side net that carries one equal to the RTL's at every edge "
             f"of {len(results)} runs ({sum(r[3] for r in results)} edges)",
             f"comparator cells: {len(routed_cells)} ({', '.join(f'{k} {n}' for k, n in sorted(origins.items()))})",
             f"scan: SE and SI of every flop are tied to 0 in the rebuilt module, as {SCAN_ENABLE} and {SCAN_MODE} "
             "are in operation; every SE follows the port through buffers and SI is read only in shift, so "
             "neither is a site, and scan-path buffers and scan-out gates count as no reader",
             f"sites: {kinds['out']} cell outputs and {kinds['in']} input pins, "
             f"{sum(1 for s in sites if s['kind'] == 'in' and s['pin'] == 'D' and s['cell'] in {f['name'] for f in campaign.CONTEXT['model'].flops})} "
             f"of them D pins of the target flops",
             f"faults: {2 * len(sites)} uncollapsed, {len(classes) if not args.sites else len(records)} collapsed"
             f"{' (selected by --sites ' + args.sites + ')' if args.sites else ''}",
             "collapsing: two faults on one cell are one class when the cell is left with the same function of "
             "its inputs (output stuck-at v, and every input stuck-at the value that forces v), and a cell "
             "output is one class with the single input pin that reads its net, when nothing else reads it "
             "and it is no output",
             "", "collapsed faults by part and class:"]
    header = f"{'part':<16} {'faults':>7} " + " ".join(f"{c:>13}" for c in classes_) + f" {'routed only':>12}"
    lines.append(header)
    table = collections.Counter((r["part"], r["class"]) for r in records)
    only = collections.Counter(r["part"] for r in records if r["routed only"])
    for part in parts + tuple(sorted({r['part'] for r in records} - set(parts))):
        total = sum(table[(part, c)] for c in classes_)
        if total:
            lines.append(f"{part:<16} {total:>7} " + " ".join(f"{table[(part, c)]:>13}" for c in classes_) +
                         f" {only[part]:>12}")
    lines.append(f"{'all':<16} {len(records):>7} " +
                 " ".join(f"{sum(1 for r in records if r['class'] == c):>13}" for c in classes_) +
                 f" {sum(only.values()):>12}")
    lines += ["", "collapsed faults by the origin of their representative's cell:"]
    by_origin = collections.Counter((r["origin"], r["class"]) for r in records)
    lines.append(f"{'origin':<28} {'faults':>7} " + " ".join(f"{c:>13}" for c in classes_))
    for origin in sorted({r["origin"] for r in records}):
        total = sum(by_origin[(origin, c)] for c in classes_)
        lines.append(f"{origin:<28} {total:>7} " + " ".join(f"{by_origin[(origin, c)]:>13}" for c in classes_))
    lines += ["", "uncollapsed faults by class (each fault in its class's class):"]
    lines.append("  " + ", ".join(f"{c} {sum(len(r['members']) for r in records if r['class'] == c)}"
                                  for c in classes_) + f", all {uncollapsed}")
    on_outputs = [(r["class"], r["part"]) for r in records for m, _ in r["members"] if sites[m]["kind"] == "out"]
    lines.append("  on cell outputs alone, as the synthesized netlist's campaign counts them: " +
                 ", ".join(f"{c} {sum(1 for k, _ in on_outputs if k == c)}" for c in classes_) +
                 f", all {len(on_outputs)}")
    latent_outputs = collections.Counter(p for k, p in on_outputs if k == "latent")
    if latent_outputs:
        lines.append("  latent on cell outputs by part: " + ", ".join(f"{p} {n}" for p, n in sorted(latent_outputs.items())))
    latent = [r for r in records if r["class"] == "latent"]
    unmodelled = [r for r in records if r["class"] == "unmodelled"]
    if latent:
        lines += ["", "latent faults by part and stuck value:"]
        for (part, value, reason), n in sorted(collections.Counter((r["part"], r["value"], r["reason"])
                                                                   for r in latent).items()):
            lines.append(f"  {part}, stuck at {value}: {n} ({reason})")
        routed_only = [r for r in latent if r["routed only"]]
        if routed_only:
            lines += ["", "latent faults that exist only in the routed netlist:"]
            for r in routed_only:
                lines.append(f"  {r['site']} stuck at {r['value']} ({r['part']}, {r['origin']})")
    if unmodelled:
        lines += ["", "unmodelled faults by part and reason:"]
        reasons = collections.Counter((r["part"], re.sub(r"\d+", "N", r["unmodelled"].split(": ", 1)[1]))
                                      for r in unmodelled)
        for (part, reason), n in sorted(reasons.items()):
            lines.append(f"  {part}: {reason}: {n}")
    lines.append("")
    for row in safe:
        n = sum(1 for r in records if r.get("derivation") == row["name"])
        lines.append(f"safe by derivation '{row['name']}': {n}")
    lines += notes
    lines.append("seconds: " + ", ".join(f"{k} {v:.0f}" for k, v in timing.items()))
    with open(os.path.join(out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[1:]))

    failed = 0
    if stale:
        print(f"FAIL safe list: derivations that select no fault: {', '.join(stale)}")
        failed = 1
    if unmodelled:
        print(f"FAIL unmodelled: {len(unmodelled)} fault classes leave the recorded stimulus before they are decided")
        failed = 1
    if latent:
        print(f"FAIL latent: {len(latent)} of {len(records)} fault classes are latent, see {out}/results.csv")
        failed = 1
    if failed:
        print(f"FAIL routed comparator campaign: see {out}/summary.txt")
        return 1
    print(f"PASS routed comparator campaign: {len(records)} fault classes caught or shown safe")
    return 0


if __name__ == "__main__":
    main()
