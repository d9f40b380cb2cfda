#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# The shared helpers are imported from beside this file, without leaving a bytecode cache in the checkout.
sys.dont_write_bytecode = True
from scan_shift_sim import ROOT, build_models, fail, liberty_files, run  # noqa: E402

BENCH = ROOT / "tests" / "xcheck" / "reset_xcheck_tb.v"


def main():
    parser = argparse.ArgumentParser(description="Four-state check that no control output is unknown after reset.")
    parser.add_argument("--netlist", required=True, type=Path, help="synthesized or final netlist")
    parser.add_argument("--work", required=True, type=Path, help="scratch folder")
    parser.add_argument("--liberty", nargs="*", help="Liberty files (default: $SLOW_LIB_FILES)")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each tool run")
    args = parser.parse_args()

    for path in (args.netlist, BENCH):
        if not path.is_file():
            fail(f"missing {path}")
    args.work.mkdir(parents=True, exist_ok=True)

    # SIMULATION
    sources = build_models(args.netlist, liberty_files(args.liberty), args.work) + [args.netlist]
    image = args.work / "reset_xcheck.vvp"
    seconds = run(["iverilog", "-g2012", "-o", str(image), "-s", "reset_xcheck_tb", str(BENCH)]
                  + [str(path) for path in sources], args.work / "compile.log", args.timeout)
    print(f"Compiled with icarus in {seconds:.0f} s")
    seconds = run(["vvp", "-n", str(image)], args.work / "simulation.log", args.timeout)
    print(f"Simulated in {seconds:.0f} s")

    # RESULT
    # The bench must have run its whole check window and end on its own pass line.
    output = (args.work / "simulation.log").read_text()
    for line in output.splitlines():
        if line.startswith("XCHECK"):
            print(line)
    checked = re.search(r"^XCHECK checked (\d+) core cycles and (\d+) ring cycles", output, re.M)
    if not checked or int(checked.group(1)) == 0 or int(checked.group(2)) == 0:
        print("RESET XCHECK FAIL (the check window did not run)")
        return 1
    if not re.search(r"^XCHECK PASS$", output, re.M):
        print("RESET XCHECK FAIL")
        return 1
    print("RESET XCHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
