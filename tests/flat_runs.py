#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

from stitch_spef import StitchError, stitch

TESTS = pathlib.Path(__file__).resolve().parent
INPUTS = ("FLAT_TOP_NETLIST", "FLAT_LANE_NETLIST", "FLAT_TOP_SPEF", "FLAT_LANE_SPEF")
SLACK = re.compile(r"^SLACK setup (\S+) hold (\S+)$", re.M)
CLOCK = re.compile(r"^CLOCK (\S+) sinks (\d+) earliest (\S+) (\S+) latest (\S+) (\S+)$", re.M)
CLOCK_DEFINITION = (
    "arrival: latest arrival of the rising edge at a register or SRAM clock pin, from the edge at the clock port "
    "and through the port's driving cell, at SS with the SDC's derates; insertion: the latest arrival; "
    "skew: the latest minus the earliest arrival among the clock's sinks"
)


def run_session(script, corner, mode, arguments):
    name = f"{script}_{corner}_{mode}"
    environment = dict(os.environ)
    environment.update(
        FLAT_LIBERTY=os.environ[f"FLAT_{corner.upper()}_LIBERTY"],
        FLAT_MODE=mode,
        FLAT_SDC=str(pathlib.Path(arguments.sdc_folder) / f"{mode}.sdc"),
        FLAT_STITCHED_SPEF=str(arguments.out / "stitched.spef"),
        FLAT_REPORT=str(arguments.out / f"{name}.rpt"),
        FLAT_CLOCKS=" ".join(arguments.clocks),
    )
    command = [arguments.sta, "-no_splash", "-threads", "1", "-exit", str(TESTS / f"{script}.tcl")]
    start = time.monotonic()
    with open(arguments.out / f"{name}.log", "w") as log:
        result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT)
    text = (arguments.out / f"{name}.log").read_text()
    errors = [line for line in text.splitlines() if line.startswith("Error")]
    return {
        "corner": corner,
        "mode": mode,
        "log": arguments.out / f"{name}.log",
        "code": result.returncode,
        "error": errors[-1] if errors else "",
        "text": text,
        "minutes": (time.monotonic() - start) / 60,
    }


def session_trouble(session):
    if session["code"] != 0:
        return f"sta stopped ({session['error'] or 'exit ' + str(session['code'])}), see {session['log']}"
    return ""


def timing(sessions, arguments):
    failures = []
    figures = {}
    for session in sessions:
        label = f"{session['corner']} {session['mode']}"
        trouble = session_trouble(session)
        match = SLACK.search(session["text"])
        if trouble or not match:
            failures.append(f"{label}: {trouble or 'no slack in ' + str(session['log'])}")
            continue
        setup, hold = (float(value) for value in match.groups())
        figures[label] = (setup, hold)
        print(f"{label}: setup {setup:+.1f} ps, hold {hold:+.1f} ps ({session['minutes']:.1f} min)")
        for check, slack in (("setup", setup), ("hold", hold)):
            if slack < 0:
                failures.append(f"{check} {slack:+.1f} ps at {label}")
    print(f"paths: {arguments.out}/flat_timing_*.rpt")
    if failures:
        return f"FAIL flat_timing: {'; '.join(failures)}"
    setup_label = min(figures, key=lambda label: figures[label][0])
    hold_label = min(figures, key=lambda label: figures[label][1])
    return (
        f"PASS flat_timing: worst setup {figures[setup_label][0]:+.1f} ps ({setup_label}), "
        f"worst hold {figures[hold_label][1]:+.1f} ps ({hold_label})"
    )


def clock_tree(sessions, arguments):
    session = sessions[0]
    trouble = session_trouble(session)
    if trouble:
        return f"FAIL clock_tree: {trouble}"
    print(CLOCK_DEFINITION)
    found = {match[0]: match for match in CLOCK.findall(session["text"])}
    failures = []
    figures = []
    for clock in arguments.clocks:
        if clock not in found:
            failures.append(f"no figures for {clock} in {session['log']}")
            continue
        _, sinks, earliest, first, latest, last = found[clock]
        insertion = float(latest)
        skew = insertion - float(earliest)
        print(f"{clock}: {sinks} sinks, insertion {insertion:.1f} ps at {last}, skew {skew:.1f} ps from {first}")
        figures.append(f"{clock} insertion {insertion:.1f} ps, skew {skew:.1f} ps")
        if insertion > arguments.insertion_limit:
            failures.append(f"{clock} insertion {insertion:.1f} ps over {arguments.insertion_limit:g}")
        if skew > arguments.skew_limit:
            failures.append(f"{clock} skew {skew:.1f} ps over {arguments.skew_limit:g}")
    if failures:
        return f"FAIL clock_tree: {'; '.join(failures)}"
    return f"PASS clock_tree: {'; '.join(figures)} (limits {arguments.insertion_limit:g} and {arguments.skew_limit:g} ps)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=("timing", "clock"))
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--sdc-folder", required=True)
    parser.add_argument("--sessions", nargs="+", default=["slow:func", "fast:func", "slow:shift", "fast:shift"])
    parser.add_argument("--clocks", nargs="+", default=["clk", "ring_clk"])
    parser.add_argument("--insertion-limit", type=float, default=595.0)
    parser.add_argument("--skew-limit", type=float, default=100.0)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--sta", default="sta")
    arguments = parser.parse_args()
    name = "flat_timing" if arguments.check == "timing" else "clock_tree"

    # INPUTS
    missing = [os.environ.get(key, key) for key in INPUTS if not pathlib.Path(os.environ.get(key, "")).is_file()]
    if missing:
        print(f"FAIL {name}: missing {' '.join(missing)}")
        sys.exit(1)
    arguments.out.mkdir(parents=True, exist_ok=True)
    lanes = os.environ["FLAT_LANES"].split()
    try:
        stitched = stitch(os.environ["FLAT_TOP_SPEF"], os.environ["FLAT_LANE_SPEF"], arguments.out / "stitched.spef", lanes)
    except (StitchError, OSError) as error:
        print(f"FAIL {name}: SPEF not stitched: {error}")
        sys.exit(1)
    print(f"{stitched} nets stitched across {' '.join(lanes)}")

    # SESSIONS
    # One corner a session, since a library name loads once.
    script = "flat_timing" if arguments.check == "timing" else "clock_tree"
    pairs = [pair.split(":") for pair in arguments.sessions]
    with ThreadPoolExecutor(arguments.jobs) as pool:
        sessions = list(pool.map(lambda pair: run_session(script, *pair, arguments), pairs))

    summary = timing(sessions, arguments) if arguments.check == "timing" else clock_tree(sessions, arguments)
    print(summary)
    sys.exit(0 if summary.startswith("PASS") else 1)


if __name__ == "__main__":
    main()
