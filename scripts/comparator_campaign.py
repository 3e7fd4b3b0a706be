#!/usr/bin/env python3
"""usage: comparator_campaign.py --netlist FILE [--design FILE] [--out DIR] [--safe FILE] [--sites REGEX] [--jobs N] [--requests N] [--traces DIR] [--registers LIST] [--outputs LIST]

Stuck-at 0 and 1 on every cell output of the lockstep comparator, in the synthesized
netlist of module dfe_lockstep. Exit 0 when no fault is latent or unmodelled, 1 when
some are or the safe list is contradicted, 2 when the campaign cannot run.

--registers adds the D cones of further registers of the module to the fault list, and
--outputs the cones of module outputs, each a comma-separated list of names.
"""

import argparse
import collections
import gzip
import glob
import json
import multiprocessing
import os
import re
import subprocess
import sys
import time
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELLS = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
LIBERTY = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
MODULE = "dfe_lockstep"
SAFE_LIST = os.path.join(ROOT, "tests", "cases", "comparator_campaign", "safe_faults.toml")
RECORDER = os.path.join(ROOT, "tests", "comparator_trace.sv")
ME = "scripts/comparator_campaign.py"

# registers whose D cones make up the comparator, alarm register first
TARGETS = ("fault_q", "group_q", "parity_group_q", "pat_fail_q")
OUTPUT_TARGETS = ()
ALARM = "fault_q"
ALARM_PORT = "fault_lockstep"
FAIL_PORT = "pat_fail"

# bench runs
TRAFFIC_SEEDS = (1, 2, 3, 4)
RUN_SECONDS = 600


class CannotRun(Exception):
    pass


def give_up(message):
    print(f"FAIL comparator campaign: {message}")
    sys.exit(2)


# liberty

def liberty_cells(wanted):
    """Pin directions, output functions and flop groups of the wanted cells, from the TT libraries."""
    files = sorted(glob.glob(os.path.join(LIBERTY, "*_TT_*.lib*")))
    files = [f for f in files if "FAKE" not in f]
    if not files:
        raise CannotRun(f"no Liberty files in {LIBERTY}")
    token = re.compile(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)|\bpin\s*\(\s*\"?(\w+)\"?\s*\)|\bdirection\s*:\s*(\w+)"
                       r"|\bfunction\s*:\s*\"([^\"]*)\"|\b(ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)"
                       r"|\bnext_state\s*:\s*\"([^\"]*)\"|\bclocked_on\s*:\s*\"([^\"]*)\"|\bstatetable\b")
    cells = {}
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = None
        pin = None
        for m in token.finditer(text):
            if m.group(1):
                cell = m.group(1) if m.group(1) in wanted else None
                pin = None
                if cell:
                    cells[cell] = {"inputs": [], "outputs": {}, "ff": None, "latch": False, "pins": {}}
            elif cell is None:
                continue
            elif m.group(2):
                pin = m.group(2)
            elif m.group(3) and pin:
                cells[cell]["pins"][pin] = m.group(3)
                if m.group(3) == "input":
                    cells[cell]["inputs"].append(pin)
            elif m.group(4) is not None and pin:
                cells[cell]["outputs"][pin] = m.group(4)
            elif m.group(5):
                if m.group(5) == "latch":
                    cells[cell]["latch"] = True
                else:
                    cells[cell]["ff"] = {"state": m.group(6), "inverse": m.group(7)}
                pin = None
            elif m.group(8) is not None and cells[cell]["ff"]:
                cells[cell]["ff"]["next"] = m.group(8)
            elif m.group(9) is not None and cells[cell]["ff"]:
                cells[cell]["ff"]["clock"] = m.group(9)
            elif m.group(0) == "statetable":
                cells[cell]["latch"] = True
    missing = sorted(set(wanted) - set(cells))
    if missing:
        raise CannotRun(f"no Liberty cell for {', '.join(missing[:5])}")
    return cells


def parse_function(text):
    """A Liberty function as a tree: ('var', name), ('const', 0/1), ('not', x), ('and'|'or'|'xor', [x...])."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&+|^]", text)
    if re.sub(r"[A-Za-z_]\w*|[01]|[!'()*&+|^]|\s", "", text):
        raise CannotRun(f"cannot read function {text}")
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "(":
            node = either()
            if take() != ")":
                raise CannotRun(f"unbalanced function {text}")
        elif token == "!":
            node = ("not", primary())
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise CannotRun(f"cannot read function {text}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def both():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("(", "!") or re.match(r"[A-Za-z_01]", peek()))):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def exclusive():
        terms = [both()]
        while peek() == "^":
            take()
            terms.append(both())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def either():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("or", terms)

    node = either()
    if position[0] != len(tokens):
        raise CannotRun(f"trailing tokens in function {text}")
    return node


def variables(node):
    if node[0] == "var":
        return {node[1]}
    if node[0] == "const":
        return set()
    if node[0] == "not":
        return variables(node[1])
    return set().union(*(variables(n) for n in node[1]))


def python_of(node, names):
    kind = node[0]
    if kind == "var":
        return names[node[1]]
    if kind == "const":
        return "-1" if node[1] else "0"
    if kind == "not":
        return f"~{python_of(node[1], names)}"
    glue = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + glue.join(python_of(n, names) for n in node[1]) + ")"


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    parts = [evaluate(n, values) for n in node[1]]
    if kind == "and":
        return int(all(parts))
    if kind == "or":
        return int(any(parts))
    return sum(parts) % 2


# netlist

def read_module(path, module):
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
    for kind, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                                            body, re.M):
        for name in names.split(","):
            ports[name.strip()] = (kind, int(msb) if msb else None, int(lsb) if lsb else None)
    if any(kind == "inout" for kind, _, _ in ports.values()):
        raise CannotRun(f"module {module} has an inout port")
    if re.search(r"^\s*assign\b", body, re.M):
        raise CannotRun(f"module {module} has assign statements, which this reader does not take")
    instances = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
    for cell, name, connections in pattern.findall(body):
        if cell in ("input", "output", "wire", "inout", "reg"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
            pins[pin] = net
        instances.append({"cell": cell, "name": name[1:] if name.startswith("\\") else name, "pins": pins})
    leftover = pattern.sub("", body)
    leftover = re.sub(r"^\s*(input|output|inout|wire|reg)\b[^;]*;", "", leftover, flags=re.M)
    if leftover.strip():
        raise CannotRun(f"unread text in module {module}: {leftover.strip()[:80]}")
    return ports, instances


def port_bits(ports, kind):
    bits = []
    for name, (direction, msb, lsb) in ports.items():
        if direction != kind:
            continue
        if msb is None:
            bits.append((name, None))
        else:
            bits += [(name, i) for i in range(min(msb, lsb), max(msb, lsb) + 1)]
    return bits


def bit_name(name, index):
    return name if index is None else f"{name}[{index}]"


def register_of(instance):
    """RTL register name and bit of a flop instance, such as group_q and 3 of group_q[3]$_DFF_P_."""
    name = instance.split("$")[0]
    m = re.fullmatch(r"(.+?)((?:\[\d+\])*)", name)
    return m.group(1), m.group(2)


class Model:
    def __init__(self, netlist, module):
        self.ports, instances = read_module(netlist, module)
        self.cells = liberty_cells({i["cell"] for i in instances})
        self.inputs = [b for b in port_bits(self.ports, "input")]
        self.outputs = [b for b in port_bits(self.ports, "output")]
        self.driver = {}
        self.flops = []
        self.gates = []
        clock_nets = set()
        for instance in instances:
            cell = self.cells[instance["cell"]]
            if cell["latch"]:
                raise CannotRun(f"latch {instance['name']} ({instance['cell']})")
            for pin in instance["pins"]:
                if pin not in cell["pins"]:
                    raise CannotRun(f"{instance['name']}: pin {pin} not in {instance['cell']}")
            outputs = {p: instance["pins"][p] for p in cell["outputs"] if instance["pins"].get(p)}
            entry = {"name": instance["name"], "cell": instance["cell"], "pins": instance["pins"], "outputs": outputs}
            if cell["ff"]:
                ff = cell["ff"]
                clock = parse_function(ff["clock"])
                if clock[0] != "var":
                    raise CannotRun(f"{instance['name']}: clock {ff['clock']}")
                clock_nets.add(instance["pins"].get(clock[1]))
                entry["next"] = parse_function(ff["next"])
                entry["state"] = ff["state"]
                entry["inverse"] = ff["inverse"]
                entry["register"], entry["bits"] = register_of(instance["name"])
                self.flops.append(entry)
            else:
                self.gates.append(entry)
            for pin, net in outputs.items():
                if net in self.driver:
                    raise CannotRun(f"net {net} has two drivers")
                if re.fullmatch(r"\d+'[bhd]\w+", net):
                    raise CannotRun(f"{instance['name']} drives the constant {net}")
                self.driver[net] = (entry, pin)
        if clock_nets != {"clk"}:
            raise CannotRun(f"flops clocked by {sorted(str(n) for n in clock_nets)}, not clk alone")
        self.input_nets = {bit_name(n, i) for n, i in self.inputs}
        for name, index in self.outputs:
            net = bit_name(name, index)
            if net not in self.driver and net not in self.input_nets:
                raise CannotRun(f"output {net} has no driver")
        for entry in self.gates + self.flops:
            for pin, net in entry["pins"].items():
                if self.cells[entry["cell"]]["pins"].get(pin) == "input" and not self.known(net):
                    raise CannotRun(f"{entry['name']}.{pin} reads {net}, which nothing drives")
        self.order_gates()

    def known(self, net):
        return net in self.driver or net in self.input_nets or net in ("1'b0", "1'b1")

    def gate_inputs(self, entry):
        cell = self.cells[entry["cell"]]
        return [entry["pins"][p] for p in cell["inputs"] if p in entry["pins"]]

    def order_gates(self):
        """Gates in evaluation order; a combinational loop cannot run."""
        placed = set(self.input_nets) | {"1'b0", "1'b1"}
        for flop in self.flops:
            placed.update(flop["outputs"].values())
        waiting = {}
        count = {}
        ready = []
        for index, gate in enumerate(self.gates):
            needed = {n for n in self.gate_inputs(gate) if n not in placed}
            count[index] = len(needed)
            for net in needed:
                waiting.setdefault(net, []).append(index)
            if not needed:
                ready.append(index)
        order = []
        while ready:
            index = ready.pop()
            order.append(self.gates[index])
            for net in self.gates[index]["outputs"].values():
                for other in waiting.pop(net, []):
                    count[other] -= 1
                    if count[other] == 0:
                        ready.append(other)
        if len(order) != len(self.gates):
            raise CannotRun(f"{len(self.gates) - len(order)} gates in combinational loops")
        self.gates = order


# fault list

def fault_sites(model):
    """Every output pin of every gate in the D cones of the target registers, with its labels."""
    readers = collections.defaultdict(list)
    for gate in model.gates:
        for net in model.gate_inputs(gate):
            readers[net].append(gate)
    target_flops = [f for f in model.flops if f["register"] in TARGETS]
    found = {t: [f for f in target_flops if f["register"] == t] for t in TARGETS}
    output_nets = {}
    for name, index in model.outputs:
        output_nets.setdefault(name, []).append(bit_name(name, index))
    for target, flops in found.items():
        if flops:
            continue
        if target not in OUTPUT_TARGETS or target not in output_nets:
            raise CannotRun(f"no register or output {target} in module {MODULE}")
        found[target] = [{"register": target, "pins": {"D": net}, "outputs": {}} for net in output_nets[target]]

    def cone(nets):
        seen_nets = set()
        gates = {}
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen_nets:
                continue
            seen_nets.add(net)
            driver = model.driver.get(net)
            if driver and "next" not in driver[0]:
                gates[(driver[0]["name"], driver[1])] = driver[0]
                stack.extend(model.gate_inputs(driver[0]))
        return gates, seen_nets

    reach = collections.defaultdict(set)
    gate_of = {}
    for target in TARGETS:
        for flop in found[target]:
            gates, _ = cone([flop["pins"]["D"]])
            gate_of.update(gates)
            for key in gates:
                reach[key].add(target)

    # which targets each target register feeds through its own output, for the alarm label
    feeds = {t: set() for t in TARGETS}
    for target in TARGETS:
        for flop in found[target]:
            stack = list(flop["outputs"].values())
            seen = set()
            while stack:
                net = stack.pop()
                if net in seen:
                    continue
                seen.add(net)
                for gate in readers[net]:
                    stack.extend(gate["outputs"].values())
            for other in TARGETS:
                if any(f["pins"]["D"] in seen for f in found[other]):
                    feeds[target].add(other)
    closure = {}
    for target in TARGETS:
        reached = {target}
        stack = [target]
        while stack:
            for other in feeds[stack.pop()]:
                if other not in reached:
                    reached.add(other)
                    stack.append(other)
        closure[target] = reached

    flop_of_net = {}
    for flop in model.flops:
        for net in flop["outputs"].values():
            flop_of_net[net] = flop
    sites = []
    for name, pin in sorted(reach):
        gate = gate_of[(name, pin)]
        _, nets = cone([gate["outputs"][pin]])
        sources = set()
        for net in nets:
            if net in model.input_nets:
                sources.add(net)
            elif net in flop_of_net:
                sources.add(flop_of_net[net]["register"] + flop_of_net[net]["bits"])
        targets = sorted(reach[(name, pin)], key=TARGETS.index)
        alarm = any(ALARM in closure[t] for t in targets)
        sites.append({"site": f"{name}/{pin}", "instance": name, "cell": gate["cell"], "pin": pin,
                      "net": gate["outputs"][pin], "targets": targets, "alarm": alarm, "sources": sources})
    return sites, found


def part_of(site):
    """The comparator part of a site, from its targets and the sources of its cone."""
    static_bits = set()
    dynamic_bits = set()
    other = set()
    for source in site["sources"]:
        m = re.fullmatch(r"(main_static_state|check_static_state)\[(\d+)\]", source)
        if m:
            static_bits.add(int(m.group(2)))
            continue
        m = re.fullmatch(r"(check_dynamic_state|dynamic_late_q)\[(\d+)\]", source)
        if m:
            dynamic_bits.add(int(m.group(2)))
            continue
        other.add(re.sub(r"\[\d+\]", "", source))
    site["static_bits"] = static_bits
    site["dynamic_bits"] = dynamic_bits
    targets = set(site["targets"])
    if "group_q" in targets:
        if len(static_bits) + len(dynamic_bits) >= 2:
            return "OR trees"
        if static_bits:
            return "static compare"
        if dynamic_bits:
            return "dynamic compare"
        if other <= {"test_position_q", "compare_test", "rst_n"}:
            return "injection"
        return "mask"
    if "parity_group_q" in targets:
        return "parity"
    if ALARM in targets:
        return "alarm"
    return "fail terms"


def reached_outputs(model, sites):
    """Module outputs that each site reaches through any gates and flops."""
    readers = collections.defaultdict(list)
    for entry in model.gates + model.flops:
        for net in model.gate_inputs(entry):
            readers[net].append(entry)
    output_nets = {bit_name(n, i): n for n, i in model.outputs}
    result = {}
    for site in sites:
        stack = [site["net"]]
        seen = set()
        ports = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in output_nets:
                ports.add(output_nets[net])
            for entry in readers[net]:
                stack.extend(entry["outputs"].values())
        result[site["site"]] = ports
    return result


# traces

def design_sources(design_path):
    with open(design_path) as handle:
        design = json.load(handle)
    files = list(design["files"])
    with open(os.path.join(ROOT, "signoff", "dfe.toml"), "rb") as handle:
        config = tomllib.load(handle)
    for macro in config.get("macro", []):
        files += macro.get("model", [])
    bench = design["bench"]
    files += bench["files"]
    for path in files:
        if not os.path.isfile(os.path.join(ROOT, path)):
            raise CannotRun(f"no file {path} of {design_path}")
    return design["top"], bench["top"], files


def runs(requests):
    plan = [(f"workload_{seed}", "traffic", ["--seed", str(seed), "+test=workload", f"+requests={requests}"])
            for seed in TRAFFIC_SEEDS]
    plan += [(name, "traffic", ["--seed", "1", f"+test={name}"]) for name in ("order", "ecc", "backpressure")]
    plan += [("bist", "self-test", ["--seed", "1", "+test=bist"]), ("startup", "self-test", ["--seed", "1", "+test=startup"])]
    return plan


def record(job):
    name, plusargs, out, top, bench_top, files = job
    trace = os.path.join(out, "traces", f"{name}.trace")
    log = os.path.join(out, "traces", f"{name}.log")
    command = [os.path.join(ROOT, "tools", "sim.sh"), log, bench_top, "-c", CELLS] + files + [RECORDER] + plusargs + \
        [f"+comparator_trace={trace}"]
    environment = dict(os.environ, SIM_START="zeros", SIM_START_MODULE=top, SIM_THREADS="1",
                       SIM_TIMEOUT=str(RUN_SECONDS))
    began = time.time()
    try:
        status = subprocess.run(command, cwd=ROOT, env=environment, stdout=subprocess.DEVNULL,
                                stderr=subprocess.STDOUT, timeout=RUN_SECONDS + 60).returncode
    except subprocess.TimeoutExpired:
        return name, f"did not end within {RUN_SECONDS + 60} s", 0
    text = open(log).read() if os.path.isfile(log) else ""
    if status != 0 or "BENCH PASS" not in text:
        return name, f"ended with status {status} and no BENCH PASS, see {log}", 0
    return name, "", time.time() - began


def read_trace(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    fields = []
    data = None
    for number, line in enumerate(lines):
        if line.startswith("#") or not line:
            continue
        if line == "data":
            data = number + 1
            break
        kind, name, width = line.split()
        fields.append((kind, name, int(width)))
    if data is None:
        raise CannotRun(f"{path} has no data line")
    samples = []
    ended = False
    for line in lines[data:]:
        if not line:
            continue
        if line == "end":
            ended = True
            break
        values = line.split()
        if len(values) != len(fields):
            raise CannotRun(f"{path}: a line with {len(values)} values for {len(fields)} fields")
        try:
            samples.append([int(v, 16) for v in values])
        except ValueError:
            raise CannotRun(f"{path}: an unknown value at edge {len(samples)}")
    if not ended:
        raise CannotRun(f"{path} was cut short")
    return fields, samples


# simulation

def generate(model, sites):
    """Python source of one clock cycle of the module, every lane at once."""
    net_names = {}

    def name(net):
        if net == "1'b0":
            return "0"
        if net == "1'b1":
            return "-1"
        if net not in net_names:
            net_names[net] = f"n{len(net_names)}"
        return net_names[net]

    site_index = {s["net"]: i for i, s in enumerate(sites)}
    lines = ["def cycle(I, S, K):"]
    input_nets = [bit_name(n, i) for n, i in model.inputs]
    lines.append("  " + ", ".join(name(n) for n in input_nets) + ", = I" if input_nets else "  pass")
    lines.append("  " + "".join(f"k{i}, " for i in range(len(sites))) + "= K" if sites else "  pass")
    states = []
    for index, flop in enumerate(model.flops):
        state = f"s{index}"
        states.append(state)
        for pin, function in model.cells[flop["cell"]]["outputs"].items():
            if pin in flop["outputs"]:
                node = parse_function(function)
                names = {flop["state"]: state, flop["inverse"]: f"(~{state})"}
                lines.append(f"  {name(flop['outputs'][pin])} = {python_of(node, names)}")
    lines[3:3] = ["  " + ", ".join(states) + ", = S"] if states else []
    for gate in model.gates:
        cell = model.cells[gate["cell"]]
        names = {p: name(gate["pins"][p]) for p in cell["inputs"] if p in gate["pins"]}
        for pin, net in gate["outputs"].items():
            node = parse_function(cell["outputs"][pin])
            for variable in variables(node):
                if variable not in names:
                    raise CannotRun(f"{gate['name']}: function of {pin} reads {variable}, which is not connected")
            expression = python_of(node, names)
            if net in site_index:
                i = site_index[net]
                lines.append(f"  {name(net)} = ({expression}) & k{i}[0] | k{i}[1]")
            else:
                lines.append(f"  {name(net)} = {expression}")
    outputs = [name(bit_name(n, i)) for n, i in model.outputs]
    nexts = []
    for flop in model.flops:
        node = flop["next"]
        names = {p: name(flop["pins"][p]) for p in model.cells[flop["cell"]]["inputs"] if p in flop["pins"]}
        nexts.append(python_of(node, names))
    watched = [name(s["net"]) for s in sites]
    lines.append(f"  return ({', '.join(outputs)},), ({', '.join(nexts)},), ({', '.join(watched)},)")
    return "\n".join(lines) + "\n"


def initial_states(model):
    """Each flop as after capturing 0, the two-state start of the bench runs."""
    states = []
    for flop in model.flops:
        node = flop["next"]
        values = {v: 0 for v in variables(node)}
        states.append(-1 if evaluate(node, values) else 0)
    return states


CONTEXT = {}
PORT_WIDTHS = {}


def lanes_of(mask):
    lanes = []
    while mask:
        low = mask & -mask
        lanes.append(low.bit_length() - 1)
        mask ^= low
    return lanes


def simulate(job):
    """One trace through every lane: per lane the first detection or the first edge it leaves the model."""
    name, kind, trace_path = job
    model = CONTEXT["model"]
    cycle = CONTEXT["cycle"]
    count = CONTEXT["lanes"]
    everything = (1 << count) - 1
    fields, samples = read_trace(trace_path)
    began = time.time()

    # field layout against the module ports; a side output has no field of its own and is
    # checked against the output that it carries, if any
    sides = CONTEXT.get("sides", {})
    columns = {}
    position = {}
    for column, (field_kind, field_name, width) in enumerate(fields):
        position[field_name] = column
        columns[field_name] = (field_kind, width)
    for port, (direction, msb, lsb) in model.ports.items():
        if port == "clk" or port in sides:
            continue
        width = 1 if msb is None else abs(msb - lsb) + 1
        expected = "in" if direction == "input" else "out"
        if columns.get(port) != (expected, width):
            raise CannotRun(f"{trace_path}: port {port} is {columns.get(port)}, the netlist has {expected} {width}")
    for marker in ("collect", "start_request", "monitor_on", "lockstep_armed", "alarm_wait", "bench_rst_n"):
        if columns.get(marker, ("", 0))[0] != "mark":
            raise CannotRun(f"{trace_path}: no marker {marker}")
    input_spec = []
    for n, i in model.inputs:
        input_spec.append((position.get(n), 0 if i is None else i - min(model.ports[n][1], model.ports[n][2])))
    output_spec = []
    for n, i in model.outputs:
        if n in sides:
            carried = sides[n]
            if carried is None:
                output_spec.append((n, None, 0, 0))
            else:
                port, index, parity = carried
                msb, lsb = PORT_WIDTHS.get(port, (None, None))
                output_spec.append((n, position[port], 0 if index is None else index - min(msb, lsb), parity))
            continue
        output_spec.append((n, position[n], 0 if i is None else i - min(model.ports[n][1], model.ports[n][2]), 0))
    alarm_index = [k for k, spec in enumerate(output_spec) if spec[0] == ALARM_PORT]
    fail_index = [k for k, spec in enumerate(output_spec) if spec[0] == FAIL_PORT]
    other_index = [k for k, spec in enumerate(output_spec) if spec[0] not in (ALARM_PORT, FAIL_PORT)]
    marks = {m: position[m] for m in ("collect", "start_request", "monitor_on", "lockstep_armed", "alarm_wait", "bench_rst_n")}
    reset_column = position["rst_n"]
    input_columns = sorted({column for column, _ in input_spec if column is not None})

    state = list(CONTEXT["initial"])
    keys = CONTEXT["keys"]
    live = everything & ~1
    pending = 0
    outcome = {}
    seen = [0] * len(keys)
    previous_alarm = 0
    waited_before = 0
    wait_marked = 0
    previous_state = None
    reset_before = 1

    for edge, sample in enumerate(samples):
        values = tuple(-((sample[c] >> b) & 1) if c is not None else 0 for c, b in input_spec)
        outputs, following, site_values = cycle(values, state, keys)
        for i, v in enumerate(site_values):
            seen[i] |= 2 if v & 1 else 1

        # lane 0 against the RTL
        for k, (port, column, bit, parity) in enumerate(output_spec):
            if column is not None and (outputs[k] & 1) != ((sample[column] >> bit) & 1) ^ parity:
                raise CannotRun(f"{name}: at edge {edge} the netlist gives {port} bit {bit} = {outputs[k] & 1}, "
                                f"the RTL {((sample[column] >> bit) & 1) ^ parity}")

        def differs(k):
            v = outputs[k]
            return (v ^ -(v & 1)) & everything

        alarm = outputs[alarm_index[0]]
        alarm_lanes = differs(alarm_index[0])
        alarm_reference = alarm & 1
        risen = alarm & ~previous_alarm & everything
        fail_lanes = differs(fail_index[0])
        other_lanes = 0
        for k in other_index:
            if outputs[k] not in (0, -1):
                other_lanes |= differs(k)
        watched = sample[marks["monitor_on"]] and sample[marks["bench_rst_n"]] and not sample[marks["lockstep_armed"]]
        # the bench may clear its wait in the same edge as it sees the rise, so the edge after counts too
        waiting = sample[marks["alarm_wait"]] or wait_marked
        wait_marked = sample[marks["alarm_wait"]]

        # decided by the bench
        detected = {}
        if watched and not alarm_reference:
            detected["alarm while no injection is armed"] = risen & alarm_lanes
        if kind == "self-test" and sample[marks["collect"]]:
            detected["BIST result bit 19"] = fail_lanes
        if kind == "self-test" and sample[marks["start_request"]] and not alarm_reference:
            detected["BIST start refused by the alarm"] = alarm_lanes
        for reason, lanes in detected.items():
            for lane in lanes_of(lanes & live):
                outcome[lane] = ("detected", edge, reason)
            live &= ~lanes

        # the bench waits for the alarm to rise after an injection, and a lane that gives no rise keeps it waiting
        if waiting and not waited_before and not alarm_reference:
            held = alarm_lanes & live
            pending |= held
            live &= ~held
        if waiting and not alarm_reference:
            early = risen & live
            for lane in lanes_of(early):
                outcome[lane] = ("unmodelled", edge, "alarm before the RTL's while the bench waits")
            live &= ~early
        if waiting and alarm_reference:
            missing = alarm_lanes & live
            pending |= missing
            live &= ~missing
        if pending:
            for lane in lanes_of(pending & risen):
                outcome[lane] = ("unmodelled", edge, "alarm later than the RTL's")
                pending &= ~(1 << lane)
            for lane in lanes_of(pending & other_lanes):
                outcome[lane] = ("unmodelled", edge, "copy inputs differ while the bench waits for the alarm")
                pending &= ~(1 << lane)
            if pending and reset_before and not sample[reset_column]:
                settled = pending if edge >= 2 and previous_state is not None else 0
                if settled and any(samples[edge - 1][c] != samples[edge - 2][c] for c in input_columns):
                    settled = 0
                for now, before in zip(state, previous_state or ()):
                    if not settled:
                        break
                    settled &= ~((now ^ before) & everything)
                for lane in lanes_of(settled):
                    outcome[lane] = ("detected", edge, "no alarm rise for the bench's wait, the module settled")
                for lane in lanes_of(pending & ~settled):
                    outcome[lane] = ("unmodelled", edge, "no alarm rise by the core reset, the module not settled")
                pending = 0

        if other_lanes & live:
            for lane in lanes_of(other_lanes & live):
                ports = [output_spec[k][0] for k in other_index if differs(k) >> lane & 1]
                outcome[lane] = ("unmodelled", edge, f"output {ports[0]} differs")
            live &= ~other_lanes

        waited_before = waiting
        previous_alarm = alarm
        reset_before = sample[reset_column]
        previous_state = state
        state = list(following)

    for lane in lanes_of(pending):
        outcome[lane] = ("unmodelled", len(samples), "no alarm rise by the end of the run")
    return name, kind, outcome, len(samples), time.time() - began, seen


# safe list

def ranges(bits):
    spans = []
    for bit in sorted(bits):
        if spans and bit == spans[-1][1] + 1:
            spans[-1][1] = bit
        else:
            spans.append([bit, bit])
    return ", ".join(str(a) if a == b else f"{a}-{b}" for a, b in spans)


def load_safe(path):
    try:
        with open(path, "rb") as handle:
            rows = tomllib.load(handle).get("derivation", [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CannotRun(f"the safe list {path} cannot be read: {error}")
    shapes = ({"name", "outputs", "values", "reason"},
              {"name", "check", "differences", "quiet", "reset", "test", "values", "reason"})
    for row in rows:
        shape = next((k for k in shapes if set(row) == k), None)
        if shape is None or not str(row["reason"]).strip() or not row["values"] or \
                not set(row["values"]) <= {0, 1} or ("outputs" in row and not row["outputs"]) or \
                ("check" in row and (row["check"] != "window held open" or not row["quiet"])):
            raise CannotRun(f"a row of {path} needs exactly {' or '.join(', '.join(sorted(k)) for k in shapes)}, "
                            f"with check = \"window held open\": {row}")
    return rows


# window derivation

class Tables:
    """Truth tables of the cells' output functions, with three-valued evaluation and unateness."""

    def __init__(self, model):
        self.model = model
        self.tables = {}
        self.cache = {}

    def table(self, cell, pin, node=None):
        key = (cell, pin)
        if key not in self.tables:
            if node is None:
                node = parse_function(self.model.cells[cell]["outputs"][pin])
            names = sorted(variables(node))
            rows = [evaluate(node, {n: (row >> k) & 1 for k, n in enumerate(names)}) for row in range(1 << len(names))]
            unate = {}
            for k, n in enumerate(names):
                rising = all(rows[r] <= rows[r | 1 << k] for r in range(len(rows)) if not r >> k & 1)
                falling = all(rows[r] >= rows[r | 1 << k] for r in range(len(rows)) if not r >> k & 1)
                unate[n] = None if rising and falling else 1 if rising else -1 if falling else 0
            self.tables[key] = (names, rows, unate)
        return self.tables[key]

    def outcomes(self, cell, pin, fixed, free, node=None):
        """Output values for every value of the free pins, once for each value of the unknown fixed pins."""
        names, rows, _ = self.table(cell, pin, node)
        key = (cell, pin, tuple(fixed.get(n) for n in names), tuple(n in free for n in names))
        if key not in self.cache:
            open_bits = [k for k, n in enumerate(names) if n in free or fixed.get(n) is None]
            base = sum(1 << k for k, n in enumerate(names) if n not in free and fixed.get(n) == 1)
            free_bits = {k for k, n in enumerate(names) if n in free}
            groups = collections.defaultdict(set)
            for combination in range(1 << len(open_bits)):
                row = base
                for j, k in enumerate(open_bits):
                    row |= ((combination >> j) & 1) << k
                groups[row & ~sum(1 << k for k in free_bits)].add(rows[row])
            self.cache[key] = list(groups.values())
        return self.cache[key]

    def value(self, cell, pin, fixed, node=None):
        results = set().union(*self.outcomes(cell, pin, fixed, set(), node))
        return results.pop() if len(results) == 1 else None

    def depends(self, cell, pin, fixed, free):
        return any(len(values) > 1 for values in self.outcomes(cell, pin, fixed, free))


def three_valued(model, tables, forced=None, states=None):
    """Every net as 0, 1 or unknown (None), from the forced nets and flop states, all else unknown."""
    forced = forced or {}
    states = states or {}
    values = {"1'b0": 0, "1'b1": 1}
    for net in model.input_nets:
        values[net] = forced.get(net)
    for flop in model.flops:
        state = states.get(flop["name"])
        fixed = {flop["state"]: state, flop["inverse"]: None if state is None else 1 - state}
        for pin, net in flop["outputs"].items():
            values[net] = forced[net] if net in forced else tables.value(
                flop["cell"], pin, fixed, parse_function(model.cells[flop["cell"]]["outputs"][pin]))
    for gate in model.gates:
        fixed = {p: values[n] for p, n in gate["pins"].items() if n in values}
        for pin, net in gate["outputs"].items():
            values[net] = forced[net] if net in forced else tables.value(gate["cell"], pin, fixed)
    return values


class WindowCheck:
    """Proves, fault by fault, that a stuck value can only open the compare mask of the static positions.

    A fault (site, v) is proved when all of these hold:
    reach      the site's gates end at D pins of group_q and pat_fail_q only, at no output,
               and the site is neither a difference net nor drives one
    unate      every group_q D pin it reaches is unate in the site, rising when the site goes to v,
               and the pat_fail_q D pin, if reached, is unate in the site
    difference with every difference net at 0, no group_q D pin depends on the site
    operation  with the self-test input at 0, the pat_fail_q D pin does not depend on the site
    quiet      with the quiet registers at their reset values, the site is v or no D pin depends on it
    """

    def __init__(self, model, row):
        self.model = model
        self.row = row
        self.tables = Tables(model)
        self.index = {id(g): i for i, g in enumerate(model.gates)}
        self.readers = collections.defaultdict(list)
        for entry in model.gates + model.flops:
            for pin, net in entry["pins"].items():
                if model.cells[entry["cell"]]["pins"].get(pin) == "input":
                    self.readers[net].append((entry, pin))
        pattern = re.compile(rf"\\?{re.escape(row['differences'])}\[\d+\]")
        self.differences = {n for n in model.driver if pattern.fullmatch(n)}
        self.outputs = {bit_name(n, i) for n, i in model.outputs}
        self.problem = None
        if not self.differences:
            self.problem = f"no net {row['differences']}[N] in the netlist"
            return
        for name in (row["reset"], row["test"]):
            if name not in model.input_nets:
                self.problem = f"no input {name} of {MODULE}"
                return

        # reset values of the quiet registers, from their D cones with the reset asserted
        reset = three_valued(model, self.tables, {row["reset"]: 0})
        quiet = {}
        for flop in model.flops:
            if flop["register"] in row["quiet"]:
                fixed = {p: reset.get(n) for p, n in flop["pins"].items()}
                names = {p: fixed.get(p) for p in variables(flop["next"])}
                if None in names.values():
                    self.problem = f"flop {flop['name']} has no known reset value"
                    return
                quiet[flop["name"]] = evaluate(flop["next"], names)
        missing = set(row["quiet"]) - {f["register"] for f in model.flops}
        if missing:
            self.problem = f"no register {', '.join(sorted(missing))} in {MODULE}"
            return
        self.scenarios = {
            "difference": three_valued(model, self.tables, {n: 0 for n in self.differences}),
            "operation": three_valued(model, self.tables, {row["test"]: 0}),
            "quiet": three_valued(model, self.tables, states=quiet),
        }

    def cone(self, net):
        gates = {}
        ends = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for entry, pin in self.readers[current]:
                if "next" in entry:
                    ends.append((entry, pin))
                else:
                    gates[id(entry)] = entry
                    stack.extend(entry["outputs"].values())
        return sorted(gates.values(), key=lambda g: self.index[id(g)]), ends, seen

    def influenced(self, net, gates, values):
        reached = {net}
        for gate in gates:
            free = {p for p, n in gate["pins"].items() if n in reached}
            if not free:
                continue
            fixed = {p: values.get(n) for p, n in gate["pins"].items()}
            for pin, out in gate["outputs"].items():
                if self.tables.depends(gate["cell"], pin, fixed, free):
                    reached.add(out)
        return reached

    def polarity(self, net, gates):
        sign = {net: 1}
        for gate in gates:
            for pin, out in gate["outputs"].items():
                names, _, unate = self.tables.table(gate["cell"], pin)
                found = set()
                for name in names:
                    source = gate["pins"].get(name)
                    if source in sign and unate[name] is not None:
                        found.add(0 if sign[source] == 0 or unate[name] == 0 else sign[source] * unate[name])
                if found:
                    sign[out] = found.pop() if len(found) == 1 and 0 not in found else 0
        return sign

    def check(self, site):
        """The stuck values proved to only open the mask, or the first condition that fails."""
        if self.problem:
            return set(), self.problem
        net = site["net"]
        gates, ends, nets = self.cone(net)
        registers = {entry["register"] for entry, _ in ends}
        if net in self.differences or nets & self.differences:
            return set(), "reach: a difference net"
        if nets & self.outputs:
            return set(), "reach: an output"
        if any(pin != "D" for _, pin in ends) or not registers <= {"group_q", "pat_fail_q"} or "group_q" not in registers:
            return set(), "reach: " + ", ".join(sorted(registers - {"group_q", "pat_fail_q"}) or ["no group_q"])
        groups = {entry["pins"]["D"] for entry, _ in ends if entry["register"] == "group_q"}
        fails = {entry["pins"]["D"] for entry, _ in ends if entry["register"] == "pat_fail_q"}

        sign = self.polarity(net, gates)
        rising = {sign.get(d) for d in groups}
        if rising not in ({1}, {-1}) or any(sign.get(d) not in (1, -1) for d in fails):
            return set(), "unate: a binate path"
        value = 1 if rising == {1} else 0

        if self.influenced(net, gates, self.scenarios["difference"]) & groups:
            return set(), "difference: a group flag depends on the site with no difference"
        if self.influenced(net, gates, self.scenarios["operation"]) & fails:
            return set(), "operation: pat_fail depends on the site outside the self-test"
        quiet = self.scenarios["quiet"]
        if quiet.get(net) != value and self.influenced(net, gates, quiet) & (groups | fails):
            return set(), "quiet: the site acts with no write in flight"
        return {value}, "proved"


def add_targets(registers, outputs):
    """Further registers and module outputs whose cones join the fault list."""
    global TARGETS, OUTPUT_TARGETS
    extra = [name for name in registers.split(",") if name]
    ports = [name for name in outputs.split(",") if name]
    TARGETS = TARGETS + tuple(name for name in extra + ports if name not in TARGETS)
    OUTPUT_TARGETS = tuple(ports)


def main():
    parser = argparse.ArgumentParser(usage=__doc__.splitlines()[0][7:])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--design", default=os.path.join(ROOT, "grade", "design.json"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "comparator_campaign"))
    parser.add_argument("--safe", default=SAFE_LIST)
    parser.add_argument("--sites")
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("JOBS", "6")))
    parser.add_argument("--requests", type=int, default=2000)
    parser.add_argument("--traces")
    parser.add_argument("--registers", default="")
    parser.add_argument("--outputs", default="")
    args = parser.parse_args()
    add_targets(args.registers, args.outputs)
    out = os.path.abspath(args.out)
    os.makedirs(os.path.join(out, "traces"), exist_ok=True)
    began = time.time()
    try:
        summary = campaign(args, out)
    except CannotRun as error:
        give_up(str(error))
    except Exception as error:
        give_up(f"{type(error).__name__}: {error}")
    print(f"seconds: total {time.time() - began:.0f}")
    sys.exit(summary)


def campaign(args, out):
    safe = load_safe(os.path.abspath(args.safe))
    if not os.path.isfile(args.netlist):
        raise CannotRun(f"no netlist {args.netlist}")
    design = os.path.abspath(args.design)
    if not os.path.isfile(design):
        raise CannotRun(f"no design description {args.design}")
    timing = {}

    # model and fault list
    phase = time.time()
    model = Model(args.netlist, MODULE)
    PORT_WIDTHS.update({name: (msb, lsb) for name, (_, msb, lsb) in model.ports.items() if msb is not None})
    sites, found = fault_sites(model)
    outputs_of = reached_outputs(model, sites)
    for site in sites:
        site["part"] = part_of(site)
        site["outputs"] = sorted(outputs_of[site["site"]])
    proved = {}
    notes = []
    inapplicable = set()
    for row in safe:
        if "check" not in row:
            continue
        checker = WindowCheck(model, row)
        if checker.problem and checker.problem.startswith("no net "):
            # a netlist without the kept difference nets, such as the grade's, selects
            # nothing, which only leaves more faults latent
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

    # a derivation that selects no fault of the whole list is stale
    stale = [r["name"] for r in safe if r["name"] not in inapplicable and
             (proved.get(r["name"]) == 0 if "check" in r else
              not any(sorted(r["outputs"]) == s["outputs"] for s in sites))]
    if args.sites:
        sites = [s for s in sites if re.search(args.sites, s["site"])]
        if not sites:
            raise CannotRun(f"no site matches {args.sites}")
    timing["fault list"] = time.time() - phase
    with open(os.path.join(out, "faults.csv"), "w") as handle:
        handle.write(f"# generated by {ME} from {os.path.abspath(args.netlist)}, module {MODULE}\n")
        handle.write("site,cell,net,part,registers,alarm,outputs\n")
        for site in sites:
            handle.write(f"{site['site']},{site['cell']},{site['net']},{site['part']},{' '.join(site['targets'])},"
                         f"{'yes' if site['alarm'] else 'no'},{' '.join(site['outputs'])}\n")
    print(f"fault list: {len(sites)} sites, {2 * len(sites)} faults, in the D cones of "
          + ", ".join(f"{t} ({len(found[t])} flops)" for t in TARGETS))

    # stimulus
    phase = time.time()
    top, bench_top, files = design_sources(design)
    plan = runs(args.requests)
    if args.traces:
        trace_dir = os.path.abspath(args.traces)
    else:
        trace_dir = os.path.join(out, "traces")
        jobs = [(name, plusargs, out, top, bench_top, files) for name, _, plusargs in plan]
        with multiprocessing.Pool(min(args.jobs, len(jobs))) as pool:
            for name, error, seconds in pool.imap_unordered(record, jobs):
                if error:
                    raise CannotRun(f"bench run {name} {error}")
    timing["bench runs"] = time.time() - phase

    # lanes: 0 fault-free, then stuck at 0 and stuck at 1 of each site
    faults = [(site, value) for site in sites for value in (0, 1)]
    count = 1 + len(faults)
    keys = []
    for i, site in enumerate(sites):
        zero = 1 << (1 + 2 * i)
        one = 1 << (2 + 2 * i)
        keys.append((~zero, one))
    phase = time.time()
    source = generate(model, sites)
    namespace = {}
    exec(compile(source, "comparator_cycle", "exec"), namespace)
    CONTEXT.update(model=model, cycle=namespace["cycle"], lanes=count, keys=tuple(keys),
                   initial=initial_states(model))
    timing["model"] = time.time() - phase

    phase = time.time()
    jobs = [(name, kind, os.path.join(trace_dir, f"{name}.trace")) for name, kind, _ in plan]
    results = []
    with multiprocessing.get_context("fork").Pool(min(args.jobs, len(jobs))) as pool:
        for result in pool.imap_unordered(simulate_safely, jobs):
            if isinstance(result, str):
                raise CannotRun(result)
            results.append(result)
            print(f"run {result[0]}: {result[3]} edges, {result[4]:.0f} s")
    timing["gate simulation"] = time.time() - phase
    return classify(args, out, sites, faults, results, safe, stale, timing, notes)


def simulate_safely(job):
    try:
        return simulate(job)
    except CannotRun as error:
        return str(error)
    except Exception as error:
        return f"{job[0]}: {type(error).__name__}: {error}"


def classify(args, out, sites, faults, results, safe, stale, timing, notes):
    seen = [0] * len(sites)
    for result in results:
        for i, flags in enumerate(result[5]):
            seen[i] |= flags
    records = []
    for lane, (site, value) in enumerate(faults, start=1):
        record = {"site": site["site"], "value": value, "part": site["part"], "alarm": site["alarm"],
                  "outputs": site["outputs"], "traffic": "", "self-test": "", "unmodelled": ""}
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
        row = next((r for r in safe if value in r["values"] and
                    (value in site["proved"][r["name"]] if "check" in r else sorted(r["outputs"]) == site["outputs"])),
                   None)
        if record["traffic"]:
            record["class"] = "traffic alarm"
        elif record["self-test"]:
            record["class"] = "self-test"
        elif row:
            record["class"] = "safe"
            record["derivation"] = row["name"]
        elif record["unmodelled"]:
            record["class"] = "unmodelled"
        else:
            record["class"] = "latent"
        index = (lane - 1) // 2
        record["activated"] = bool(seen[index] & (1 if value else 2))
        if record["class"] == "safe":
            record["reason"] = f"derivation '{row['name']}'"
        if record["class"] == "latent":
            record["reason"] = ("activated, no difference reached the alarm or a collected BIST result"
                                if record["activated"] else f"not activated, the net is {value} in every edge of every run")
        records.append(record)


    with open(os.path.join(out, "results.csv"), "w") as handle:
        handle.write(f"# generated by {ME}\n")
        handle.write("site,value,part,alarm,class,activated,traffic,self_test,unmodelled,reason\n")
        for r in records:
            handle.write(f"{r['site']},{r['value']},{r['part']},{'yes' if r['alarm'] else 'no'},{r['class']},"
                         f"{'yes' if r['activated'] else 'no'},\"{r['traffic']}\",\"{r['self-test']}\","
                         f"\"{r['unmodelled']}\",\"{r.get('reason', '')}\"\n")

    classes = ("traffic alarm", "self-test", "safe", "unmodelled", "latent")
    parts = ("static compare", "dynamic compare", "mask", "injection", "OR trees", "parity", "fail terms", "alarm")
    table = collections.Counter((r["part"], r["class"]) for r in records)
    lines = [f"# generated by {ME}", f"netlist: {os.path.abspath(args.netlist)}, module {MODULE}",
             f"sites: {len(sites)}, faults: {len(records)}", ""]
    header = f"{'part':<16} {'faults':>7} " + " ".join(f"{c:>13}" for c in classes)
    lines.append(header)
    for part in parts + tuple(sorted({r['part'] for r in records} - set(parts))):
        total = sum(table[(part, c)] for c in classes)
        if total:
            lines.append(f"{part:<16} {total:>7} " + " ".join(f"{table[(part, c)]:>13}" for c in classes))
    lines.append(f"{'all':<16} {len(records):>7} " +
                 " ".join(f"{sum(1 for r in records if r['class'] == c):>13}" for c in classes))
    latent = [r for r in records if r["class"] == "latent"]
    unmodelled = [r for r in records if r["class"] == "unmodelled"]
    if latent:
        lines += ["", "latent faults by part and stuck value:"]
        for (part, value, reason), n in sorted(collections.Counter((r["part"], r["value"], r["reason"])
                                                                   for r in latent).items()):
            lines.append(f"  {part}, stuck at {value}: {n} ({reason})")
    if latent:
        by_site = {s["site"]: s for s in sites}
        for part, key, port in (("static compare", "static_bits", "main_static_state"),
                                ("dynamic compare", "dynamic_bits", "main_dynamic_state")):
            bits = set()
            for r in latent:
                if r["part"] == part:
                    bits |= by_site[r["site"]][key]
            if bits:
                width = abs(PORT_WIDTHS[port][0] - PORT_WIDTHS[port][1]) + 1
                lines.append(f"  {port} bits with a latent {part} fault: {len(bits)} of {width} ({ranges(bits)})")
    if unmodelled:
        lines += ["", "unmodelled faults by part and reason:"]
        reasons = collections.Counter((r["part"], re.sub(r"\d+", "N", r["unmodelled"].split(": ", 1)[1]))
                                      for r in unmodelled)
        for (part, reason), n in sorted(reasons.items()):
            lines.append(f"  {part}: {reason}: {n}")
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
        print(f"FAIL unmodelled: {len(unmodelled)} faults leave the recorded stimulus before they are decided")
        failed = 1
    if latent:
        print(f"FAIL latent: {len(latent)} of {len(records)} faults are latent, see {out}/results.csv")
        failed = 1
    if failed:
        print(f"FAIL comparator campaign: see {out}/summary.txt")
        return 1
    print(f"PASS comparator campaign: {len(records)} faults caught or shown safe")
    return 0


if __name__ == "__main__":
    main()
