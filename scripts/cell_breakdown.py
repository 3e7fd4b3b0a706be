#!/usr/bin/env python3
"""usage: cell_breakdown.py NETLIST

Cells of a mapped netlist by kind, and flops by top-level instance, as the
specification's size section gives them. Exit 2 if the netlist holds no cell.
"""

import collections
import re
import sys

INSTANCE = re.compile(r"^\s+(\w+_ASAP7_75t_\w+|fakeram7_\w+)\s+(\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    if len(sys.argv) != 2:
        print(__doc__.strip())
        sys.exit(2)
    cells = [(master, name, dict(PIN.findall(body))) for master, name, body in INSTANCE.findall(open(sys.argv[1]).read())]
    if not cells:
        print(f"FAIL cell breakdown: no cell in {sys.argv[1]}")
        sys.exit(2)

    flop_outputs = {pins.get("QN", "").strip() for master, _, pins in cells if master.startswith("DFF")}
    kinds = collections.Counter()
    units = collections.Counter()
    for master, name, pins in cells:
        base = master.split("_ASAP7")[0]
        if master.startswith("fakeram"):
            kinds["macros"] += 1
        elif base.startswith(("DFF", "SDF")):
            kinds["flops"] += 1
            units[name.lstrip("\\").split(".")[0]] += 1
        elif base.startswith("INV") and pins.get("A", "").strip() in flop_outputs:
            kinds["inverters on a flop output"] += 1
        elif base.startswith("ICG"):
            kinds["clock gates"] += 1
        elif base.startswith(("BUF", "TIE")):
            kinds["buffers and tie cells"] += 1
        else:
            kinds["logic gates and other inverters"] += 1

    for kind in ("flops", "inverters on a flop output", "logic gates and other inverters", "clock gates",
                 "buffers and tie cells", "macros"):
        print(f"{kind}: {kinds[kind]}")
    print(f"total without macros: {sum(kinds.values()) - kinds['macros']}")
    for unit, count in units.most_common():
        print(f"flops in {unit}: {count}")


if __name__ == "__main__":
    main()
