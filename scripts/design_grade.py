#!/usr/bin/env python3
import json
import sys
from pathlib import Path

# The design file of a speed grade: the main one with the core clock's period set.
source, period_ns, target = sys.argv[1], float(sys.argv[2]), Path(sys.argv[3])
design = json.loads(Path(source).read_text())
core = design["clocks"][0]
if core["port"] != "clk":
    sys.exit(f"{source}: the first clock is {core['port']}, not clk")
core["period_ns"] = period_ns
core["target_ns"] = period_ns
target.write_text(json.dumps(design, indent=2) + "\n")
