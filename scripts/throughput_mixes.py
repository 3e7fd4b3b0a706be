#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

LEVELS = [
    ("dfe", "design.json"),
    ("dfe_eco1", "eco/design.json"),
    ("dfe_900", "grade/design.json"),
    ("dfe_900b", "revb/design.json"),
    ("dfe_900b_eco2", "eco/dfe_900b_eco2.json"),
]

RUNS = [
    ("reads", "+test=throughput +mix=reads"),
    ("full_writes", "+test=throughput +mix=full_writes"),
    ("partial_writes", "+test=throughput +mix=partial_writes"),
    ("three_writes_one_read", "+test=throughput +mix=three_writes_one_read"),
    ("workload", "+test=workload"),
]

FIGURE = re.compile(r"^FIGURE cycles_per_line (\S+)\s*$")
MISMATCH = re.compile(r"^MISMATCH at \S+ ns on (\S+):")
VERDICT = re.compile(r"^bench (\S+): (pass|FAIL \(exit (-?\d+))")


def run_name(plusargs):
    # the log name that the bench target gives a run
    return plusargs.lstrip("+").replace(" +", ",").replace("/", "_")


def level_design(level_path, bench_path, folder):
    design = json.load(open(level_path))
    bench = dict(json.load(open(bench_path))["bench"])
    bench["plusargs"] = [plusargs for _, plusargs in RUNS]
    design["bench"] = bench
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, "design.json")
    with open(path, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")
    return path


def judge(log_path, exit_status):
    # a figure above the bound fails the run on cycles_per_line alone, after every other check
    if exit_status is None or not os.path.exists(log_path):
        return None, "FAIL", "did not run"
    lines = [line.rstrip("\n") for line in open(log_path, errors="replace")]
    figures = [FIGURE.match(line).group(1) for line in lines if FIGURE.match(line)]
    mismatches = [MISMATCH.match(line).group(1) for line in lines if MISMATCH.match(line)]
    last = next((line for line in reversed(lines) if line.strip()), "")
    if not figures:
        return None, "FAIL", "no cycles_per_line figure"
    if len(figures) > 1:
        return None, "FAIL", f"{len(figures)} cycles_per_line figures"
    try:
        figure = float(figures[0])
    except ValueError:
        return None, "FAIL", f"figure '{figures[0]}'"
    if exit_status == 0 and last == "BENCH PASS" and not mismatches and "BENCH FAIL" not in lines:
        return figure, "pass", ""
    if exit_status == 0 and last == "BENCH FAIL" and mismatches == ["cycles_per_line"]:
        return figure, "miss", ""
    reason = f"exit {exit_status}"
    if mismatches:
        reason += f", mismatch on {mismatches[0]}"
    return figure, "FAIL", reason


def main():
    parser = argparse.ArgumentParser(description="cycles per back-end line transfer of each level under ECO 2's throughput runs")
    parser.add_argument("--bench-design", default="eco/dfe_900b_eco2.json",
                        help="design description whose bench runs on every level")
    parser.add_argument("--out", default="build/throughput")
    args = parser.parse_args()

    rows = []
    for level, level_path in LEVELS:
        folder = os.path.join(args.out, level)
        design = level_design(level_path, args.bench_design, folder)
        bench_out = os.path.join(folder, "bench")
        print(f"{level}: make bench DESIGN={design} BENCH_OUT={bench_out}", flush=True)
        result = subprocess.run(["make", "--no-print-directory", "bench", f"DESIGN={design}", f"BENCH_OUT={bench_out}"],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        with open(os.path.join(folder, "bench.log"), "w") as log:
            log.write(result.stdout)
        statuses = {}
        for line in result.stdout.splitlines():
            match = VERDICT.match(line)
            if match:
                statuses[match.group(1)] = 0 if match.group(2) == "pass" else int(match.group(3))
        for mix, plusargs in RUNS:
            name = run_name(plusargs)
            figure, verdict, reason = judge(os.path.join(bench_out, f"{name}.log"), statuses.get(name))
            rows.append((level, mix, figure, verdict, reason))

    header = ("level", "mix", "cycles per transfer", "result")
    table = [header] + [(level, mix, "-" if figure is None else f"{figure:.3f}",
                         verdict + (f" ({reason})" if reason else "")) for level, mix, figure, verdict, reason in rows]
    widths = [max(len(row[i]) for row in table) for i in range(len(header))]
    text = "\n".join("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in table) + "\n"
    with open(os.path.join(args.out, "mixes.txt"), "w") as out:
        out.write(text)
    print(text, end="")

    # a miss is the measured result, and only a run that failed otherwise or gave no figure fails the target
    failed = [row for row in rows if row[3] == "FAIL"]
    misses = sum(1 for row in rows if row[3] == "miss")
    print(f"throughput mixes: {len(rows) - len(failed) - misses} met, {misses} missed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
