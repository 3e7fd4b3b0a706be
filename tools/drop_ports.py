#!/usr/bin/env python3
"""Turn output ports of a netlist's top module into inner wires: drop_ports.py TOP PORT.. < in.v > out.v"""
import re
import sys

top = sys.argv[1]
ports = set(sys.argv[2:])
text = sys.stdin.read()

match = re.search(r"\bmodule\s+\\?%s\s*\((.*?)\);" % re.escape(top), text, re.S)
if not match:
    sys.exit(f"drop_ports: no module {top}")
start, end = match.span()
body_end = text.index("endmodule", end)

names = [name.strip() for name in match.group(1).split(",")]
kept = [name for name in names if name not in ports]
if len(kept) == len(names):
    sys.exit(f"drop_ports: {top} has none of the ports {' '.join(sorted(ports))}")
header = "module %s(%s);" % (top, ", ".join(kept))

body = text[end:body_end]
found = set()


def declare(found_match):
    found.add(found_match.group(3))
    return found_match.group(1) + "wire" + found_match.group(2) + found_match.group(3)


pattern = r"(^\s*)output(\b[^;]*?\s)(%s)(?=\s*[;,])" % "|".join(map(re.escape, ports))
body = re.sub(pattern, declare, body, flags=re.M)
if found != ports:
    sys.exit(f"drop_ports: no output declaration for {' '.join(sorted(ports - found))}")

sys.stdout.write(text[:start] + header + body + text[body_end:])
