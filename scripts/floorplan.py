#!/usr/bin/env python3
import argparse
import json
import math
import pathlib
import sys

import odb

ROW = 0.27
SITE = 0.054
GRID = 0.432  # common multiple of the site width and the M5 track pitch

# LANE
UTILISATION = 0.52
BANK = (8.36, 33.6)
BANK_GAP = 2.16
BANK_END_MARGIN = 4.32
PIN_CHANNEL = 8.0
CHANNEL_DENSITY = 70
CORE_MARGIN = 0.54

# TOP
LANE_CHANNEL = 6.0
NORTH_STRIP = 20.0  # the spine's logic routes east and west over the lanes only here
SOUTH_MARGIN = 2.16
WEST_MARGIN = 2.16
MIN_SPINE = 70.0


def up_to(value, step):
    return math.ceil(value / step - 1e-9) * step


def down_to(value, step):
    return math.floor(value / step + 1e-9) * step


def cell_areas(odb_path):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(odb_path))
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    cells = 0
    cell_area = 0.0
    macros = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macros.setdefault(master.getName(), []).append(area)
        else:
            cells += 1
            cell_area += area
    return cells, cell_area, {name: (len(areas), sum(areas)) for name, areas in macros.items()}


def box(lx, ly, ux, uy):
    return f"{lx:.3f} {ly:.3f} {ux:.3f} {uy:.3f}"


def lane_outline(cells, cell_area, macros):
    banks, bank_area = macros.get("fakeregfile_128x64", (0, 0.0))
    if banks != 4:
        sys.exit(f"floorplan: expected 4 banks, found {banks}")
    column = 4 * BANK[1] + 3 * BANK_GAP
    core_height = up_to(column + 2 * BANK_END_MARGIN, ROW)
    core_width = up_to((cell_area + bank_area) / (UTILISATION * core_height), GRID)
    width = core_width + 2 * CORE_MARGIN
    height = core_height + 2 * CORE_MARGIN
    summary = {
        "level": "mxu_lane", "cells": cells, "cell_area_um2": round(cell_area, 1),
        "macro_area_um2": round(bank_area, 1), "utilisation": UTILISATION,
        "die_um": [round(width, 3), round(height, 3)], "core_um": [round(core_width, 3), round(core_height, 3)],
        "pin_channel_um": PIN_CHANNEL,
    }
    settings = {
        "DIE_AREA": box(0, 0, width, height),
        "CORE_AREA": box(CORE_MARGIN, CORE_MARGIN, width - CORE_MARGIN, height - CORE_MARGIN),
        "MXU_FP_PIN_CHANNEL": PIN_CHANNEL,
        "MXU_FP_BANK_GAP": BANK_GAP,
        "MXU_FP_CHANNEL_DENSITY": CHANNEL_DENSITY,
    }
    return summary, settings


def top_outline(cells, cell_area, macros, lane):
    lane_width, lane_height = lane["die_um"]
    height = up_to(SOUTH_MARGIN + lane_height + NORTH_STRIP, ROW)
    width = up_to(2 * height, GRID)
    spine = width - 2 * WEST_MARGIN - 4 * lane_width - 2 * LANE_CHANNEL
    if spine < MIN_SPINE:
        sys.exit(f"floorplan: the spine would be {spine:.1f} um wide, under {MIN_SPINE} um")
    # The east lanes are placed from the east edge, so that rounding to the
    # grid never narrows the east margin, where lane 3's tie cells stand.
    west_lanes = [WEST_MARGIN, WEST_MARGIN + lane_width + LANE_CHANNEL]
    east_lane = width - WEST_MARGIN - lane_width
    east_lanes = [east_lane - lane_width - LANE_CHANNEL, east_lane]
    lane_x = [round(up_to(x, GRID), 3) for x in west_lanes] + [round(down_to(x, GRID), 3) for x in east_lanes]
    spine_lx = lane_x[1] + lane_width
    spine_ux = lane_x[2]
    strip_ly = SOUTH_MARGIN + lane_height
    free_area = (spine_ux - spine_lx) * (height - 2 * CORE_MARGIN) + (width - 2 * CORE_MARGIN) * (height - CORE_MARGIN - strip_ly)
    ram_count, ram_area = macros.get("fakeram7_64x256", (0, 0.0))
    summary = {
        "level": "mxu_top", "cells": cells, "cell_area_um2": round(cell_area, 1),
        "die_um": [round(width, 3), round(height, 3)], "lane_um": [lane_width, lane_height],
        "lane_x_um": lane_x, "lane_y_um": SOUTH_MARGIN, "spine_um": [round(spine_lx, 3), round(spine_ux, 3)],
        "north_strip_um": [round(strip_ly, 3), round(height, 3)],
        "spine_and_strip_utilisation": round((cell_area + ram_area) / free_area, 3),
        "return_buffers": ram_count,
    }
    settings = {
        "DIE_AREA": box(0, 0, width, height),
        "CORE_AREA": box(CORE_MARGIN, CORE_MARGIN, width - CORE_MARGIN, height - CORE_MARGIN),
        "MXU_FP_LANE_X": " ".join(f"{x:.3f}" for x in lane_x),
        "MXU_FP_LANE_Y": f"{SOUTH_MARGIN:.3f}",
        "MXU_FP_SPINE": f"{spine_lx:.3f} {spine_ux:.3f}",
        "MXU_FP_NORTH_STRIP": f"{strip_ly:.3f}",
    }
    return summary, settings


def write_if_changed(path, text):
    if path.is_file() and path.read_text() == text:
        return
    path.write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["mxu_lane", "mxu_top"])
    parser.add_argument("synth_odb", type=pathlib.Path)
    parser.add_argument("out", type=pathlib.Path, help="make fragment to write; a .json summary goes beside it")
    parser.add_argument("--lane", type=pathlib.Path, help="the lane's summary, for the top")
    args = parser.parse_args()

    cells, cell_area, macros = cell_areas(args.synth_odb)
    if args.level == "mxu_lane":
        summary, settings = lane_outline(cells, cell_area, macros)
    else:
        summary, settings = top_outline(cells, cell_area, macros, json.loads(args.lane.read_text()))

    write_if_changed(args.out, "".join(f"export {name} = {value}\n" for name, value in settings.items()))
    write_if_changed(args.out.with_suffix(".json"), json.dumps(summary, indent=2) + "\n")
    print(json.dumps(summary))


if __name__ == "__main__":
    main()
