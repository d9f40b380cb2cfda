#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

# The shared helpers are imported from beside this file, without leaving a bytecode cache in the checkout.
sys.dont_write_bytecode = True
from scan_shift_sim import ROOT, build_models, liberty_files, run  # noqa: E402

RUNS = {
    "idle": ("window_start_ns", "window_end_ns"),
    "rate4k30": ("window_start_ns", "window_end_ns"),
    "workload": ("load_start_ns", "load_end_ns"),
}
FULL_LOAD = "workload"
GROUPS = ("Clock", "Sequential", "Combinational", "Macro")
LIMITS_PCT = {"idle": 15.0, "rate4k30": 35.0}
MIN_ANNOTATED_PCT = 95.0
SCOPE = "power_window/bench/dut"

# The bench prints its window marks only at its end, so each run is simulated twice: once whole for the marks and
# its pass line, then again with the dump opened at the first mark and the simulation stopped at the second.
WINDOW_MODULE = """`timescale 1ns / 1ps
module power_window;
  {top} bench ();

  real from_ns;
  real to_ns;
  string activity_file;

  initial begin
    if ($value$plusargs("window_from_ns=%f", from_ns) && $value$plusargs("window_to_ns=%f", to_ns) &&
        $value$plusargs("activity_file=%s", activity_file)) begin
      #(from_ns);
      $dumpfile(activity_file);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $display("POWER WINDOW closed at %0t", $realtime);
      $finish;
    end
  end
endmodule
"""


class CheckError(Exception):
    pass


def start(command, log):
    try:
        return subprocess.Popen(command, stdout=open(log, "w"), stderr=subprocess.STDOUT, cwd=ROOT)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not installed")


def wait_all(jobs, timeout):
    """Wait for (name, process, log) jobs; any non-zero exit or time-out is a failure."""
    deadline = time.monotonic() + timeout
    errors = []
    for name, process, log in jobs:
        try:
            process.wait(timeout=max(1, deadline - time.monotonic()))
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            errors.append(f"{name}: ran past {timeout} s (log {log})")
            continue
        if process.returncode != 0:
            tail = "".join(Path(log).read_text(errors="replace").splitlines(True)[-10:])
            errors.append(f"{name}: exited with {process.returncode} (log {log})\n{tail}")
    if errors:
        raise CheckError("\n".join(errors))


# DESIGN DESCRIPTION
def read_design(path):
    design = json.loads((ROOT / path).read_text())
    bench = design["bench"]
    for name in RUNS:
        if f"+test={name}" not in bench["plusargs"]:
            raise CheckError(f"{path} lists no bench run +test={name}")
    return design


# GATE-LEVEL BENCH
def build_bench(design, netlist, liberty, work, threads, timeout):
    sources = build_models(netlist, liberty, work) + [netlist]
    bench = design["bench"]
    bench_files = [ROOT / name for name in bench["files"]]
    window = work / "power_window.v"
    window.write_text(WINDOW_MODULE.format(top=bench["top"]))

    # Verilator dumps every scope whatever $dumpvars names, which is needed here: OpenSTA annotates pins by cell
    # instance, so the cells' own ports must be in the dump. The SRAM model drives X while disabled, and
    # --x-assign 0 makes that repeatable from run to run.
    build = work / "verilator"
    command = ["verilator", "--binary", "--timing", "--trace", "--top-module", "power_window", "--Mdir", str(build),
               "-j", str(threads), "--x-assign", "0", "--x-initial", "0", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-COMBDLY", "-Wno-LATCH", "-Wno-ZERODLY",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
    command += [f"+incdir+{ROOT / name}" for name in bench.get("inc") or []]
    command += [str(window)] + [str(path) for path in bench_files + sources]
    seconds = run(command, work / "verilator.log", timeout)
    print(f"Built the gate-level bench in {seconds:.0f} s")
    return build / "Vpower_window"


def read_marks(name, log):
    text = log.read_text(errors="replace")
    if re.search(r"BENCH FAIL|%Error|Assertion failed", text) or not re.search(r"^BENCH PASS$", text, re.M):
        raise CheckError(f"run {name} did not pass on the netlist (log {log})")
    marks = []
    for figure in RUNS[name]:
        found = re.findall(rf"^FIGURE {figure} (\d+)$", text, re.M)
        if len(found) != 1:
            raise CheckError(f"run {name} printed {len(found)} {figure} marks, expected one (log {log})")
        marks.append(int(found[0]))
    if marks[1] <= marks[0]:
        raise CheckError(f"run {name}: window {marks[0]} to {marks[1]} ns is empty")
    return marks


def simulate(binary, period_ns, work, timeout):
    seconds = time.monotonic()
    jobs = [(name, start([str(binary), f"+test={name}", f"+period_ns={period_ns}"], work / f"{name}.log"),
             work / f"{name}.log") for name in RUNS]
    wait_all(jobs, timeout)
    windows = {name: read_marks(name, work / f"{name}.log") for name in RUNS}
    print(f"Ran the three benches in {time.monotonic() - seconds:.0f} s")

    seconds = time.monotonic()
    jobs = []
    for name, (from_ns, to_ns) in windows.items():
        log = work / f"{name}_window.log"
        command = [str(binary), f"+test={name}", f"+period_ns={period_ns}", f"+window_from_ns={from_ns}",
                   f"+window_to_ns={to_ns}", f"+activity_file={work / f'{name}.vcd'}"]
        jobs.append((name, start(command, log), log))
    wait_all(jobs, timeout)
    for name, _, log in jobs:
        text = log.read_text(errors="replace")
        if re.search(r"BENCH FAIL|%Error|Assertion failed", text) or "POWER WINDOW closed" not in text:
            raise CheckError(f"run {name} did not reach the end of its window (log {log})")
    print(f"Dumped the three windows in {time.monotonic() - seconds:.0f} s")
    for name in RUNS:
        renamed = rename_hash_codes(work / f"{name}.vcd")
        if renamed:
            print(f"{name}: {renamed} VCD identifier codes that start with '#' renamed")
    return windows


# OpenSTA's read_vcd takes any token that starts with '#' for a time stamp, so a vector or real change whose
# identifier code starts with '#' stops it (std::stoll). Verilator hands out such codes, so they are renamed.
def rename_hash_codes(path):
    codes = set()
    with open(path) as dump:
        for line in dump:
            if line.lstrip().startswith("$var"):
                codes.add(line.split()[3])
            elif "$enddefinitions" in line:
                break
    renames = {}
    serial = 0
    for code in sorted(code for code in codes if code.startswith("#")):
        while f"%{serial}%" in codes:
            serial += 1
        renames[code] = f"%{serial}%"
        serial += 1
    if not renames:
        return 0

    temporary = path.with_name(path.name + ".renamed")
    in_definitions = True
    with open(path) as dump, open(temporary, "w") as out:
        for line in dump:
            if in_definitions:
                words = line.split()
                if words and words[0] == "$var" and words[3] in renames:
                    line = line.replace(f" {words[3]} ", f" {renames[words[3]]} ", 1)
                elif "$enddefinitions" in line:
                    in_definitions = False
            elif line[0] in "brBR":
                value, _, code = line.rstrip("\n").partition(" ")
                if code in renames:
                    line = f"{value} {renames[code]}\n"
            elif line[0] in "01xzXZ" and line[1:].rstrip("\n") in renames:
                code = line[1:].rstrip("\n")
                line = f"{line[0]}{renames[code]}\n"
            out.write(line)
    temporary.replace(path)
    return len(renames)


# POWER
def power_script(args, design, liberty, name, work):
    # With extracted parasitics the netlist goes to OpenSTA itself, which names escaped instances as the dump
    # does. The placed database needs OpenROAD for its estimate.
    if args.no_spef:
        lines = [f"source {os.environ['PLATFORM_TCL']}"]
        lines += [f"read_liberty {path}" for path in liberty]
        lines += [f"read_db {args.db}", f"read_sdc {args.sdc}"]
        lines += [f"source {os.environ['SET_RC_TCL']}", "estimate_parasitics -placement"]
    else:
        lines = [f"read_liberty {path}" for path in liberty]
        lines += [f"read_verilog {args.netlist}", f"link_design {design['top']}"]
        lines += ["set ::clock_tree_built 1", f"read_sdc {args.sdc}", f"read_spef {args.spef}"]

    macro_filter = " || ".join(f"ref_name == {macro}" for macro in design["macros"])
    lines += [
        f"read_vcd -scope {SCOPE} {work / f'{name}.vcd'}",
        'puts "ANNOTATION BEGIN"',
        "report_activity_annotation",
        'puts "ANNOTATION END"',
        "foreach clock [all_clocks] { puts \"CLOCK [get_name $clock] [get_property $clock period]\" }",
        f'set macros [get_cells -filter "{macro_filter}"]',
        'puts "MACROS [llength $macros]"',
        f"report_power -digits 6 > {work / f'{name}_power.rpt'}",
        f"report_power -format json -digits 6 > {work / f'{name}_power.json'}",
        f"report_power -instances $macros -format json -digits 6 > {work / f'{name}_macros.json'}",
    ]
    script = work / f"{name}_power.tcl"
    script.write_text("\n".join(lines) + "\n")
    return script


def read_power(name, design, period_ns, work):
    log = (work / f"{name}_power.log").read_text(errors="replace")
    section = re.search(r"^ANNOTATION BEGIN$(.*)^ANNOTATION END$", log, re.M | re.S)
    if not section:
        raise CheckError(f"{name}: no activity annotation report (log {work / f'{name}_power.log'})")
    counts = {origin: int(count) for origin, count in re.findall(r"^(\w+)\s+(\d+)$", section.group(1), re.M)}
    total_pins = sum(counts.values())
    annotated = counts.get("vcd", 0)
    annotated_pct = 100.0 * annotated / total_pins if total_pins else 0.0

    clocks = dict(re.findall(r"^CLOCK (\S+) (\S+)$", log, re.M))
    main_clock = design["clocks"][0]["port"]
    if main_clock not in clocks or abs(float(clocks[main_clock]) / (period_ns * 1000.0) - 1.0) > 0.01:
        raise CheckError(f"{name}: SDC clock {main_clock} is {clocks.get(main_clock)} ps, bench runs {period_ns} ns")

    found = re.search(r"^MACROS (\d+)$", log, re.M)
    if not found or int(found.group(1)) == 0:
        raise CheckError(f"{name}: no instance of {' '.join(design['macros'])} in the netlist")
    macro_count = int(found.group(1))

    # Standard cells are the whole design less the SRAM instances. The Macro group must hold exactly those.
    groups = json.loads((work / f"{name}_power.json").read_text())
    macros = json.loads((work / f"{name}_macros.json").read_text())
    cells = {}
    for kind in ("internal", "switching", "leakage", "total"):
        macro_watts = sum(instance[kind] for instance in macros)
        if abs(macro_watts - groups["Macro"][kind]) > 1e-9 + 1e-4 * abs(macro_watts):
            raise CheckError(f"{name}: Macro group {kind} power {groups['Macro'][kind]:.6e} W is not the SRAMs' "
                             f"{macro_watts:.6e} W")
        cells[kind] = 1000.0 * (groups["Total"][kind] - macro_watts)
    group_mw = {group: {kind: 1000.0 * groups[group][kind] for kind in ("internal", "switching", "leakage", "total")}
                for group in GROUPS}
    return {"cells": cells, "groups": group_mw, "macro_mw": 1000.0 * sum(instance["total"] for instance in macros),
            "macro_count": macro_count, "pins": total_pins, "annotated": annotated, "annotated_pct": annotated_pct}


def analyse(args, design, liberty, work, threads, timeout):
    seconds = time.monotonic()
    jobs = []
    for name in RUNS:
        script = power_script(args, design, liberty, name, work)
        log = work / f"{name}_power.log"
        tool = ["openroad", "-no_init", "-no_splash"] if args.no_spef else ["sta", "-no_init", "-no_splash"]
        command = tool + ["-exit", "-threads", str(threads), str(script)]
        jobs.append((name, start(command, log), log))
    wait_all(jobs, timeout)
    period_ns = design["clocks"][0]["period_ns"]
    results = {name: read_power(name, design, period_ns, work) for name in RUNS}
    print(f"Analysed power in {time.monotonic() - seconds:.0f} s")
    return results


# REPORT
def write_report(path, args, windows, results, period_ns, elapsed):
    lines = ["Standard-cell power ratio at SS 0.63 V 100 C", ""]
    lines.append(f"Netlist      {args.netlist}")
    if args.no_spef:
        lines.append(f"Parasitics   ESTIMATE from placement ({args.db}), not extracted")
    else:
        lines.append(f"Parasitics   {args.spef}")
    lines.append(f"Clock        {period_ns} ns")
    lines.append("")
    lines.append(f"{'run':<10} {'window ns':>17} {'cycles':>7} {'total mW':>9} {'internal':>9} {'switching':>9} "
                 f"{'leakage':>9} {'SRAM mW':>8} {'activity':>8}")
    for name, (from_ns, to_ns) in windows.items():
        result = results[name]
        cells = result["cells"]
        lines.append(f"{name:<10} {f'{from_ns}-{to_ns}':>17} {round((to_ns - from_ns) / period_ns):>7} "
                     f"{cells['total']:>9.3f} {cells['internal']:>9.3f} {cells['switching']:>9.3f} "
                     f"{cells['leakage']:>9.3f} {result['macro_mw']:>8.3f} {result['annotated_pct']:>7.1f}%")
    lines.append("")

    # GROUPS
    # The Macro group is the SRAMs alone. Their view is typical-only, so those figures are estimates.
    lines.append(f"{'run':<10} {'group':<14} {'internal':>9} {'switching':>9} {'leakage':>9} {'total mW':>9}")
    for name in windows:
        for group in GROUPS:
            power = results[name]["groups"][group]
            lines.append(f"{name:<10} {group:<14} {power['internal']:>9.3f} {power['switching']:>9.3f} "
                         f"{power['leakage']:>9.3f} {power['total']:>9.3f}")
    lines.append("")

    failures = []
    for name, result in results.items():
        if result["annotated_pct"] < MIN_ANNOTATED_PCT:
            failures.append(f"{name}: activity on {result['annotated']} of {result['pins']} pins "
                            f"({result['annotated_pct']:.1f}%, at least {MIN_ANNOTATED_PCT:.0f}% needed)")
    full = results[FULL_LOAD]["cells"]["total"]
    if full <= 0.0:
        failures.append(f"{FULL_LOAD} gives no standard-cell power")
        full = float("inf")
    for name, limit in LIMITS_PCT.items():
        ratio = 100.0 * results[name]["cells"]["total"] / full
        verdict = "PASS" if ratio <= limit else "FAIL"
        lines.append(f"{name + ' / ' + FULL_LOAD:<22} {ratio:6.1f}%   limit {limit:.0f}%   {verdict}")
        if verdict == "FAIL":
            failures.append(f"{name} is {ratio:.1f}% of full load, above {limit:.0f}%")
    lines.append("")
    lines.append(f"SRAM instances excluded: {results[FULL_LOAD]['macro_count']}")
    lines.append(f"Run time {elapsed / 60:.1f} min")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("POWER RATIO " + ("FAIL" if failures else "PASS") + (" (estimate)" if args.no_spef else ""))
    path.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return not failures


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of idle and 4K30 against full load.")
    parser.add_argument("--netlist", required=True, type=Path, help="final gate-level Verilog")
    parser.add_argument("--spef", type=Path, help="extracted parasitics at the slow corner")
    parser.add_argument("--no-spef", action="store_true", help="estimate parasitics from the placement in --db")
    parser.add_argument("--db", type=Path, help="placed database that --netlist was written from (with --no-spef)")
    parser.add_argument("--sdc", required=True, type=Path, help="functional constraints")
    parser.add_argument("--work", required=True, type=Path, help="scratch folder")
    parser.add_argument("--report", required=True, type=Path, help="report file")
    parser.add_argument("--liberty", nargs="*", help="slow-corner Liberty files "
                        "(default: $WC_NLDM_LIB_FILES and $ADDITIONAL_LIBS)")
    parser.add_argument("--design", type=Path, default=Path("design.json"), help="design file with the bench")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool step")
    args = parser.parse_args()
    began = time.monotonic()

    for name in ("netlist", "spef", "db", "sdc", "work", "report"):
        if getattr(args, name) is not None:
            setattr(args, name, getattr(args, name).resolve())
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.unlink(missing_ok=True)

    try:
        # INPUTS
        if args.no_spef == (args.spef is not None):
            raise CheckError("give exactly one of --spef and --no-spef")
        if args.no_spef and args.db is None:
            raise CheckError("--no-spef needs --db, the placed database of the netlist")
        for path in (args.netlist, args.spef, args.db, args.sdc):
            if path is not None and not path.is_file():
                raise CheckError(f"missing {path}")
        needed = [] if args.liberty else ["WC_NLDM_LIB_FILES"]
        needed += ["PLATFORM_TCL", "SET_RC_TCL"] if args.no_spef else []
        for variable in needed:
            if not os.environ.get(variable):
                raise CheckError(f"${variable} is not set: source the flow's vars.sh")
        liberty = args.liberty or f"{os.environ['WC_NLDM_LIB_FILES']} {os.environ.get('ADDITIONAL_LIBS', '')}".split()
        missing = [path for path in liberty if not Path(path).is_file()]
        if missing:
            raise CheckError(f"missing Liberty files: {' '.join(missing)}")
        design = read_design(args.design)
        period_ns = design["clocks"][0]["period_ns"]
        args.work.mkdir(parents=True, exist_ok=True)

        # SIMULATION
        binary = build_bench(design, args.netlist, liberty_files(liberty), args.work, args.threads, args.timeout)
        windows = simulate(binary, period_ns, args.work, args.timeout)

        # ANALYSIS
        # One session for each run, so that no activity carries over from another run's file.
        threads = max(1, args.threads // len(RUNS))
        results = analyse(args, design, liberty, args.work, threads, args.timeout)
    except CheckError as error:
        message = f"FAIL {error}\nPOWER RATIO FAIL (the check did not complete)"
        args.report.write_text(message + "\n")
        print(message)
        return 1
    except SystemExit as stop:
        # The shared helpers stop on a tool failure after printing its cause.
        args.report.write_text("POWER RATIO FAIL (the check did not complete, see its output)\n")
        raise stop

    return 0 if write_report(args.report, args, windows, results, period_ns, time.monotonic() - began) else 1


if __name__ == "__main__":
    sys.exit(main())
