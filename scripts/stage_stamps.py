#!/usr/bin/env python3
import argparse
import hashlib
import os
import pathlib

import yaml

# The router's thread count is left out with the others: its result does
# not depend on it (run drt-threads-1), so that a level routed by make
# signoff at 15 threads is not routed again at its own count.
IGNORED = {"NUM_CORES", "KEEP_VARS", "OPENROAD_ARGS", "OPENROAD_CMD", "OPENROAD_NO_EXIT_CMD",
           "OPENROAD_GUI_CMD", "MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MXU_DRT_THREADS"}

# Settings of our own, by stage
OWN_PREFIXES = {"floorplan": ("MXU_FP_",), "place": ("MXU_SCAN_",), "cts": ("MXU_SDC", "MXU_CTS_"), "grt": ("MXU_GRT_",),
                "route": ("MXU_DRT_",), "eco": ("MXU_SDC", "MXU_ECO_")}

# Settings that the flow counts to the detailed route but that act after
# it: the ECO before filler placement has a stage of its own, so that a
# changed ECO does not route the level again.
MOVED = {"PRE_FILLCELL_TCL": "eco"}

# Layouts are read only when the final stage merges them, and a GDS file
# carries its write time, so an unchanged block's new GDS would otherwise
# restart every stage of the level above.
LAYOUTS = (".gds", ".gds.gz", ".oas")


def stage_settings(stage):
    table = pathlib.Path(os.environ["FLOW_HOME"], "scripts", "variables.yaml")
    known = yaml.safe_load(table.read_text())
    names = set()
    for name, entry in known.items():
        stages = entry.get("stages")
        if name in MOVED:
            if MOVED[name] == stage:
                names.add(name)
        elif stages is None or "All stages" in stages or stage in stages:
            names.add(name)
    prefixes = OWN_PREFIXES.get(stage, ())
    names |= {name for name in os.environ if name.startswith(prefixes)}
    return sorted(names - IGNORED)


def digest(stage):
    lines = []
    for name in stage_settings(stage):
        value = os.environ.get(name)
        if value is None:
            continue
        lines.append(f"{name}={value}")
        for word in value.split():
            path = pathlib.Path(word)
            if path.is_file() and (stage == "final" or not word.endswith(LAYOUTS)):
                lines.append(f"  {word} {hashlib.sha256(path.read_bytes()).hexdigest()}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage")
    parser.add_argument("stamp", type=pathlib.Path)
    args = parser.parse_args()
    text = digest(args.stage)
    if args.stamp.is_file() and args.stamp.read_text() == text:
        return
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    args.stamp.write_text(text)


if __name__ == "__main__":
    main()
