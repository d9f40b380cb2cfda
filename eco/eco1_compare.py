#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def load_endpoints(path):
    endpoints = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"{path}:{number}: unparsed line: {line}")
        start, end, slack = fields
        endpoints[end] = (start, float(slack))
    if not endpoints:
        sys.exit(f"{path}: no endpoint")
    return endpoints


def load_clock(path):
    text = Path(path).read_text()
    if not text.rstrip().endswith("CLOCK PASS") and not text.rstrip().endswith("CLOCK FAIL"):
        sys.exit(f"{path}: no verdict line")
    rows = {}
    slews = {}
    section = None
    for line in text.splitlines():
        if line.startswith("mode   corner clock      sinks"):
            section = "insertion"
            continue
        if line.startswith("Worst sink by segment"):
            section = None
            continue
        if line.startswith("mode   corner clock       pins"):
            section = "slew"
            continue
        fields = line.split()
        if section == "insertion" and len(fields) >= 10:
            mode, corner, clock = fields[:3]
            rows[(mode, corner, clock)] = (float(fields[5]), float(fields[7]), fields[9])
        elif section == "slew" and not fields:
            section = None
        elif section == "slew" and len(fields) >= 6 and fields[1] in ("slow", "typical", "fast"):
            slews[tuple(fields[:3])] = float(fields[5])
    if not rows or not slews:
        sys.exit(f"{path}: no insertion or slew table")
    return rows, slews, text.rstrip().endswith("CLOCK PASS")


def load_routes(path):
    routes = {}
    pins = {}
    inside = False
    name = None
    body = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            if line.lstrip().startswith("- "):
                name = line.split()[1]
                header = line.split("+")[0]
                body = []
            elif name is not None:
                body.append(line.strip())
            if name is not None and line.rstrip().endswith(";"):
                text = " ".join(body)
                routed = text.find("+ ROUTED")
                routes[name] = text[routed:] if routed >= 0 else ""
                pins[name] = header.count("(")
                name = None
    if not routes:
        sys.exit(f"{path}: no NETS section")
    return routes, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--hold-base", required=True)
    parser.add_argument("--hold-eco", required=True)
    parser.add_argument("--clock-base", required=True)
    parser.add_argument("--clock-eco", required=True)
    parser.add_argument("--def-base", required=True)
    parser.add_argument("--def-eco", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--hold-goal", type=float, default=10.0)
    args = parser.parse_args()

    # HOLD AT FF
    base = load_endpoints(args.hold_base)
    eco = load_endpoints(args.hold_eco)
    print(f"Hold at FF, endpoints under 40 ps: {len(base)} in the base, {len(eco)} after the ECO")
    moves = sorted((slack - base[end][1], end, base[end][1], slack)
                   for end, (_, slack) in eco.items() if end in base)
    worse = [move for move in moves if move[0] < -0.05]
    better = [move for move in moves if move[0] > 0.05]
    print(f"  {len(worse)} worse and {len(better)} better by more than 0.05 ps, "
          f"{len(moves) - len(worse) - len(better)} unchanged")
    for delta, end, before, after in moves[:10]:
        print(f"  {end:70} {before:8.2f} {after:8.2f} {delta:+7.2f}")
    only = sorted((slack, end) for end, (_, slack) in eco.items() if end not in base)
    print(f"  {len(only)} endpoints under 40 ps only after the ECO")
    for slack, end in only[:10]:
        print(f"  {end:70} {'-':>8} {slack:8.2f}")
    under = sorted((slack, end) for end, (_, slack) in eco.items() if slack < args.hold_goal)
    if under:
        fail(f"{len(under)} endpoints under the hold goal of {args.hold_goal:.0f} ps, worst {under[0][1]} "
             f"at {under[0][0]:.2f} ps")
    else:
        print(f"PASS every endpoint at or above the hold goal of {args.hold_goal:.0f} ps, worst "
              f"{min(slack for _, slack in eco.values()):.2f} ps")

    # CLOCK TREE
    base_rows, base_slews, _ = load_clock(args.clock_base)
    eco_rows, eco_slews, eco_pass = load_clock(args.clock_eco)
    print("Clock insertion and skew (ps), base and ECO")
    for key in sorted(base_rows):
        if key not in eco_rows:
            fail(f"no clock row {' '.join(key)} after the ECO")
            continue
        before, after = base_rows[key], eco_rows[key]
        print(f"  {' '.join(key):22} insertion {before[0]:7.1f} {after[0]:7.1f}  skew {before[1]:6.1f} "
              f"{after[1]:6.1f}  {after[2]}")
    print("Clock-path slew (ps), base and ECO")
    for key in sorted(base_slews):
        if key not in eco_slews:
            fail(f"no slew row {' '.join(key)} after the ECO")
            continue
        print(f"  {' '.join(key):22} {base_slews[key]:7.1f} {eco_slews[key]:7.1f}")
    if eco_pass:
        print("PASS clock insertion and skew within their limits after the ECO")
    else:
        fail("the clock report of the ECO fails its limits")

    # ROUTING
    touched = set(Path(args.touched).read_text().split())
    base_routes, _ = load_routes(args.def_base)
    eco_routes, eco_pins = load_routes(args.def_eco)
    rerouted = {name for name, route in eco_routes.items() if base_routes.get(name) != route}
    others = sorted(rerouted - touched)
    print(f"Nets: {len(touched)} touched by the ECO, {len(rerouted)} rerouted, {len(others)} of them untouched")
    for name in others:
        print(f"  rerouted, not touched: {name}")
    # A net left with its driver alone, such as a ratio bit that the floor replaced, needs no wire.
    unrouted = sorted(name for name in touched if name in eco_routes and not eco_routes[name] and eco_pins[name] > 1)
    if unrouted:
        fail(f"{len(unrouted)} touched nets without a route, first {unrouted[0]}")

    if failures:
        print(f"ECO comparison: {len(failures)} failures")
        sys.exit(1)
    print("ECO comparison: all passed")


main()
