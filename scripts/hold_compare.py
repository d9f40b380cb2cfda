#!/usr/bin/env python3
import argparse
import statistics
import sys


def load(path):
    endpoints = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"{path}:{number}: unparsed line: {line.rstrip()}")
            start, end, slack = fields
            endpoints[end] = (start, float(slack))
    if not endpoints:
        sys.exit(f"{path}: no endpoint")
    return endpoints


def path_class(start, end):
    if start != "clk" and start != "ring_clk":
        return "port paths"
    if end.endswith("/SI"):
        return "shift hops"
    return "data between registers"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("early", help="endpoints of the earlier stage")
    parser.add_argument("final", help="endpoints of the final database")
    parser.add_argument("--margin", type=float, default=14.0)
    args = parser.parse_args()
    early = load(args.early)
    final = load(args.final)

    print(f"{'class':24} {'final':>7} {'under':>7} {'mean':>7} {'worst':>7}")
    for name in ("shift hops", "port paths", "data between registers"):
        ends = [end for end, (start, _) in final.items() if path_class(start, end) == name]
        under = [end for end in ends if final[end][1] < args.margin]
        moves = [final[end][1] - early[end][1] for end in ends if end in early]
        if not moves:
            sys.exit(f"no {name} endpoint in both files")
        print(f"{name:24} {len(ends):7d} {len(under):7d} {statistics.mean(moves):+7.1f} {min(moves):+7.1f}")
    print(f"endpoints under {args.margin:.0f} ps in the earlier stage: "
          f"{sum(1 for _, slack in early.values() if slack < args.margin)}")


main()
