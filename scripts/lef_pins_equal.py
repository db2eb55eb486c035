"""Pins of two LEF abstracts are equal: the same macro size, and for every
pin the same direction, use and port shapes (layer and rectangles). Run with
VCB_LEF_BEFORE and VCB_LEF_AFTER; prints PASS or FAIL lines, and exits 1 on
any difference or on a file that can't be read."""

import os
import re
import sys


def pins(path):
    with open(path) as file:
        text = file.read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.MULTILINE)
    if size is None:
        raise SystemExit(f"FAIL  {path}: no SIZE")
    result = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.MULTILINE | re.DOTALL):
        name, body = match.groups()
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", body)
        use = re.search(r"USE\s+(\S+)\s*;", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                try:
                    box = tuple(round(float(value), 4) for value in words[-4:])
                except ValueError:
                    raise SystemExit(f"FAIL  {path}: unreadable RECT in pin {name}: {line.strip()}")
                shapes.append((layer, box))
        result[name] = (direction and direction.group(1), use and use.group(1), sorted(shapes))
    if not result:
        raise SystemExit(f"FAIL  {path}: no PIN sections")
    return (size.group(1), size.group(2)), result


try:
    size_before, before = pins(os.environ["VCB_LEF_BEFORE"])
    size_after, after = pins(os.environ["VCB_LEF_AFTER"])
except (KeyError, OSError) as error:
    print(f"FAIL  cannot read the LEFs: {error}")
    sys.exit(1)

failed = False
if size_before != size_after:
    print(f"FAIL  size {size_before} against {size_after}")
    failed = True
for name in sorted(set(before) | set(after)):
    if name not in after:
        print(f"FAIL  pin {name} is missing from {os.environ['VCB_LEF_AFTER']}")
        failed = True
    elif name not in before:
        print(f"FAIL  pin {name} is new in {os.environ['VCB_LEF_AFTER']}")
        failed = True
    elif before[name] != after[name]:
        print(f"FAIL  pin {name} differs: {before[name]} against {after[name]}")
        failed = True

if failed:
    sys.exit(1)
print(f"PASS  {len(before)} pins equal in size, direction, use and shapes")
