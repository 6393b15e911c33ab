#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

from tool_logs import last_lines, run

UNKNOWN = re.compile(r"^RESET_X unknown (\S+) in (\d+) cycles, first in cycle (\d+)")
CHECKED = re.compile(r"^RESET_X checked (\d+) output bits, (\d+) clk cycles, (\d+) ring_clk cycles, (\d+) unknown")
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)


# RTL
# Icarus cannot read the top's SystemVerilog, so Yosys elaborates it and
# writes it back as plain Verilog, with the models' modules left as black
# boxes for Icarus to fill.
def rtl_netlist(args, work):
    root = Path(args.root)
    with open(root / args.design) as handle:
        design = json.load(handle)
    files = [str(root / name) for name in design["files"]]
    models = []
    for model in args.models:
        models += MODULE.findall(Path(model).read_text())
    boxes = " ".join(f"--blackboxed-module {name}" for name in models)
    netlist = work / "rtl.v"
    script = (f"read_slang {' '.join(files)} {' '.join(args.models)} --top {design['top']} {boxes}; "
              f"hierarchy -top {design['top']}; proc; bwmuxmap; opt_clean; write_verilog -noattr {netlist}")
    if run(["yosys", "-q", "-p", script], work / "yosys.log", args.timeout):
        return None, "RTL not read:\n" + last_lines(work / "yosys.log")
    return [str(netlist)], None


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", nargs="+", help="the top's gate netlist and its lane's")
    source.add_argument("--design", help="design description whose RTL files are read, relative to --root")
    parser.add_argument("--root", default=".", help="folder that holds the RTL named in --design")
    parser.add_argument("--cells", help="cell models written from the kit's Liberty, for netlists")
    parser.add_argument("--models", nargs="*", default=[], help="models of the clock gate and the macros")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    start = time.monotonic()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    kind = "gate netlists" if args.netlist else "RTL"

    inputs = [args.bench, *args.models] + (args.netlist + [args.cells or ""] if args.netlist else [])
    missing = [path for path in inputs if not Path(path).is_file()]
    if missing:
        print(f"FAIL four_state_reset: no file {missing[0] or 'of cell models'}")
        return 1

    try:
        if args.netlist:
            sources = [args.cells, *args.netlist]
        else:
            sources, error = rtl_netlist(args, work)
            if error:
                print(error)
                print("FAIL four_state_reset: RTL not read by Yosys")
                return 1

        command = ["iverilog", "-g2012", "-o", str(work / "reset_x.vvp"), "-s", "reset_x_tb",
                   *sources, *args.models, args.bench]
        if run(command, work / "iverilog.log", args.timeout):
            print(last_lines(work / "iverilog.log"))
            print("FAIL four_state_reset: Icarus build failed")
            return 1
        built = time.monotonic() - start
        if run(["vvp", "-n", str(work / "reset_x.vvp")], work / "run.log", args.timeout):
            print(last_lines(work / "run.log"))
            print("FAIL four_state_reset: run failed")
            return 1
    except subprocess.TimeoutExpired as error:
        print(f"FAIL four_state_reset: {Path(error.cmd[0]).name} ran past {args.timeout} s")
        return 1

    unknown = []
    checked = None
    with open(work / "run.log") as handle:
        for line in handle:
            if line.startswith("RESET_X"):
                print(line.rstrip())
            match = UNKNOWN.match(line)
            if match:
                unknown.append((match.group(1), int(match.group(2)), int(match.group(3))))
            match = CHECKED.match(line)
            if match:
                checked = [int(value) for value in match.groups()]
    elapsed = time.monotonic() - start
    print(f"{kind}: build {built:.0f} s, run {elapsed - built:.0f} s")

    if checked is None:
        print(last_lines(work / "run.log"))
        print("FAIL four_state_reset: the run ended before its checks")
        return 1
    outputs, clk_cycles, ring_cycles, _ = checked
    if unknown:
        names = sorted({re.sub(r"\[\d+\]$", "", name) for name, _, _ in unknown})
        print(f"FAIL four_state_reset: {len(unknown)} of {outputs} control output bits unknown after reset "
              f"({', '.join(names)}), {kind}")
        return 1
    print(f"PASS four_state_reset: {outputs} control output bits known in {clk_cycles} clk and "
          f"{ring_cycles} ring_clk cycles after minimum resets, {kind}, {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
