#!/usr/bin/env python3
"""usage: flow_against_signoff.py FLOW_TSV SIGNOFF_STA_TSV [COUNT]

The flow's setup slack beside sign-off's for sign-off's COUNT (20) worst endpoints, from
scripts/flow_endpoints.tcl and sign-off's sta.tsv of one mode and corner. Exit 2 if an
input cannot be read or holds no endpoint, or if an endpoint of sign-off's list is
missing from the flow's."""

import sys


def fail(message):
    print(f"FAIL flow against sign-off: {message}")
    sys.exit(2)


def read_flow(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                fail(f"{path}:{number} is not an endpoint and a slack")
            slack = float(fields[1])
            slacks[fields[0]] = min(slack, slacks.get(fields[0], slack))
    return slacks


def read_signoff(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6 or fields[0] != "slack" or fields[1] != "max" or fields[2] != "setup":
                continue
            end, start, slack = fields[5], fields[6] if len(fields) > 6 else "", float(fields[4]) * 1000
            if end not in slacks or slack < slacks[end][0]:
                slacks[end] = (slack, start)
    return slacks


def main():
    if len(sys.argv) not in (3, 4):
        fail(__doc__.splitlines()[0])
    count = int(sys.argv[3]) if len(sys.argv) == 4 else 20
    try:
        flow = read_flow(sys.argv[1])
        signoff = read_signoff(sys.argv[2])
    except (OSError, ValueError) as error:
        fail(str(error))
    if not flow or not signoff:
        fail("no endpoint read")
    worst = sorted(signoff.items(), key=lambda item: item[1][0])[:count]
    print(f"{'endpoint':60s} {'sign-off':>9s} {'flow':>9s} {'flow - sign-off':>16s}")
    missing = 0
    for end, (slack, start) in worst:
        if end not in flow:
            print(f"{end:60s} {slack:9.1f} {'missing':>9s}")
            missing += 1
            continue
        print(f"{end:60s} {slack:9.1f} {flow[end]:9.1f} {flow[end] - slack:16.1f}")
    common = [end for end in signoff if end in flow]
    for bound in (None, 100.0):
        ends = [end for end in common if bound is None or signoff[end][0] < bound]
        above = [flow[end] - signoff[end][0] for end in ends if flow[end] > signoff[end][0] + 0.5]
        scope = "endpoints in both" if bound is None else f"with sign-off slack under {bound:.0f} ps"
        print(f"{len(ends)} {scope}; the flow reads higher than sign-off on {len(above)}"
              + (f", by at most {max(above):.1f} ps" if above else ""))
    if missing:
        fail(f"{missing} of sign-off's worst endpoints are missing from the flow's list")


main()
