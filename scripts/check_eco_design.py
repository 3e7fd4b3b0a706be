#!/usr/bin/env python3
"""A patched level's design description against its patch: check_eco_design.py PATCH RELEASED ECO SOURCE_DIR [BASE_DIR]

BASE_DIR holds an earlier patch's copies, which RELEASED names and the new patch changes further."""
import json
import re
import sys

patch_path, released_path, eco_path, source_dir = sys.argv[1:5]
base_dir = sys.argv[5] if len(sys.argv) > 5 else None

with open(patch_path) as handle:
    touched = set(re.findall(r"^\+\+\+ b/(\S+)", handle.read(), re.M))
with open(released_path) as handle:
    released = json.load(handle)
with open(eco_path) as handle:
    eco = json.load(handle)


def plain(name):
    if base_dir and name.startswith(base_dir + "/"):
        return name[len(base_dir) + 1:]
    return name


def expected(files):
    return [f"{source_dir}/{plain(name)}" if plain(name) in touched else name for name in files]


problems = []
for key, files, eco_files in [
    ("files", released["files"], eco["files"]),
    ("bench.files", released["bench"]["files"], eco["bench"]["files"]),
]:
    want = expected(files)
    if eco_files != want:
        problems.append(f"{key} should be {json.dumps(want)}")

# a level may run its bench with runs of its own
rest = {key: value for key, value in released.items() if key != "files"}
rest["bench"] = {key: value for key, value in released["bench"].items() if key not in ("files", "plusargs")}
eco_rest = {key: value for key, value in eco.items() if key != "files"}
eco_rest["bench"] = {key: value for key, value in eco["bench"].items() if key not in ("files", "plusargs")}
if rest != eco_rest:
    changed = sorted(key for key in set(rest) | set(eco_rest) if rest.get(key) != eco_rest.get(key))
    problems.append(f"keys other than the file lists differ from {released_path}: {', '.join(changed)}")

unknown = sorted(touched - {plain(name) for name in released["files"] + released["bench"]["files"]})
for name in unknown:
    if name.startswith(("rtl/", "tb/")):
        problems.append(f"the patch touches {name}, which {released_path} does not name")

for problem in problems:
    print(f"{eco_path}: {problem}")
if problems:
    sys.exit(1)
print(f"{eco_path}: {len(touched)} patched files named by their copies")
