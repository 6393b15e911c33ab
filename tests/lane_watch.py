#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import subprocess
import sys

MODELS = ["models/fakeregfile_128x64.v", "models/fakeram7_64x256.v", "models/ICGx1_ASAP7_75t_R.v"]
# WATCHERS
# write: each lane's write arbiter and load port. clock: each lane's gated
# clock against a copy of the lane on the free-running clock.
PROBES = {
    "write": (["tests/lane_write_probe.sv", "tests/lane_write_probe_tb.sv"], "lane_write_probe_tb"),
    "clock": (["tests/lane_state_view.sv", "tests/lane_clock_probe.sv", "tests/lane_clock_probe_tb.sv"],
              "lane_clock_probe_tb"),
}
FIGURES = ("load_write_lines", "load_write_mean_cycles", "load_write_worst_cycles", "load_withheld_cycles",
           "lane_ready_falls", "skid_second_cycles", "bypass_reads", "lane_clock_stopped_pct", "lane_clock_longest_stop",
           "mac_throughput_pct")
FIGURE = re.compile(r"^FIGURE (\S+) (\S+)$", re.M)


def sources(design, swaps):
    stated = json.loads(pathlib.Path(design).read_text())
    files = []
    for path in stated["files"] + stated["bench"]["files"]:
        for old, new in swaps:
            if path.startswith(old):
                path = new + path[len(old):]
        files.append(path)
    return files, stated["bench"]["plusargs"], stated["clocks"][0]["period_ns"]


def build(folder, files, threads, probe, rules):
    watch, top = PROBES[probe]
    folder.mkdir(parents=True, exist_ok=True)
    # The clock watch also compares the second revision's count of lost
    # writeback cycles, which the base arbiter does not have.
    defines = ["+define+SECOND_REVISION"] if probe == "clock" and rules == "eco" else []
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", str(threads),
               "--timescale", "1ns/1ps", "--top-module", top, "--Mdir", str(folder / "obj"), *defines,
               *MODELS, *files, *watch]
    with open(folder / "build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(f"FAIL lane_watch: the bench did not build, see {folder / 'build.log'}")
        sys.exit(1)
    return folder / "obj" / f"V{top}"


def run(program, folder, plusargs, rules, period, falls, stopped):
    name = plusargs.replace("+", "").replace(" ", ",")
    arguments = plusargs.split() + [f"+revision={rules}", f"+period_ns={period}"]
    if falls:
        arguments.append(f"+ready_falls={falls}")
    if stopped:
        arguments.append(f"+stopped_min={stopped}")
    log = folder / f"{name}.log"
    try:
        result = subprocess.run([str(program), *arguments], capture_output=True, text=True, timeout=300)
        text = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        text = "timed out after 300 s"
    log.write_text(text)
    bench = re.findall(r"^BENCH (PASS|FAIL.*)$", text, re.M)
    probe = re.findall(r"^PROBE (PASS|FAIL.*)$", text, re.M)
    passed = bench == ["PASS"] and probe == ["PASS"]
    verdict = f"bench {bench[-1] if bench else 'gave no verdict'}, watch {probe[-1] if probe else 'gave no verdict'}"
    return name, passed, verdict, dict(FIGURE.findall(text)), log


def main():
    parser = argparse.ArgumentParser(description="the bench with a watcher on each lane")
    parser.add_argument("--probe", choices=sorted(PROBES), default="write")
    parser.add_argument("--design", required=True)
    parser.add_argument("--rules", choices=["base", "eco"], required=True)
    parser.add_argument("--folder", required=True, type=pathlib.Path)
    parser.add_argument("--swap", action="append", default=[], help="OLD=NEW, a source folder replaced")
    parser.add_argument("--runs", nargs="*", help="run names to keep, such as test=conflict")
    parser.add_argument("--ready-falls", action="append", default=[], help="RUN=N, ld_ready must fall N times")
    parser.add_argument("--stopped", action="append", default=[], help="RUN=N, every lane clock stops N edges in a row")
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()

    swaps = [tuple(pair.split("=", 1)) for pair in arguments.swap]
    falls = dict(pair.rsplit("=", 1) for pair in arguments.ready_falls)
    stopped = dict(pair.rsplit("=", 1) for pair in arguments.stopped)
    files, runs, period = sources(arguments.design, swaps)
    names = [plusargs.replace("+", "").replace(" ", ",") for plusargs in runs]
    missing = [name for name in arguments.runs or [] if name not in names]
    if missing:
        print(f"FAIL lane_watch {arguments.rules}: the bench has no run named {' '.join(missing)}")
        sys.exit(1)
    program = build(arguments.folder, files, arguments.threads, arguments.probe, arguments.rules)

    failed = 0
    for plusargs in runs:
        name = plusargs.replace("+", "").replace(" ", ",")
        if arguments.runs and name not in arguments.runs:
            continue
        name, passed, verdict, figures, log = run(program, arguments.folder, plusargs, arguments.rules, period,
                                                  falls.get(name), stopped.get(name))
        print(f"{'PASS' if passed else 'FAIL'} lane_watch {arguments.rules} {name}: {verdict}")
        for figure in FIGURES:
            if figure in figures:
                print(f"FIGURE {name} {figure} {figures[figure]}")
        if not passed:
            failed += 1
            text = log.read_text()
            for line in re.findall(r"^ERROR at .*$", text, re.M)[:8] + re.findall(r"^ERROR (?:clock )?watch .*$", text, re.M)[:8]:
                print(f"  {line}")
            print(f"  log: {log}")
    print(f"{'PASS' if failed == 0 else 'FAIL'} lane_watch {arguments.rules}: {failed} runs failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
