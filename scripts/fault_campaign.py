#!/usr/bin/env python3
"""usage: fault_campaign.py [--sample] [--only REGEX] [--jobs N] [--out DIR] [--seed N] [--design FILE] [--safe FILE] [--tests DIR] [RTL_FILE]...

Upsets and stuck faults in the lockstep scheduler, its checker's delay line and the
comparator. FILE of --design is a design description shaped like design.json (the
default), whose RTL and bench lists are used instead. Each RTL_FILE stands in for the
design file of the same name. --safe gives the list of stuck faults shown safe by a
written argument (tests/cases/fault_campaign/safe_faults.toml by default), and --tests the
folder of the fault monitor (tests by default). Exit 0 pass,
1 a fault was missed, a divergent stuck fault was not reported, a fault of the
comparator or the delay line is latent or the safe list is contradicted, 2 the
campaign could not run. --only keeps the sites whose names match REGEX, to rerun a part.
"""

import argparse
import collections
import concurrent.futures
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CELLS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                     "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")

# traffic: the workload run, shortened, on a few seeds
TRAFFIC_SEEDS = 4
REQUESTS = 300
BUSY_SHARE = 0.75
ALARM_BUDGET = 6
RUN_SECONDS = 120

# starts of the two-state reruns, for outcomes that four states leave unknown
TWO_STATE_STARTS = ("random:1", "random:2", "random:3", "zeros")

# the parts of the pattern result, in the order of the monitor's flags
PARTS = ("pattern compare", "comparator self-test", "end counts", "pattern time-out")
SELF_TEST = "comparator self-test"
REFUSED = "refused start"

SAFE_LIST = os.path.join(ROOT, "tests", "cases", "fault_campaign", "safe_faults.toml")

RESULT = re.compile(r"^FAULT mode (\S+) site (-?\d+) first (-?\d+) alarm (-?\d+) port (-?\d+) copy (-?\d+) "
                    r"register (\S+) edges (\d+) idle (\d) bench (\d) bist (\d) started (\d) result (\w+) "
                    r"unknown (\d) refused (\d) parts (\w{4})$", re.M)
STARTUP_STEP = re.compile(r"^startup: step (\d+)", re.M)
MISMATCH = re.compile(r"^MISMATCH at \S+ ns on (.*)$", re.M)


class CannotRun(Exception):
    pass


def give_up(message):
    print(f"FAIL fault campaign: {message}")
    sys.exit(2)


def generate(out, design, stand_ins):
    gen = os.path.join(out, "gen")
    status = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "fault_targets.py"), "--design", design, gen]
                            + stand_ins, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(status.stdout.strip())
    if status.returncode != 0:
        give_up("the fault list could not be made")
    with open(os.path.join(gen, "targets.json")) as handle:
        return json.load(handle)


def simulate(context, name, plusargs, start=None):
    """One bench run in the simulator, with the result line of the fault monitor."""
    if start:
        name = f"{name}_{start.replace(':', '')}"
    log = os.path.join(context["out"], "logs", f"{name}.log")
    command = [os.path.join(ROOT, "tools", "sim.sh"), log, context["top"], "-c", CELLS] + context["sources"] + \
        ["+incdir+" + context["tests"]] + plusargs
    environment = dict(os.environ, SIM_THREADS="1", SIM_TIMEOUT=str(RUN_SECONDS))
    environment.pop("SIM_START", None)
    if start:
        environment.update(SIM_START=start, SIM_START_MODULE=context["dut"])
    try:
        status = subprocess.run(command, cwd=ROOT, env=environment, stdout=subprocess.DEVNULL,
                                stderr=subprocess.STDOUT, timeout=RUN_SECONDS + 60).returncode
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{name} did not end within {RUN_SECONDS + 60} s")
    text = open(log).read() if os.path.isfile(log) else ""
    found = RESULT.findall(text)
    if len(found) != 1 or status != 0:
        raise CannotRun(f"{name} ended with status {status} and {len(found)} result lines, see {log}")
    keys = ("mode", "site", "first", "alarm", "port", "copy", "register", "edges", "idle", "bench", "bist",
            "started", "result", "unknown", "refused", "parts")
    values = dict(zip(keys, found[0]))
    for key in keys:
        if key not in ("mode", "register", "result", "parts"):
            values[key] = int(values[key])
    # an unknown result digit leaves the result undecided
    try:
        values["result"] = int(values["result"], 16)
    except ValueError:
        values["result"] = None
        values["unknown"] = 1 if values["bist"] else values["unknown"]
    steps = STARTUP_STEP.findall(text)
    mismatches = MISMATCH.findall(text)
    values["step"] = steps[-1] if steps else "-"
    values["mismatch"] = mismatches[0] if mismatches else ""
    return values


def traffic_seed(campaign_seed, index):
    return 1 + (campaign_seed * 7919 + index * 104729) % 1000003


def golden_runs(context, campaign_seed):
    goldens = []
    for index in range(TRAFFIC_SEEDS):
        seed = traffic_seed(campaign_seed, index)
        trace = os.path.join(context["out"], "golden", f"seed_{seed}")
        os.makedirs(os.path.dirname(trace), exist_ok=True)
        plusargs = ["--seed", str(seed), "+test=workload", f"+requests={REQUESTS}", "+fault_mode=golden",
                    f"+fault_trace={trace}"]
        try:
            result = simulate(context, f"golden_{seed}", plusargs)
        except CannotRun as error:
            give_up(f"fault-free run on seed {seed}: {error}")
        if not result["bench"] or result["alarm"] >= 0 or not result["idle"] or result["register"] != "-":
            give_up(f"fault-free run on seed {seed} did not pass cleanly: {result}")
        with open(trace + ".hex") as handle:
            samples = sum(1 for _ in handle)
        occupancy = {}
        with open(trace + ".occupancy") as handle:
            for line in handle:
                edge, count = line.split()
                if count.isdigit():
                    occupancy[int(edge)] = int(count)
        peak = max(occupancy.values())
        busy = sorted(edge for edge, count in occupancy.items() if count >= BUSY_SHARE * peak)
        if samples != result["edges"] or len(busy) == 0:
            give_up(f"fault-free run on seed {seed}: {samples} samples for {result['edges']} edges, "
                    f"{len(busy)} busy edges")
        goldens.append({"seed": seed, "trace": trace, "samples": samples, "busy": busy, "peak": peak})
        print(f"fault-free run: seed {seed}, {samples} edges, peak occupancy {peak}, "
              f"{len(busy)} edges at {BUSY_SHARE * peak:.1f} entries or more")
    return goldens


def choose(fault, goldens, campaign_seed):
    pick = random.Random(f"{campaign_seed}:{fault['site']}")
    golden = goldens[pick.randrange(len(goldens))]
    return golden, pick.choice(golden["busy"])


# An upset is detected when fault_lockstep is set at most ALARM_BUDGET edges after the
# first divergent state, which is the flipped register itself or, for a forced vector,
# the state taken at the next edge. It is masked when every port matches the fault-free
# trace to the end and the copies agree, idle, at the end. Ports that leave the trace
# while the bench, which checks every transfer against its reference model, passes to
# the end with the copies equal and idle show another legal order of the same work.
# Such an upset is counted as benign and listed. Anything else is missed.
def classify_upset(result, golden, edge):
    first = result["first"]
    if first < 0:
        raise CannotRun(f"the upset was never made (edge {edge})")
    if 0 <= result["port"] <= edge:
        raise CannotRun(f"ports left the fault-free trace at edge {result['port']}, before the upset at {edge}")
    if result["alarm"] >= 0:
        edges = result["alarm"] - first
        if edges <= ALARM_BUDGET:
            return "detected", edges, ""
        return "missed", edges, f"alarm after {edges} edges"
    if result["port"] >= 0:
        if result["bench"] and result["idle"] and result["register"] == "-":
            return "benign", -1, f"ports differ from edge {result['port']}, bench passed"
        return "missed", -1, f"ports differ from edge {result['port']}"
    if result["edges"] != golden["samples"]:
        return "missed", -1, f"run ended at edge {result['edges']}, not {golden['samples']}"
    if not result["bench"]:
        return "missed", -1, "the bench failed"
    if not result["idle"]:
        return "missed", -1, "copies not idle at the end"
    if result["register"] != "-":
        return "missed", -1, f"copies differ in {result['register']}"
    return "masked", -1, ""


def upset(context, fault, goldens, campaign_seed):
    golden, edge = choose(fault, goldens, campaign_seed)
    plusargs = ["--seed", str(golden["seed"]), "+test=workload", f"+requests={REQUESTS}", "+fault_mode=seu",
                f"+fault_site={fault['index']}", f"+fault_edge={edge}", f"+fault_trace={golden['trace']}",
                f"+fault_samples={golden['samples']}"]
    result = simulate(context, f"seu_{fault['index']}_{golden['seed']}", plusargs)
    kind, edges, reason = classify_upset(result, golden, edge)
    return {"site": fault["site"], "bit": fault["bit"], "kind": fault["kind"], "seed": golden["seed"], "edge": edge,
            "class": kind, "edges": edges, "reason": reason, "comparator": fault.get("comparator", False),
            "environment": fault.get("environment", False)}


def checked_by_bist(fault):
    return fault.get("comparator", False) or fault.get("delay_line", False)


# A BIST run reports a fault hard when result bit 19 is set or when the start is
# refused because the alarm is set again after the reset. Any unknown alarm, done flag
# or result, or a run that ends with neither, leaves it undecided.
def bist_outcome(check):
    if check["unknown"]:
        return "undecided", [], "unknown value"
    if check["refused"]:
        return "hard", [REFUSED], "refused"
    if not check["bist"]:
        return "undecided", [], "no result"
    if check["result"] >> 19 & 1:
        parts = [part for part, flag in zip(PARTS, check["parts"]) if flag == "1"]
        return "hard", parts or ["unattributed"], f"{check['result']:05x}"
    return "clean", [], f"{check['result']:05x}"


# The software start-up test's lockstep steps (one armed injection with a read, one
# persistent injection with BIST, one clean BIST) fail on a fault that hides the alarm
# or spoils either BIST. An unknown value leaves it undecided.
def startup_outcome(run):
    if run["unknown"]:
        return "undecided", "unknown value"
    if run["bench"]:
        return "passed", ""
    return "detected", f"step {run['step']}: {run['mismatch'] or 'no end'}"


def decide(context, fault, value, seed, start=None):
    """The BIST after a core reset, then the start-up test if the BIST stays clean."""
    name = f"{fault['index']}_{value}"
    plusargs = [f"+fault_site={fault['index']}", f"+fault_value={value}"]
    check = simulate(context, f"bist_{name}", ["--seed", str(seed), "+test=bist", "+fault_mode=bist"] + plusargs,
                     start)
    state, parts, text = bist_outcome(check)
    decision = {"state": state, "parts": parts, "bist": text, "startup": "-"}
    if state != "clean":
        return decision
    # a start-up test that fails without a fault tells nothing about one
    if context["startup_broken"]:
        decision["state"] = "unreported"
        return decision
    run = simulate(context, f"startup_{name}", ["--seed", str(seed), "+test=startup", "+fault_mode=startup"] + plusargs,
                   start)
    outcome, reason = startup_outcome(run)
    decision["startup"] = reason or outcome
    decision["state"] = {"detected": "startup", "passed": "unreported", "undecided": "undecided"}[outcome]
    return decision


def classify_checked(context, fault, value, seed, record, safe):
    decision = decide(context, fault, value, seed)
    record["decided"] = "four-state"
    record["starts"] = ""
    if decision["state"] == "undecided":
        # every two-state start must report the fault for it to count as reported
        decisions = [decide(context, fault, value, seed, start) for start in TWO_STATE_STARTS]
        record["decided"] = "two-state"
        record["starts"] = " ".join(f"{start}={d['state']}" for start, d in zip(TWO_STATE_STARTS, decisions))
        states = {d["state"] for d in decisions}
        parts = sorted({part for d in decisions for part in d["parts"]})
        if states == {"hard"}:
            state = "hard"
        elif states <= {"hard", "startup"}:
            state = "startup"
        else:
            state = "unreported"
        self_test_only = state == "hard" and all(d["parts"] == [SELF_TEST] for d in decisions)
        decision = {"state": state, "parts": [SELF_TEST] if self_test_only else parts,
                    "bist": " ".join(d["bist"] for d in decisions),
                    "startup": " ".join(d["startup"] for d in decisions)}
    record["bist"] = decision["bist"]
    record["parts"] = "+".join(decision["parts"]) or "-"
    record["startup"] = decision["startup"]
    if decision["state"] == "hard":
        record["class"] = "self-test" if decision["parts"] == [SELF_TEST] else "hard"
    elif decision["state"] == "startup":
        record["class"] = "start-up"
    elif record["decided"] == "four-state" and safe_row(safe, fault["site"], value):
        record["class"] = "safe"
    else:
        record["class"] = "latent"
    record["hard"] = record["class"] in ("hard", "self-test")
    record["reported"] = record["class"] in ("hard", "self-test", "start-up")
    record["latent"] = record["class"] == "latent"
    return record


def safe_row(safe, site, value):
    for row in safe:
        if row["value"] == value and re.fullmatch(row["sites"], site):
            return row
    return None


def stuck(context, fault, value, goldens, campaign_seed, safe):
    golden, _ = choose(fault, goldens, campaign_seed)
    name = f"{fault['index']}_{value}"
    plusargs = ["--seed", str(golden["seed"]), "+test=workload", f"+requests={REQUESTS}", "+fault_mode=stuck",
                f"+fault_site={fault['index']}", f"+fault_value={value}"]
    traffic = simulate(context, f"stuck_{name}", plusargs)
    # A stuck comparator register leaves the copies equal, so it counts as divergent only
    # when it raises the alarm. One that never does is latent and is listed as such.
    if fault["comparator"]:
        divergent = traffic["alarm"] >= 0
    else:
        divergent = traffic["alarm"] >= 0 or traffic["copy"] >= 0
    environment = fault.get("environment", False) and not divergent
    record = {"site": fault["site"], "bit": fault["bit"], "kind": fault["kind"], "value": value,
              "seed": golden["seed"], "alarm": traffic["alarm"], "copy": traffic["register"],
              "divergent": divergent, "bist": "-", "hard": False, "latent": fault["comparator"] and not divergent,
              "environment": environment, "checked": checked_by_bist(fault), "class": "-", "parts": "-",
              "startup": "-", "decided": "-", "starts": "", "reported": False}
    # the comparator and the delay line go through the BIST whatever the traffic showed
    if record["checked"]:
        return classify_checked(context, fault, value, golden["seed"], record, safe)
    if not divergent and not environment:
        return record

    plusargs = ["--seed", str(golden["seed"]), "+test=bist", "+fault_mode=bist", f"+fault_site={fault['index']}",
                f"+fault_value={value}"]
    check = simulate(context, f"bist_{name}", plusargs)
    # an alarm that is set again after the reset, before any traffic, refuses the start
    # and is itself the sign of a hard fault
    if check["bist"]:
        record["bist"] = f"{check['result']:05x}"
        record["hard"] = bool(check["result"] >> 19 & 1)
    elif not check["started"] and check["alarm"] >= 0:
        record["bist"] = "refused"
        record["hard"] = True
    else:
        record["bist"] = "no result"
    # a stand-in fault that leaves the pattern's result clean is latent
    if environment:
        record["latent"] = not record["hard"]
    record["reported"] = record["hard"]
    return record


def sample_of(faults):
    """One site of every register and vector name, drawn with a fixed seed."""
    pick = random.Random(2026)
    names = collections.defaultdict(list)
    for fault in faults:
        names[fault["name"]].append(fault)
    return sorted((pick.choice(names[name]) for name in sorted(names)), key=lambda f: f["index"])


def run_all(work, jobs):
    results = []
    errors = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(*item) for item in work]
        for future in futures:
            try:
                results.append(future.result())
            except CannotRun as error:
                errors.append(str(error))
    return results, errors


def group(name):
    return re.sub(r"\[\d+\]", "", name)


def write_table(path, rows, keys):
    with open(path, "w") as handle:
        handle.write(",".join(keys) + "\n")
        for row in rows:
            handle.write(",".join(str(row[key]) for key in keys) + "\n")


def ranges(bits):
    """Bit indices as ranges, for example 0-3, 7, 9-10."""
    spans = []
    for bit in sorted(set(bits)):
        if spans and bit == spans[-1][1] + 1:
            spans[-1][1] = bit
        else:
            spans.append([bit, bit])
    return ", ".join(str(a) if a == b else f"{a}-{b}" for a, b in spans)


def load_safe(path):
    """Rows of the safe list, each a site pattern, a stuck value and its derivation."""
    try:
        with open(path, "rb") as handle:
            rows = tomllib.load(handle).get("fault", [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        give_up(f"the safe list {path} cannot be read: {error}")
    for row in rows:
        if set(row) != {"sites", "value", "reason"} or row["value"] not in (0, 1) or not str(row["reason"]).strip():
            give_up(f"a row of {path} needs exactly sites, value (0 or 1) and a reason: {row}")
        try:
            re.compile(row["sites"])
        except re.error as error:
            give_up(f"the pattern {row['sites']} of {path} is not a regular expression: {error}")
    return rows


def main():
    parser = argparse.ArgumentParser(usage=__doc__.splitlines()[0][7:])
    parser.add_argument("--sample", action="store_true")
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("JOBS", "4")))
    parser.add_argument("--out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--only")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--safe", default=SAFE_LIST)
    parser.add_argument("--tests", default=os.path.join(ROOT, "tests"))
    parser.add_argument("stand_ins", nargs="*")
    args = parser.parse_args()
    out = os.path.abspath(args.out or os.path.join(ROOT, "build", "fault_sample" if args.sample else "fault_campaign"))
    os.makedirs(os.path.join(out, "logs"), exist_ok=True)
    design_path = os.path.abspath(args.design)
    if not os.path.isfile(design_path):
        give_up(f"no design description {args.design}")
    if design_path != os.path.join(ROOT, "design.json"):
        print(f"note: design description {args.design}")
    for replacement in args.stand_ins:
        if not os.path.isfile(replacement):
            give_up(f"no file {replacement}")
        print(f"note: {replacement} stands in for the design file")
    if shutil.which("yosys") is None:
        give_up("yosys is not on PATH")
    safe = load_safe(os.path.abspath(args.safe))
    start = time.time()

    targets = generate(out, design_path, [os.path.abspath(path) for path in args.stand_ins])
    with open(design_path) as handle:
        design = json.load(handle)
    bench = design["bench"]
    for path in bench["files"]:
        if not os.path.isfile(os.path.join(ROOT, path)):
            give_up(f"no bench file {path}")
    tests = os.path.abspath(args.tests)
    if not os.path.isfile(os.path.join(tests, "fault_monitor.svh")):
        give_up(f"no fault monitor in {args.tests}")
    context = {"out": out, "top": bench["top"], "dut": design["top"], "startup_broken": "", "tests": tests,
               "sources": targets["files"] + bench["files"] + [os.path.join(out, "gen", "dfe_fault_inject.sv")]}

    # every row of the safe list must name faults of the comparator or the delay line
    checked_sites = [f["site"] for f in targets["faults"] if checked_by_bist(f)]
    unmatched = [row["sites"] for row in safe if not any(re.fullmatch(row["sites"], site) for site in checked_sites)]

    goldens = golden_runs(context, args.seed)
    faults = sample_of(targets["faults"]) if args.sample else targets["faults"]
    if args.only:
        faults = [f for f in faults if re.search(args.only, f["site"])]
        if not faults:
            give_up(f"no site matches {args.only}")
    checked = [f for f in faults if checked_by_bist(f)]

    # a run with no upset must match its own fault-free trace
    controls, errors = run_all([(upset, context, dict(site="none", index=-1, bit=0, kind="none"), [g], args.seed)
                                for g in goldens], args.jobs)
    if errors or any(c["class"] != "masked" for c in controls):
        give_up(f"a run without an upset differs from its fault-free trace: {errors or controls}")

    # without a fault, the BIST is clean and the start-up test passes, in four states and
    # from every two-state start that may be needed
    seed = str(goldens[0]["seed"])
    starts = [None] + list(TWO_STATE_STARTS) if checked else [None]
    for begin in starts:
        where = f" from the two-state start {begin}" if begin else ""
        try:
            clean = simulate(context, "bist_clean", ["--seed", seed, "+test=bist", "+fault_mode=bist", "+fault_site=-1"],
                             begin)
        except CannotRun as error:
            give_up(f"the BIST run without a fault{where}: {error}")
        if not clean["bench"] or not clean["bist"] or clean["result"] != 0 or clean["unknown"]:
            give_up(f"the BIST run without a fault{where} did not pass: {clean}")
        if not checked:
            continue
        try:
            clean = simulate(context, "startup_clean",
                             ["--seed", seed, "+test=startup", "+fault_mode=startup", "+fault_site=-1"], begin)
        except CannotRun as error:
            give_up(f"the start-up test without a fault{where}: {error}")
        if clean["unknown"]:
            give_up(f"the start-up test without a fault{where} left an unknown value: {clean}")
        if not clean["bench"] and not context["startup_broken"]:
            context["startup_broken"] = f"fails without a fault{where} (step {clean['step']}: {clean['mismatch']})"

    phase = time.time()
    upsets, upset_errors = run_all([(upset, context, f, goldens, args.seed) for f in faults], args.jobs)
    upset_seconds = time.time() - phase
    phase = time.time()
    stucks, stuck_errors = run_all([(stuck, context, f, v, goldens, args.seed, safe) for f in faults for v in (0, 1)],
                                   args.jobs)
    stuck_seconds = time.time() - phase
    errors = upset_errors + stuck_errors

    write_table(os.path.join(out, "upsets.csv"), upsets,
                ("site", "bit", "kind", "seed", "edge", "class", "edges", "reason"))
    write_table(os.path.join(out, "stuck.csv"), stucks,
                ("site", "bit", "kind", "value", "seed", "alarm", "copy", "divergent", "environment", "bist", "hard",
                 "latent", "class", "parts", "startup", "decided", "starts"))

    counts = collections.Counter(u["class"] for u in upsets)
    alarms = [u["edges"] for u in upsets if u["class"] == "detected"]
    late = [u["edges"] for u in upsets if u["edges"] >= 0]
    divergent = [s for s in stucks if s["divergent"]]
    hard = [s for s in divergent if s["hard"]]
    refused = [s for s in divergent if s["bist"] == "refused"]
    startup_only = [s for s in divergent if s["class"] == "start-up"]
    unreported = [s for s in divergent if not s["reported"]]
    environment_stucks = [s for s in stucks if s["environment"]]
    environment_upsets = [u for u in upsets if u["environment"]]
    missed = [u for u in upsets if u["class"] == "missed"]
    checked_stucks = [s for s in stucks if s["checked"]]
    classes = collections.Counter(s["class"] for s in checked_stucks)
    latent = [s for s in checked_stucks if s["latent"]]
    part_counts = collections.Counter(part for s in checked_stucks if s["hard"] for part in s["parts"].split("+"))
    two_state = [s for s in checked_stucks if s["decided"] == "two-state"]
    listed_reported = [s for s in checked_stucks if safe_row(safe, s["site"], s["value"]) and s["class"] != "safe"]
    listed_divergent = [s for s in checked_stucks if s["class"] == "safe" and s["divergent"]]

    lines = [
        f"campaign: {'sample' if args.sample else 'full'}{', sites ' + args.only if args.only else ''}, seed {args.seed}, traffic seeds "
        f"{' '.join(str(g['seed']) for g in goldens)}, {REQUESTS} requests, {args.jobs} jobs",
        f"faults: {len(faults)}",
        f"detected: {counts['detected']}",
        f"masked: {counts['masked']}",
        f"benign (ports in another legal order, bench passed): {counts['benign']}",
        f"missed: {counts['missed']}",
        f"worst edges to the alarm: {max(alarms) if alarms else '-'} (detected), {max(late) if late else '-'} (any alarm)",
        f"upsets in the pattern stand-in, held in reset in traffic: {len(environment_upsets)}, "
        f"masked {sum(1 for u in environment_upsets if u['class'] == 'masked')}",
        f"stuck faults: {len(stucks)}",
        f"stuck faults that cause a divergence: {len(divergent)}",
        f"of those reported hard by the BIST result: {len(hard) - len(refused)}",
        f"of those reported hard because the alarm is set again after the reset, so the BIST start "
        f"is refused: {len(refused)}",
        f"of those detected only by the software start-up test: {len(startup_only)}",
        f"of those not reported: {len(unreported)}",
        f"comparator and delay-line sites, each stuck fault through the BIST after a core reset: {len(checked)}, "
        f"stuck faults {len(checked_stucks)}",
        f"  reported hard: {classes['hard'] + classes['self-test']} (pattern compare {part_counts['pattern compare']}, "
        f"comparator self-test {part_counts[SELF_TEST]}, end counts {part_counts['end counts']}, "
        f"pattern time-out {part_counts['pattern time-out']}, refused start {part_counts[REFUSED]}; "
        f"a fault may be caught by several parts)",
        f"  reported hard by something other than the comparator self-test alone: {classes['hard']}",
        f"  detected by the comparator self-test alone: {classes['self-test']}",
        f"  detected by the start-up injection test (a software start-up test, integration notes steps 4 to 6): "
        f"{classes['start-up']}{', not credited because the test ' + context['startup_broken'] if context['startup_broken'] else ''}",
        f"  shown safe by a written argument ({os.path.relpath(os.path.abspath(args.safe), ROOT)}): {classes['safe']}",
        f"  latent: {classes['latent']}",
        f"  decided in two-state simulation ({', '.join(TWO_STATE_STARTS)}): {len(two_state)}",
        f"stuck faults in the pattern stand-in, no effect in traffic: {len(environment_stucks)}, "
        f"failing the BIST {sum(1 for s in environment_stucks if s['hard'])}, "
        f"latent {sum(1 for s in environment_stucks if s['latent'])}",
        f"runs that could not run: {len(errors)}",
        f"seconds: upsets {upset_seconds:.0f}, stuck {stuck_seconds:.0f}, total {time.time() - start:.0f}",
    ]
    benign = [u for u in upsets if u["class"] == "benign"]
    if benign:
        lines.append("benign upsets by register:")
        for name, items in sorted(collections.Counter(group(u["site"]) for u in benign).items()):
            lines.append(f"  {name}: {items}")
    if missed:
        lines.append("missed upsets by register:")
        for name, items in sorted(collections.Counter(group(u["site"]) for u in missed).items()):
            reasons = collections.Counter(re.sub(r"\d+", "N", u["reason"]) for u in missed if group(u["site"]) == name)
            lines.append(f"  {name}: {items} ({'; '.join(f'{r} x{c}' for r, c in reasons.most_common())})")
    if unreported:
        lines.append("divergent stuck faults not reported by register:")
        for name, items in sorted(collections.Counter(group(s["site"]) for s in unreported).items()):
            values = collections.Counter(s["value"] for s in unreported if group(s["site"]) == name)
            lines.append(f"  {name}: {items} (stuck at 0 x{values[0]}, stuck at 1 x{values[1]})")
    if two_state:
        lines.append("decided in two-state simulation, reported only if every start reports it:")
        for s in two_state:
            lines.append(f"  {s['site']} stuck at {s['value']}: {s['class']} ({s['starts']})")
    if latent:
        lines.append("latent faults of the comparator and the delay line:")
        lines.append(f"  {'register':<32} {'stuck at':>8} {'count':>6}  bits")
        table = collections.defaultdict(list)
        for s in latent:
            table[(group(s["site"]), s["value"])].append(s["bit"] if "[" in s["site"] else None)
        for (name, value), bits in sorted(table.items()):
            lines.append(f"  {name:<32} {value:>8} {len(bits):>6}  {ranges(bits) if None not in bits else '-'}")
    for error in errors[:20]:
        lines.append(f"could not run: {error}")
    with open(os.path.join(out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    if errors:
        print(f"FAIL runs: {len(errors)} runs could not run")
        print(f"FAIL fault campaign: {len(errors)} runs gave no result, see {out}/summary.txt")
        sys.exit(2)
    failed = 0
    # a comparator that never alarms still shows its own flipped alarm register
    if not any(u["class"] == "detected" and not u["comparator"] for u in upsets):
        print("FAIL alarm: no upset outside the comparator raised fault_lockstep in time")
        failed += 1
    if missed:
        print(f"FAIL upsets: {len(missed)} of {len(upsets)} upsets missed")
        failed += 1
    if unreported:
        print(f"FAIL stuck: {len(unreported)} of {len(divergent)} divergent stuck faults not reported")
        failed += 1
    if latent:
        print(f"FAIL latent: {len(latent)} of {len(checked_stucks)} stuck faults of the comparator and the delay line "
              f"are latent")
        failed += 1
    if context["startup_broken"]:
        print(f"FAIL start-up test: the software start-up test {context['startup_broken']}")
        failed += 1
    if unmatched or listed_reported or listed_divergent:
        reasons = [f"{row} matches no site of the comparator or the delay line" for row in unmatched]
        reasons += [f"{s['site']} stuck at {s['value']} is {s['class']}" for s in listed_reported]
        reasons += [f"{s['site']} stuck at {s['value']} makes the copies diverge" for s in listed_divergent]
        print(f"FAIL safe list: {'; '.join(reasons[:10])}")
        failed += 1
    if failed:
        print(f"FAIL fault campaign: see {out}/summary.txt")
        sys.exit(1)
    print(f"PASS fault campaign: {len(upsets)} upsets detected, masked or benign, {len(divergent)} divergent stuck faults "
          f"reported, {len(checked_stucks)} stuck faults of the comparator and the delay line reported or shown safe")


if __name__ == "__main__":
    main()
