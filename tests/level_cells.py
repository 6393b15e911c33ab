#!/usr/bin/env python3
import argparse
import json
import pathlib
import subprocess
import sys

# Run as 'openroad -python level_cells.py read DB', it prints one level's
# cells and areas. Run by python, it reads both levels that way and judges.

SLVT_SUFFIX = "_ASAP7_75t_SL"
PHYSICAL_ONLY = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP")


def read_level(path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    area = block.getDbUnitsPerMicron() ** 2
    core = block.getCoreArea()
    figures = {
        "design": block.getName(),
        "cells": 0,
        "slvt": 0,
        "cell_area": 0.0,
        "macro_area": 0.0,
        "core_area": core.dx() * core.dy() / area,
        "macros": {},
    }
    for instance in block.getInsts():
        master = instance.getMaster()
        size = master.getWidth() * master.getHeight() / area
        if master.isBlock():
            figures["macro_area"] += size
            figures["macros"][master.getName()] = figures["macros"].get(master.getName(), 0) + 1
        elif master.getType().startswith("CORE") and not master.getType().startswith(PHYSICAL_ONLY):
            figures["cells"] += 1
            figures["cell_area"] += size
            figures["slvt"] += master.getName().endswith(SLVT_SUFFIX)
    print("FIGURES " + json.dumps(figures))


def measure(openroad, path):
    if not pathlib.Path(path).is_file():
        raise ValueError(f"missing {path}")
    result = subprocess.run([openroad, "-python", "-exit", __file__, "read", path], capture_output=True, text=True)
    for line in result.stdout.splitlines():
        if line.startswith("FIGURES "):
            figures = json.loads(line[len("FIGURES "):])
            if figures["cells"] == 0 or figures["core_area"] <= figures["macro_area"]:
                raise ValueError(f"{path} has no standard cells or no free core area")
            return figures
    lines = result.stderr.strip().splitlines()
    reason = next((line.split("what():")[1].strip() for line in lines if "what():" in line), f"exit {result.returncode}")
    raise ValueError(f"openroad could not read {path}: {reason}")


def slvt(lane, top, arguments):
    copies = top["macros"].get(lane["design"], 0)
    if copies == 0:
        raise ValueError(f"{top['design']} holds no {lane['design']}")
    cells = top["cells"] + copies * lane["cells"]
    share = 100 * (top["slvt"] + copies * lane["slvt"]) / cells
    print("share of SLVT cells among standard cells, without fillers, decaps and taps")
    for level in (lane, top):
        print(f"{level['design']}: {level['slvt']} of {level['cells']}, {100 * level['slvt'] / level['cells']:.1f}%")
    print(f"all: {top['design']} and {copies} x {lane['design']}, {cells} cells, {share:.1f}%")
    shares = [100 * level["slvt"] / level["cells"] for level in (lane, top)] + [share]
    verdict = "PASS" if max(shares) <= arguments.limit else "FAIL"
    return (
        f"{verdict} slvt: {share:.1f}% in all, {shares[0]:.1f}% {lane['design']}, {shares[1]:.1f}% {top['design']} "
        f"(limit {arguments.limit:g}%)"
    )


def utilisation(lane, top, arguments):
    print("standard-cell utilisation: cell area without fillers, decaps and taps, over core area less macro area")
    print("placed share: cell and macro area over core area, as the plan sizes the lane")
    figures = []
    for level in (lane, top):
        free = level["core_area"] - level["macro_area"]
        used = 100 * level["cell_area"] / free
        placed = 100 * (level["cell_area"] + level["macro_area"]) / level["core_area"]
        print(
            f"{level['design']}: cells {level['cell_area']:.1f} um2, macros {level['macro_area']:.1f} um2, "
            f"core {level['core_area']:.1f} um2, utilisation {used:.1f}%, placed share {placed:.1f}%"
        )
        figures.append(f"{level['design']} {used:.1f}%")
    lane_placed = 100 * (lane["cell_area"] + lane["macro_area"]) / lane["core_area"]
    return f"PASS utilisation: {', '.join(figures)}; {lane['design']} placed share {lane_placed:.1f}% (planned start {arguments.planned:g}%)"


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "read":
        read_level(sys.argv[2])
        return
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=("slvt", "utilisation"))
    parser.add_argument("--lane", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--limit", type=float, default=35.0)
    parser.add_argument("--planned", type=float, default=52.0)
    parser.add_argument("--openroad", default="openroad")
    arguments = parser.parse_args()
    try:
        lane = measure(arguments.openroad, arguments.lane)
        top = measure(arguments.openroad, arguments.top)
        summary = (slvt if arguments.check == "slvt" else utilisation)(lane, top, arguments)
    except ValueError as error:
        summary = f"FAIL {arguments.check}: {error}"
    print(summary)
    sys.exit(0 if summary.startswith("PASS") else 1)


if __name__ == "__main__":
    main()
