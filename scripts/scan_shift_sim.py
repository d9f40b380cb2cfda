#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODELS = ROOT / "tb" / "models"
CLOCK_GATE_MODEL = MODELS / "ICGx1_ASAP7_75t_R.v"
BENCH = ROOT / "tests" / "scan" / "scan_shift_tb.v"
CHAINS = 4
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def run(command, log, timeout):
    """Run a tool with its output in a log; a non-zero exit or a time-out is a failure."""
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {timeout} s (log {log})")
    if result.returncode != 0:
        tail = "".join(open(log).readlines()[-20:])
        fail(f"{command[0]} exited with {result.returncode} (log {log})\n{tail}")
    return time.monotonic() - start


def liberty_files(given):
    """Standard-cell Liberty files; the macros' own views are left out because tb/models covers them."""
    macros = [path.stem for path in MODELS.glob("*.v")]
    files = given or os.environ.get("SLOW_LIB_FILES", "").split()
    files = [name for name in files if not any(macro in Path(name).name for macro in macros)]
    if not files:
        fail("no Liberty files: pass --liberty or source the flow's vars.sh")
    missing = [name for name in files if not Path(name).is_file()]
    if missing:
        fail(f"missing Liberty files: {' '.join(missing)}")
    return files


# CELL MODELS
# Standard cells come from their Liberty functions. The clock gates and the SRAM have no usable function there, so
# they come from tb/models, and the clock gate model is copied under every ICG name that the netlist uses.
def netlist_masters(netlist):
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((\s*\);)?")
    masters = {}
    defined = set()
    with open(netlist) as handle:
        for line in handle:
            found = re.match(r"^\s*module\s+([A-Za-z_][\w$]*)", line)
            if found:
                defined.add(found.group(1))
                continue
            found = pattern.match(line)
            if found and found.group(1) not in KEYWORDS:
                empty = found.group(3) is not None
                masters[found.group(1)] = masters.get(found.group(1), True) and empty
    return {name: empty for name, empty in masters.items() if name not in defined}


def build_models(netlist, liberty, work):
    cells = work / "cells.v"
    provided = " ".join(path.stem for path in MODELS.glob("*.v"))
    script = f"read_liberty -ignore_miss_func -ignore_miss_dir {' '.join(liberty)}; delete {provided} ICG*; " \
             f"write_verilog -noattr {cells}"
    run(["yosys", "-q", "-p", script], work / "cells.log", 300)

    known = set(re.findall(r"^module\s+([A-Za-z_][\w$]*)", cells.read_text(), re.M))
    known |= {path.stem for path in MODELS.glob("*.v")}
    sources = [cells] + sorted(MODELS.glob("*.v"))
    extra = []
    for name, empty in sorted(netlist_masters(netlist).items()):
        if name in known:
            continue
        if name.startswith("ICG"):
            extra.append(CLOCK_GATE_MODEL.read_text().replace(CLOCK_GATE_MODEL.stem, name))
        elif empty:
            extra.append(f"module {name};\nendmodule\n")
        else:
            fail(f"no simulation model for cell {name}")
    if extra:
        (work / "extra_cells.v").write_text("\n".join(extra))
        sources.append(work / "extra_cells.v")
    return sources


# CHAIN RECORD
def read_chains(path):
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                found = re.fullmatch(r"chain (\d+) clock (\S+) length (\d+) inversions (\d+)", " ".join(words))
                if not found:
                    fail(f"{path}:{number}: cannot read '{line.strip()}'")
                current = int(found.group(1))
                chains[current] = {"clock": found.group(2), "length": int(found.group(3)),
                                   "inversions": int(found.group(4)), "flops": []}
            elif words[0] == "excluded":
                current = None
            elif current is not None and len(words) == 1:
                chains[current]["flops"].append(words[0])
            else:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path} lists chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            fail(f"{path}: chain {index} names {len(chain['flops'])} flops but gives length {chain['length']}")
    return chains


# SIMULATION
def simulate(simulator, sources, plusargs, work, timeout):
    if simulator == "verilator":
        # The C++ of a flat netlist builds several times faster unoptimized, and the run takes about a second anyway.
        build = work / "verilator"
        command = ["verilator", "--binary", "--timing", "--top-module", "scan_shift_tb", "--Mdir", str(build),
                   "-j", "3", "--x-assign", "unique", "--x-initial", "unique", "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-COMBDLY", "-Wno-LATCH",
                   "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", str(BENCH)] + [str(path) for path in sources]
        binary = [str(build / "Vscan_shift_tb"), "+verilator+rand+reset+2", "+verilator+seed+7"]
    else:
        command = ["iverilog", "-g2012", "-o", str(work / "scan_shift.vvp"), "-s", "scan_shift_tb",
                   str(BENCH)] + [str(path) for path in sources]
        binary = ["vvp", "-n", str(work / "scan_shift.vvp")]
    seconds = run(command, work / "compile.log", timeout)
    print(f"Compiled with {simulator} in {seconds:.0f} s")
    seconds = run(binary + plusargs, work / "simulation.log", timeout)
    print(f"Simulated in {seconds:.0f} s")
    return (work / "simulation.log").read_text()


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a netlist.")
    parser.add_argument("--netlist", required=True, type=Path, help="netlist written from the stitched database")
    parser.add_argument("--chains", required=True, type=Path, help="chain record written by flow/scan_stitch.tcl")
    parser.add_argument("--work", required=True, type=Path, help="scratch folder")
    parser.add_argument("--liberty", nargs="*", help="Liberty files (default: $SLOW_LIB_FILES)")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool run")
    args = parser.parse_args()

    for path in (args.netlist, args.chains, BENCH, CLOCK_GATE_MODEL):
        if not path.is_file():
            fail(f"missing {path}")
    args.work.mkdir(parents=True, exist_ok=True)

    chains = read_chains(args.chains)
    sources = build_models(args.netlist, liberty_files(args.liberty), args.work) + [args.netlist]
    plusargs = []
    for index, chain in sorted(chains.items()):
        plusargs += [f"+length{index}={chain['length']}", f"+parity{index}={chain['inversions'] % 2}"]
    output = simulate(args.simulator, sources, plusargs, args.work, args.timeout)

    # RESULT
    # Every chain must report a pass, and the bench must finish with its own pass line.
    failures = 0
    for index, chain in sorted(chains.items()):
        found = re.search(rf"^SCAN chain {index} (PASS|FAIL)(.*)$", output, re.M)
        if not found:
            print(f"FAIL chain {index} ({chain['clock']}, {chain['length']} flops): no result from the bench")
            failures += 1
            continue
        print(f"{found.group(1)} chain {index} ({chain['clock']}, {chain['length']} flops, "
              f"{chain['inversions']} inversions):{found.group(2)}")
        failures += found.group(1) != "PASS"
    if failures or not re.search(r"^SCAN PASS", output, re.M):
        print(f"SCAN SHIFT FAIL ({failures} of {CHAINS} chains)")
        return 1
    print("SCAN SHIFT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
