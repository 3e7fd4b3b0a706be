#!/usr/bin/env python3
"""Registers whose fan-in cone differs between two flat netlists, and the cells that rebuild them.

eco_cones.py --released R.v --new N.v --lefs "A.lef .." --libs "A.lib .." [--report cones.txt]
             [--layout L.v --registers LIST --out cones.tcl [--prefix eco1]]
"""
import argparse
import gzip
import random
import hashlib
import re
import sys
import threading
import traceback
from collections import Counter, defaultdict

COMMUTATIVE = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR|MAJ)\d*$")
GROUPED = re.compile(r"^(AO|OA|AOI|OAI)\d+$")
# random words ANDed for a block of patterns, and whether the block is inverted after
DENSITIES = [(1, False), (2, False), (2, True), (4, False), (4, True), (6, False), (6, True), (8, False), (8, True)]


def read_directions(lef_paths):
    directions = {}
    widths = defaultdict(dict)
    for path in lef_paths:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions.setdefault(master, {})
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
                    bus = re.match(r"^(.*)\[(\d+)\]$", pin)
                    if bus:
                        name, bit = bus.group(1), int(bus.group(2))
                        widths[master][name] = max(widths[master].get(name, 0), bit + 1)
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return directions, widths


def read_functions(lib_paths):
    """Output functions of the cells, as Python expressions over their input pins."""
    functions = {}
    for path in lib_paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"\s*;', line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = compile(expression, f"{cell}/{pin}", "eval")
    return functions


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, directions, widths):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"^(input|output|wire|inout)\s+(\[(\d+):(\d+)\]\s*)?(.+)$", statement, re.S)
            if declaration:
                kind = declaration.group(1)
                for name in declaration.group(5).split(","):
                    name = clean(name)
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                    else:
                        bits = [name]
                    if kind == "input":
                        self.inputs.update(bits)
                    elif kind == "output":
                        self.outputs.update(bits)
                continue
            if statement.startswith("assign"):
                sys.exit(f"{path}: assign statements are not read: {statement[:80]}")
            instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                sys.exit(f"{path}: cannot read {statement[:80]}")
            master, name = instance.group(1), clean(instance.group(2))
            if master not in directions:
                sys.exit(f"{path}: no LEF view of {master} ({name})")
            pins = {}
            for pin, connection in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", instance.group(3), re.S):
                if not connection:
                    continue
                if connection.startswith("{"):
                    nets = [clean(net) for net in connection.strip("{}").split(",")]
                    width = widths[master].get(pin, len(nets))
                    for index, net in enumerate(nets):
                        pins[f"{pin}[{width - 1 - index}]"] = net
                elif pin in widths[master]:
                    pins[f"{pin}[0]"] = clean(connection)
                else:
                    pins[pin] = clean(connection)
            self.cells[name] = (master, pins)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if directions[master].get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.directions = directions


def function(master):
    match = re.match(r"^(.*?)x(\d|p)", master)
    return match.group(1) if match else master.split("_")[0]


def kind(master):
    name = function(master)
    if name.startswith(("DFF", "SDF")):
        return "register"
    if name.startswith("ICG"):
        return "gate"
    if name.startswith("TIE"):
        return "tie"
    if name in ("BUF", "HB1", "HB2", "HB3", "HB4"):
        return "buffer"
    if not master.endswith(("_R", "_L", "_SL")):
        return "macro"
    return "logic"


def base_name(name):
    return name.split("$")[0]


def digest(text):
    return hashlib.blake2b(text.encode(), digest_size=12).hexdigest()


class Cones:
    """Canonical signatures of nets: gate and net names go, register, port and macro names stay."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}
        self.supports = {}

    def inputs(self, cell):
        master, pins = self.netlist.cells[cell]
        directions = self.netlist.directions[master]
        return sorted((pin, net) for pin, net in pins.items() if directions.get(pin) == "INPUT")

    def leaf(self, net):
        """The signal of a net that ends a cone, or None inside one."""
        if net in self.netlist.inputs:
            return f"port:{net}"
        if net not in self.netlist.driver:
            return "undriven"
        cell, pin = self.netlist.driver[net]
        master = self.netlist.cells[cell][0]
        if kind(master) == "register":
            return f"q:{base_name(cell)}"
        if kind(master) in ("gate", "macro"):
            return f"pin:{cell}/{pin}"
        return None

    def signature(self, net):
        if net in self.memo:
            return self.memo[net]
        leaf = self.leaf(net)
        if leaf is not None:
            result = leaf
        else:
            cell, _ = self.netlist.driver[net]
            master = self.netlist.cells[cell][0]
            name = function(master)
            if kind(master) == "buffer":
                result = self.signature(self.inputs(cell)[0][1])
            elif kind(master) == "tie":
                result = name
            else:
                pins = [(pin, self.signature(source)) for pin, source in self.inputs(cell)]
                if COMMUTATIVE.match(name):
                    parts = sorted(signature for _, signature in pins)
                elif GROUPED.match(name):
                    groups = defaultdict(list)
                    for pin, signature in pins:
                        groups[pin[0]].append(signature)
                    parts = sorted((len(group), sorted(group)) for group in groups.values())
                    parts = [f"{size}:{'+'.join(group)}" for size, group in parts]
                else:
                    parts = [signature for _, signature in pins]
                result = digest(f"{name}({','.join(parts)})")
        self.memo[net] = result
        return result

    def support(self, net):
        """The leaves that a net reads."""
        if net in self.supports:
            return self.supports[net]
        leaf = self.leaf(net)
        if leaf is not None:
            result = frozenset((leaf,))
        else:
            cell, _ = self.netlist.driver[net]
            result = frozenset().union(*(self.support(source) for _, source in self.inputs(cell)))
        self.supports[net] = result
        return result

    def clock(self, net):
        """The port or clock gate behind a clock net."""
        while net not in self.netlist.inputs and net in self.netlist.driver:
            cell, pin = self.netlist.driver[net]
            master = self.netlist.cells[cell][0]
            if kind(master) == "buffer" or function(master).startswith(("INV", "CKINV")):
                net = self.inputs(cell)[0][1]
            else:
                return f"{cell}/{pin}"
        return net

    def endpoints(self):
        """Every register's next state and clock, every macro and clock gate input, every output."""
        result = {}
        for cell, (master, pins) in self.netlist.cells.items():
            if kind(master) == "register":
                result[f"register {base_name(cell)}"] = (
                    self.signature(pins["D"]) if "D" in pins else "open", self.clock(pins["CLK"]))
            elif kind(master) in ("gate", "macro"):
                for pin, net in self.inputs(cell):
                    if pin not in ("clk", "CLK"):
                        result[f"pin {cell}/{pin}"] = (self.signature(net), "")
        for port in self.netlist.outputs:
            result[f"port {port}"] = (self.signature(port), "")
        return result


class Simulation:
    """Values of every net under the same random patterns at equally named leaves."""

    def __init__(self, netlist, cones, functions, width):
        self.netlist = netlist
        self.cones = cones
        self.functions = functions
        self.mask = (1 << width) - 1
        self.width = width
        self.memo = {}
        self.registers = {base_name(cell): cell for cell, (master, _) in netlist.cells.items()
                          if kind(master) == "register"}

    def leaf_value(self, leaf):
        # Each block of patterns holds the leaves at another density of ones, so that wide
        # AND and OR terms switch as well.
        seed = int.from_bytes(hashlib.blake2b(leaf.encode(), digest_size=8).digest(), "big")
        draw = random.Random(seed)
        block = self.width // len(DENSITIES)
        value = 0
        for index, (words, high) in enumerate(DENSITIES):
            bits = (1 << block) - 1
            for _ in range(words):
                bits &= draw.getrandbits(block)
            if high:
                bits ^= (1 << block) - 1
            value |= bits << (index * block)
        return value

    def value(self, net):
        if net in self.memo:
            return self.memo[net]
        leaf = self.cones.leaf(net)
        if leaf == "undriven":
            result = 0
        elif leaf is not None:
            result = self.leaf_value(leaf)
        else:
            cell, pin = self.netlist.driver[net]
            master = self.netlist.cells[cell][0]
            name = function(master)
            if name.startswith("TIEHI"):
                result = self.mask
            elif name.startswith("TIELO"):
                result = 0
            else:
                if master not in self.functions or pin not in self.functions[master]:
                    sys.exit(f"no Liberty function for {master}/{pin}")
                inputs = {source_pin: self.value(source) for source_pin, source in self.cones.inputs(cell)}
                result = eval(self.functions[master][pin], {}, inputs) & self.mask
        self.memo[net] = result
        return result

    def endpoint(self, key):
        what, name = key.split(" ", 1)
        if what == "register":
            cell = self.registers[name]
            return self.value(self.netlist.cells[cell][1].get("D", ""))
        if what == "pin":
            cell, pin = name.rsplit("/", 1)
            return self.value(self.netlist.cells[cell][1][pin])
        return self.value(name)


def module_of(endpoint):
    name = endpoint.split(" ", 1)[1]
    return name.split(".")[0] if "." in name else "(top)"


def compare(released, new):
    changed = sorted(key for key in released.keys() & new.keys() if released[key] != new[key])
    added = sorted(new.keys() - released.keys())
    removed = sorted(released.keys() - new.keys())
    return changed, added, removed


def read_list(path):
    names = []
    with open(path) as handle:
        for line in handle:
            name = line.split("#")[0].strip()
            if name:
                names.append(name)
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--layout")
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--libs", required=True)
    parser.add_argument("--registers")
    parser.add_argument("--fresh", default="")
    parser.add_argument("--patterns", type=int, default=18432)
    parser.add_argument("--report")
    parser.add_argument("--out")
    parser.add_argument("--prefix", default="eco1", help="start of the new cells' and nets' names")
    options = parser.parse_args()
    prefix = options.prefix

    directions, widths = read_directions(options.lefs.split())
    libs = options.libs.split()
    functions = read_functions([path for path in libs if "_RVT_" in path] or libs)
    for vt in ("L", "SL"):
        for cell, pins in list(functions.items()):
            if cell.endswith("_R"):
                functions.setdefault(cell[:-1] + vt, pins)
    released = Netlist(options.released, directions, widths)
    new = Netlist(options.new, directions, widths)
    released_cones = Cones(released)
    new_cones = Cones(new)
    released_ends = released_cones.endpoints()
    new_ends = new_cones.endpoints()
    changed, added, removed = compare(released_ends, new_ends)

    # structural differences split by random simulation: a cone that simulates alike is
    # taken as restructured by synthesis, and only the equivalence proof settles it
    released_values = Simulation(released, released_cones, functions, options.patterns)
    new_values = Simulation(new, new_cones, functions, options.patterns)
    differs = [key for key in changed
               if released_ends[key][1] != new_ends[key][1]
               or released_values.endpoint(key) != new_values.endpoint(key)]
    restructured = sorted(set(changed) - set(differs))

    lines = []
    counts = Counter()
    for label, keys in (("differs", differs), ("restructured", restructured), ("new", added), ("removed", removed)):
        for key in keys:
            counts[(label, key.split(" ")[0], module_of(key))] += 1
            lines.append(f"{label} {key}")
    registers = sum(1 for key in new_ends if key.startswith("register "))
    summary = [f"{len(released.cells)} cells in {options.released}, {len(new.cells)} in {options.new}",
               f"{len(new_ends)} endpoints, {registers} of them registers; {len(changed)} cones differ in structure, "
               f"{len(differs)} of them in {options.patterns} random patterns"]
    for (label, what, module), count in sorted(counts.items()):
        summary.append(f"{label:13s} {what:9s} {module:24s} {count:6d}")
    if options.report:
        with open(options.report, "w") as handle:
            handle.write("\n".join(summary + [""] + lines) + "\n")
    print("\n".join(summary))
    if not options.out:
        return

    # targets: the hand-kept list, which must hold every register that simulates otherwise and
    # no register whose cone is the same
    if not options.registers:
        sys.exit("no list of changed registers")
    listed = read_list(options.registers)
    label_of = {}
    for label, keys in (("changed", differs + restructured), ("new", added), ("removed", removed)):
        for key in keys:
            if key.startswith("register "):
                label_of[key.split(" ", 1)[1]] = label
    problems = [f"{name} is listed, but its cone is the released one" for name in listed if name not in label_of]
    problems += [f"{key.split(' ', 1)[1]} is not listed, but it is {label}"
                 for label, keys in (("different in simulation", differs), ("new", added), ("removed", removed))
                 for key in keys if key.startswith("register ") and key.split(" ", 1)[1] not in listed]
    others = [key for key in differs + added + removed if not key.startswith("register ")]
    problems += [f"{key} differs, and the ECO rebuilds only register cones" for key in others]
    problems += [f"{name} changes its clock" for name in listed
                 if label_of.get(name) == "changed"
                 and released_ends[f"register {name}"][1] != new_ends[f"register {name}"][1]]
    for problem in problems:
        print(f"{options.registers}: {problem}")
    if problems:
        sys.exit(f"{len(problems)} problems with {options.registers}")
    targets = {name: label_of[name] for name in listed}

    # Released nets that carry a cone's signal already are taken at their driver. Their
    # signatures come from the routed netlist, because the release's repairs rebuffered nets
    # with inverters, so a net of the synthesized netlist may hold the complement there.
    layout = Netlist(options.layout, directions, widths)
    layout_cones = Cones(layout)
    reusable = {}
    for net, (cell, _) in layout.driver.items():
        if kind(layout.cells[cell][0]) == "logic" and net not in layout.outputs:
            reusable.setdefault(layout_cones.signature(net), net)

    # Synthesis restructures the whole netlist at any change, so a cone seldom meets the
    # release's structure where it reaches unchanged logic, such as the scheduler copies'
    # sector-mask reads. A net is therefore also taken where it computes the same function
    # in the random patterns; the equivalence proof of the ECO's netlist stands behind it.
    # A match must also read the same leaves, because a rare term, such as the self-test's
    # injection behind a decoded sequencer state, can hide in random patterns.
    layout_values = Simulation(layout, layout_cones, functions, options.patterns)
    by_value = {}
    for net, (cell, _) in layout.driver.items():
        if kind(layout.cells[cell][0]) in ("logic", "buffer") and net not in layout.outputs:
            value = layout_values.value(net)
            if value not in (0, layout_values.mask):
                by_value.setdefault((value, layout_cones.support(net)), net)

    # Registers named with --fresh take their whole cone from the new netlist, with no
    # released net inside it, so that the layout holds synthesis's own structure there.
    new_registers = {base_name(cell): cell for cell, (master, _) in new.cells.items() if kind(master) == "register"}
    fresh = set()
    pending = [new.cells[new_registers[name]][1]["D"] for name in options.fresh.split(",") if name]
    while pending:
        net = pending.pop()
        if net in fresh or new_cones.leaf(net) is not None:
            continue
        fresh.add(net)
        pending.extend(source for _, source in new_cones.inputs(new.driver[net][0]))

    # cones of the targets in the new netlist, down to leaves and reusable nets
    new_cells = {}
    signals = {}

    def signal(net):
        if net in signals:
            return signals[net]
        leaf = new_cones.leaf(net)
        if leaf is not None:
            result = leaf
        elif net in fresh:
            result = None
        elif new_cones.signature(net) in reusable:
            result = f"net:{reusable[new_cones.signature(net)]}"
        elif (new_values.value(net), new_cones.support(net)) in by_value:
            result = f"net:{by_value[(new_values.value(net), new_cones.support(net))]}"
        else:
            result = None
        if result is None:
            cell, _ = new.driver[net]
            result = f"new:{prefix}_net{net}"
            signals[net] = result
            master, pins = new.cells[cell]
            connections = []
            for pin, source in sorted(pins.items()):
                if directions[master].get(pin) == "OUTPUT":
                    connections += [pin, signal(source) if source == net else f"new:{prefix}_net{source}"]
                else:
                    connections += [pin, signal(source)]
            new_cells[cell] = (f"{prefix}{cell}" if cell.startswith("_") else f"{prefix}_{cell}", master, connections)
        signals[net] = result
        return result

    released_registers = {base_name(cell): cell for cell, (master, _) in released.cells.items()
                          if kind(master) == "register"}
    records = []
    for name in sorted(targets):
        label = targets[name]
        if label == "removed":
            records.append(["removed", released_registers[name], "", "", ""])
            continue
        cell = new_registers[name]
        master, pins = new.cells[cell]
        d_signal = signal(pins["D"])
        if label == "changed":
            records.append(["changed", released_registers[name], master, "", d_signal])
        else:
            records.append(["new", cell, master, new_cones.clock(pins["CLK"]), d_signal])

    reused = sorted({value for value in signals.values() if value.startswith("net:")})
    print(f"targets: {sum(1 for r in records if r[0] == 'changed')} changed, "
          f"{sum(1 for r in records if r[0] == 'new')} new, {sum(1 for r in records if r[0] == 'removed')} removed "
          f"registers; {len(new_cells)} cells to build, {len(reused)} released nets reused")
    if options.out:
        with open(options.out, "w") as handle:
            target = "eco" if prefix == "eco1" else prefix
            handle.write(f"# written by scripts/eco_cones.py from {options.new} (make {target}-cones), do not edit\n")
            handle.write("set eco_registers {\n")
            for record in records:
                handle.write("  {" + " ".join("{" + field + "}" for field in record) + "}\n")
            handle.write("}\n\nset eco_cells {\n")
            for cell in sorted(new_cells):
                name, master, connections = new_cells[cell]
                handle.write("  {{%s} %s {%s}}\n" % (name, master, " ".join("{" + c + "}" for c in connections)))
            handle.write("}\n")


def run(status):
    try:
        main()
    except SystemExit as stop:
        if stop.code not in (None, 0):
            print(stop.code if isinstance(stop.code, str) else "stopped", file=sys.stderr)
            status.append(1)
    except BaseException:
        traceback.print_exc()
        status.append(1)


if __name__ == "__main__":
    # cones are followed by recursion, deeper than the default stack allows
    sys.setrecursionlimit(1000000)
    threading.stack_size(1 << 29)
    status = []
    worker = threading.Thread(target=run, args=(status,))
    worker.start()
    worker.join()
    sys.exit(1 if status else 0)
