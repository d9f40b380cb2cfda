#!/usr/bin/env python3
import re
import sys
from pathlib import Path


def read_lef(path):
    text = Path(path).read_text()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", text, re.M)
    if not size:
        sys.exit(f"{path}: no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        pins[match.group(1)] = " ".join(match.group(2).split())
    if not pins:
        sys.exit(f"{path}: no PIN")
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    return size.groups(), origin.groups() if origin else None, pins, obstruction.group(1) if obstruction else ""


base = read_lef(sys.argv[1])
eco = read_lef(sys.argv[2])
failures = 0
if base[0] != eco[0] or base[1] != eco[1]:
    print(f"FAIL outline {base[0]} origin {base[1]} in the base, {eco[0]} origin {eco[1]} after the ECO")
    failures += 1
else:
    print(f"PASS outline {eco[0][0]} by {eco[0][1]} um, as in the base")
missing = sorted(set(base[2]) ^ set(eco[2]))
changed = sorted(name for name in set(base[2]) & set(eco[2]) if base[2][name] != eco[2][name])
if missing or changed:
    print(f"FAIL {len(missing)} pins in one view only, {len(changed)} pins changed, first "
          f"{(missing + changed)[0]}")
    failures += 1
else:
    print(f"PASS {len(eco[2])} pins with the base's shapes, layers and directions")
print("NOTE obstructions " + ("equal the base's" if base[3] == eco[3] else "differ from the base's"))
sys.exit(1 if failures else 0)
