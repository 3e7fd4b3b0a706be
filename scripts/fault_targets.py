#!/usr/bin/env python3
"""usage: fault_targets.py [--design FILE] OUT_DIR [RTL_FILE]...

The fault sites of the scheduler copies and the comparator, taken from the elaborated
RTL, and the injector that is bound into the testbench for them. FILE is a design
description shaped like design.json (the default), whose paths are taken from the
repository root. Each RTL_FILE stands in for the design file of the same name. Exit 2
if the design could not be elaborated.
"""

import argparse
import json
import os
import re
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# instances whose every flop is a fault site
SCOPES = ("u_sched_main", "u_sched_check", "u_lockstep")

# decoded per-entry control vectors of each scheduler copy
COMB_VECTORS = ("win", "rmw_read", "leave", "ins_sel", "rmw_done")

# registers of u_lockstep that are neither the comparator, the delay line nor the
# pattern's stand-in: the insert select ahead of the copy split and the injection
SINGLE = ("prefer_read_q", "fired_q", "flip_state_q")

# the checker's input delay line, run through the BIST like the comparator
DELAY_LINE = ("delay_mid_q", "delay_out_q")

# The back-end stand-in of the BIST pattern is held in reset outside the pattern and
# feeds both copies alike through the delay line. Its faults can only disturb the
# pattern, so they are judged by the BIST result alone.
ENVIRONMENT = ("env_lfsr_q", "env_cycle_q", "owed_write_q", "owed_read_q", "merge_fifo_q", "merge_head_q",
            "merge_tail_q", "merge_count_q", "merges_q", "full_cycles_q", "schedule_q")

# a register of two packed dimensions, whose single index selects a whole element
PACKED_2D = re.compile(r"\blogic\s*\[[^]]+\]\s*\[[^]]+\]\s*(\w+)\s*;")

FLOP_TYPES = re.compile(r"^\$(a|s|al)?dff(e|sr|sre|ce)?$|^\$sdffc?e$|^\$dlatch$")


def fail(message):
    print(f"FAIL fault targets: {message}")
    sys.exit(2)


def design_files(design, stand_ins):
    with open(design) as handle:
        files = json.load(handle)["files"]
    for replacement in stand_ins:
        names = [i for i, path in enumerate(files) if os.path.basename(path) == os.path.basename(replacement)]
        if not names:
            fail(f"{replacement} replaces no design file")
        for i in names:
            files[i] = replacement
    # the macros' own models, as the sign-off bench reads them
    with open(os.path.join(ROOT, "signoff", "dfe.toml"), "rb") as handle:
        config = tomllib.load(handle)
    for macro in config.get("macro", []):
        files += macro.get("model", [])
    for path in files:
        if not os.path.isfile(os.path.join(ROOT, path)):
            fail(f"no file {path}")
    return files


# The kit's cell models carry specify paths that the SystemVerilog front end refuses,
# so each cell that the RTL instantiates is read as an empty black box with its ports.
def cell_stubs(files, out_dir):
    library = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                           "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
    wanted = set()
    for path in files:
        with open(os.path.join(ROOT, path)) as handle:
            wanted.update(re.findall(r"\b(\w+_ASAP7_75t_\w+)\s+\w+\s*\(", handle.read()))
    stub = os.path.join(out_dir, "cell_stubs.v")
    if not wanted:
        open(stub, "w").close()
        return stub
    if not os.path.isfile(library):
        fail(f"no cell library {library}")
    text = open(library).read()
    lines = []
    for cell in sorted(wanted):
        match = re.search(rf"^module {cell}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
        if not match:
            fail(f"no model of cell {cell}")
        ports = [line.strip() for line in match.group(2).splitlines() if re.match(r"\s*(input|output)\b", line)]
        lines.append(f"module {cell} ({match.group(1).strip()});")
        lines.extend(f"  {port}" for port in ports)
        lines.append("endmodule")
    with open(stub, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return stub


# Macro models are simulation code, so the elaboration reads each as an empty module
# with the ports of its header.
def macro_stubs(files, out_dir):
    with open(os.path.join(ROOT, "signoff", "dfe.toml"), "rb") as handle:
        config = tomllib.load(handle)
    models = {path for macro in config.get("macro", []) for path in macro.get("model", [])}
    kept = []
    for path in files:
        if path not in models:
            kept.append(path)
            continue
        text = open(os.path.join(ROOT, path)).read()
        headers = re.findall(r"^module\s+\w+\s*\(.*?\);", text, re.S | re.M)
        if not headers:
            fail(f"no module header in {path}")
        stub = os.path.join(out_dir, "stub_" + os.path.basename(path))
        with open(stub, "w") as handle:
            handle.write("\n".join(header + "\nendmodule\n" for header in headers))
        kept.append(stub)
    return kept


def elaborate(files, out_dir):
    stub = cell_stubs(files, out_dir)
    files = macro_stubs(files, out_dir)
    netlist = os.path.join(out_dir, "elaborated.json")
    script = os.path.join(out_dir, "elaborate.ys")
    with open(script, "w") as handle:
        handle.write(f"read_slang --top dfe --keep-hierarchy --empty-blackboxes {' '.join(files)} {stub}\n")
        handle.write("hierarchy -top dfe\nproc\nopt_clean\n")
        handle.write(f"write_json {netlist}\n")
    log = os.path.join(out_dir, "elaborate.log")
    with open(log, "w") as handle:
        status = subprocess.run(["yosys", "-s", script], cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                env=dict(os.environ, TMPDIR="/tmp")).returncode
    if status != 0 or not os.path.isfile(netlist):
        fail(f"elaboration ended with status {status}, see {log}")
    with open(netlist) as handle:
        return json.load(handle)["modules"]


def net_slices(module):
    """Map each bit id to the (name, index, is_port) of every net that carries it."""
    ports = set(module.get("ports", {}))
    carriers = {}
    for name, net in module["netnames"].items():
        if name.startswith("$") or net.get("hide_name"):
            continue
        offset = net.get("offset", 0)
        upto = net.get("upto", 0)
        width = len(net["bits"])
        for k, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                index = offset + (width - 1 - k if upto else k)
                carriers.setdefault(bit, []).append((name, index, name in ports, width))
    return carriers


def register_of(bits, carriers):
    """Name a flop's output: the net that carries all of its bits in order, a register name first."""
    candidates = None
    for position, bit in enumerate(bits):
        here = {(name, index - position, port, width) for name, index, port, width in carriers.get(bit, [])}
        candidates = here if candidates is None else candidates & here
    if not candidates:
        return None
    name, low, port, width = sorted(candidates, key=lambda c: (c[2], not c[0].endswith("_q"), c[0]))[0]
    return name, low, width


def collect(modules, source):
    registers = []
    combs = []
    for module_name, module in sorted(modules.items()):
        if "$" not in module_name:
            continue
        kind, path = module_name.split("$", 1)
        parts = path.split(".")
        if len(parts) < 2 or parts[1] not in SCOPES:
            continue
        instance = ".".join(parts[1:])
        carriers = net_slices(module)

        for cell_name, cell in sorted(module["cells"].items()):
            if FLOP_TYPES.match(cell["type"]):
                bits = cell["connections"]["Q"]
                found = register_of(bits, carriers)
                if found is None:
                    fail(f"a flop of {instance} ({cell_name}) has no named output")
                name, low, width = found
                scalar = width == 1 and len(bits) == 1 and low == 0
                registers.append({"instance": instance, "module": kind, "name": name, "kind": "register",
                                  "low": low, "width": len(bits), "scalar": scalar, "words": 0, "first_word": 0})

        for name, memory in sorted(module.get("memories", {}).items()):
            writes = [c for c in module["cells"].values()
                      if c["type"].startswith("$memwr") and c["parameters"].get("MEMID") == f"\\{name}"]
            clocked = [c for c in writes if int(str(c["parameters"].get("CLK_ENABLE", "0")), 2) != 0]
            if not clocked:
                fail(f"memory {instance}.{name} has no clocked write, so it is not a register array")
            registers.append({"instance": instance, "module": kind, "name": name, "kind": "register",
                              "low": 0, "width": memory["width"], "scalar": False,
                              "words": memory["size"], "first_word": memory.get("start_offset", 0)})

        if kind == "dfe_sched":
            for name in COMB_VECTORS:
                net = module["netnames"].get(name)
                if net is None:
                    fail(f"no vector {name} in {instance}")
                combs.append({"instance": instance, "module": kind, "name": name, "kind": "vector",
                              "low": net.get("offset", 0), "width": len(net["bits"]), "scalar": False, "words": 0,
                              "first_word": 0})

    # one register may come from several flop cells, one per process
    merged = {}
    for register in registers:
        key = (register["instance"], register["name"])
        if key in merged and register["words"] == 0:
            old = merged[key]
            high = max(old["low"] + old["width"], register["low"] + register["width"])
            old["low"] = min(old["low"], register["low"])
            old["width"] = high - old["low"]
            old["scalar"] = False
        else:
            merged[key] = dict(register)
    registers = sorted(merged.values(), key=lambda r: (SCOPES.index(r["instance"].split(".")[0]), r["name"]))

    # a register that elaboration removed as unused is no fault site, but a name that the
    # source no longer declares means the lists above are out of date
    names = {r["name"] for r in registers if r["instance"] == "u_lockstep"}
    for name in SINGLE + ENVIRONMENT + DELAY_LINE:
        if name in names:
            continue
        if not re.search(rf"\blogic\b[^;]*\b{name}\b", source):
            fail(f"the register {name} is not in u_lockstep")
        print(f"note: {name} of u_lockstep has no flop after elaboration")
    for register in registers:
        lockstep = register["instance"] == "u_lockstep"
        register["comparator"] = lockstep and register["name"] not in SINGLE + ENVIRONMENT + DELAY_LINE
        register["environment"] = lockstep and register["name"] in ENVIRONMENT
        register["delay_line"] = lockstep and register["name"] in DELAY_LINE
    return registers + combs


def sites(signals, packed):
    """Every fault site: one bit of a register, a register word or a vector."""
    faults = []
    for signal in signals:
        first = signal["first_word"]
        words = range(first, first + signal["words"]) if signal["words"] else [None]
        for word in words:
            for bit in range(signal["low"], signal["low"] + signal["width"]):
                if signal["scalar"]:
                    select = ""
                elif word is None:
                    select = f"[{bit}]"
                else:
                    select = f"[{word}][{bit}]"
                faults.append({"site": f"{signal['instance']}.{signal['name']}{select}",
                               "instance": signal["instance"], "name": signal["name"], "kind": signal["kind"],
                               "word": word, "bit": bit, "comparator": signal.get("comparator", False),
                               "environment": signal.get("environment", False),
                               "delay_line": signal.get("delay_line", False)})
                if signal["kind"] == "register" and not signal["words"] and signal["name"] in packed:
                    faults[-1]["flat_width"] = signal["low"] + signal["width"]
    for index, fault in enumerate(faults):
        fault["index"] = index
    return faults


# Every scheduler register has a synchronous reset, so the checker copy equals the main
# copy two edges earlier in every bit, empty entries included.
def state_compare(signals):
    """SystemVerilog that compares the checker copy with the main copy two cycles late."""
    copy = [s for s in signals if s["instance"] == "u_sched_main" and s["kind"] == "register"]
    declarations = []
    shifts = []
    checks = []
    for signal in copy:
        name = signal["name"]
        if signal["words"]:
            shape = f"logic [{signal['width'] - 1}:0] main_{{stage}}_{name} [{signal['words']}];"
        elif signal["scalar"]:
            shape = f"logic main_{{stage}}_{name};"
        else:
            shape = f"logic [{signal['low'] + signal['width'] - 1}:{signal['low']}] main_{{stage}}_{name};"
        for stage in ("early", "late"):
            declarations.append(shape.format(stage=stage))
        shifts.append(f"    main_late_{name} <= main_early_{name};")
        shifts.append(f"    main_early_{name} <= dfe_tb.dut.u_sched_main.{name};")

        check = f"dfe_tb.dut.u_sched_check.{name}"
        late = f"main_late_{name}"
        if signal["words"]:
            for i in range(signal["words"]):
                checks.append(f"    if ({late}[{i}] !== {check}[{i}]) return \"{name}[{i}]\";")
        else:
            checks.append(f"    if ({late} !== {check}) return \"{name}\";")
    return declarations, shifts, checks


def output_ports(modules):
    ports = modules["dfe"]["ports"]
    return [(name, len(port["bits"])) for name, port in ports.items() if port["direction"] == "output"]


def injector(faults, signals, ports):
    registers = [f for f in faults if f["kind"] == "register"]
    vectors = [f for f in faults if f["kind"] == "vector"]
    declarations, shifts, checks = state_compare(signals)
    width = sum(w for _, w in ports)
    lines = [
        "// generated by scripts/fault_targets.py from the elaborated RTL, do not edit",
        "",
        "module dfe_fault_inject;",
        "",
        f"  localparam int PORT_BITS = {width};",
        "  localparam int MAX_EDGES = 65536;",
        "",
        "  logic [PORT_BITS-1:0] ports;",
        f"  assign ports = {{{', '.join('dfe_tb.dut.' + name for name, _ in ports)}}};",
        "",
        "  // register sites",
        "  task automatic write_register(int index, bit flip, bit value);",
        "    case (index)",
    ]
    for fault in registers:
        target = "dfe_tb.dut." + fault["site"]
        if "flat_width" in fault:
            whole = f"dfe_tb.dut.{fault['instance']}.{fault['name']}"
            bit = fault["bit"]
            lines.append(f"      {fault['index']}: begin logic [{fault['flat_width'] - 1}:0] flat; flat = {whole}; "
                         f"flat[{bit}] = flip ? !flat[{bit}] : value; {whole} = flat; end")
        else:
            lines.append(f"      {fault['index']}: {target} = flip ? !{target} : value;")
    lines += ["      default: ;", "    endcase", "  endtask", "",
              "  // vector sites",
              "  bit vector_value;", "",
              "  function automatic bit read_vector(int index);",
              "    case (index)"]
    for fault in vectors:
        lines.append(f"      {fault['index']}: return dfe_tb.dut.{fault['site']};")
    lines += ["      default: return 1'b0;", "    endcase", "  endfunction", "",
              "  task automatic force_vector(int index);", "    case (index)"]
    for fault in vectors:
        lines.append(f"      {fault['index']}: force dfe_tb.dut.{fault['site']} = vector_value;")
    lines += ["      default: ;", "    endcase", "  endtask", "",
              "  task automatic release_vector(int index);", "    case (index)"]
    for fault in vectors:
        lines.append(f"      {fault['index']}: release dfe_tb.dut.{fault['site']};")
    lines += ["      default: ;", "    endcase", "  endtask", "",
              "  function automatic bit is_vector(int index);",
              f"    return index >= {vectors[0]['index']} && index <= {vectors[-1]['index']};" if vectors else "    return 0;",
              "  endfunction", "",
              "  // main copy two edges late"]
    lines += ["  " + d for d in declarations]
    lines += ["", "  always @(posedge dfe_tb.clk) begin"] + shifts + ["  end", "",
              "  function automatic string copy_difference();"] + checks + ["    return \"\";", "  endfunction", ""]
    lines += ["  `include \"fault_monitor.svh\"", "", "endmodule", "", "bind dfe_tb dfe_fault_inject u_fault ();", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(usage=__doc__.splitlines()[0][7:])
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("out_dir")
    parser.add_argument("stand_ins", nargs="*")
    args = parser.parse_args()
    if not os.path.isfile(args.design):
        fail(f"no design description {args.design}")
    out_dir = args.out_dir
    os.makedirs(out_dir, exist_ok=True)
    files = design_files(args.design, args.stand_ins)
    modules = elaborate(files, out_dir)
    lockstep = [path for path in files if os.path.basename(path) == "dfe_lockstep.sv"]
    if len(lockstep) != 1:
        fail("no single design file dfe_lockstep.sv")
    with open(os.path.join(ROOT, lockstep[0])) as handle:
        signals = collect(modules, handle.read())
    packed = set()
    for path in files:
        if os.path.basename(path) in ("dfe_sched.sv", "dfe_lockstep.sv"):
            with open(os.path.join(ROOT, path)) as handle:
                packed.update(PACKED_2D.findall(handle.read()))
    faults = sites(signals, packed)
    ports = output_ports(modules)
    with open(os.path.join(out_dir, "targets.json"), "w") as handle:
        json.dump({"files": files, "signals": signals, "faults": faults, "ports": ports}, handle, indent=1)
    with open(os.path.join(out_dir, "dfe_fault_inject.sv"), "w") as handle:
        handle.write(injector(faults, signals, ports))
    registers = sum(1 for f in faults if f["kind"] == "register")
    print(f"fault targets: {len(faults)} sites, {registers} register bits and {len(faults) - registers} vector bits "
          f"in {len(signals)} signals")


if __name__ == "__main__":
    main()
