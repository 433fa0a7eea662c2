#!/usr/bin/env python3

import argparse
import glob
import os
import subprocess
import sys

import klayout.db as kdb
import klayout.rdb as rdb

HALF = 10.0      # window half size (um)
EDGE = 3.0       # markers this close to a window edge come from the clip itself
PITCH = 100.0    # windows are laid out in a row, this far apart


def fail(message):
    print(f"drc_windows: FAIL {message}")
    sys.exit(1)


def marker_box(value):
    if value.is_box():
        return value.box()
    if value.is_polygon():
        return value.polygon().bbox()
    if value.is_edge_pair():
        return value.edge_pair().bbox()
    if value.is_edge():
        return value.edge().bbox()
    return None


def read_markers(path):
    database = rdb.ReportDatabase("")
    database.load(path)
    markers = []
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        for value in item.each_value():
            box = marker_box(value)
            if box is None:
                fail(f"{path}: unparsed marker {rule} {value}")
            markers.append((rule, box))
    return markers


# ARGUMENTS
parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--reports", required=True, help="sign-off's drc folder of the top")
parser.add_argument("--deck", required=True, help="the kit's run_drc.py")
parser.add_argument("--out", required=True)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--insert-bad", action="store_true",
                    help="add an isolated Metal2 square to the first window")
args = parser.parse_args()

# SIGN-OFF MARKERS
reports = sorted(glob.glob(os.path.join(args.reports, "*.lyrdb")))
if not reports:
    fail(f"no report in {args.reports}")
centres = []
for path in reports:
    for rule, box in read_markers(path):
        # Whole microns keep the moved windows on the manufacturing grid.
        centre = (float(round(box.center().x)), float(round(box.center().y)))
        if centre not in centres:
            centres.append(centre)
print(f"drc_windows: {len(reports)} reports, {len(centres)} marker places")
if not centres:
    print("drc_windows: PASS no marker to look at")
    sys.exit(0)

# WINDOWS OF THE MERGED GDS
layout = kdb.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    fail(f"no cell {args.top} in {args.gds}")
windows = kdb.Layout()
windows.dbu = layout.dbu
windows_top = windows.create_cell("windows")
for index, (x, y) in enumerate(centres):
    clip = layout.cell(layout.clip(top.cell_index(), kdb.DBox(x - HALF, y - HALF, x + HALF, y + HALF)))
    clip.flatten(True)
    window = windows.create_cell(f"window{index}")
    window.copy_shapes(clip)
    windows_top.insert(kdb.DCellInstArray(window.cell_index(), kdb.DTrans(kdb.DVector(index * PITCH - x, -y))))

# The check is seen to fail on a window that carries a Metal2 square under the rule's area.
if args.insert_bad:
    metal2 = windows.layer(10, 0)
    shapes = kdb.Region(windows_top.begin_shapes_rec(metal2))
    free = None
    for step_x in range(-12, 13):
        for step_y in range(-12, 13):
            square = kdb.DBox(step_x * 0.5, step_y * 0.5, step_x * 0.5 + 0.2, step_y * 0.5 + 0.2)
            around = kdb.Region(square.enlarged(0.5, 0.5).to_itype(windows.dbu))
            if free is None and shapes.interacting(around).is_empty():
                free = square
    if free is None:
        fail("no free place for the bad square")
    windows_top.shapes(metal2).insert(free)

os.makedirs(args.out, exist_ok=True)
windows_gds = os.path.join(args.out, "windows.gds")
windows.write(windows_gds)

# KIT DECK
run_dir = os.path.join(args.out, "run")
command = [sys.executable, args.deck, f"--path={windows_gds}", "--topcell=windows", f"--run_dir={run_dir}",
           "--no_density", f"--mp={args.threads}", "--run_mode=flat"]
with open(os.path.join(args.out, "deck.log"), "w") as log:
    subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, check=False)
results = glob.glob(os.path.join(run_dir, "*_full.lyrdb"))
if len(results) != 1:
    fail(f"no single deck report in {run_dir}")

# MARKERS INSIDE THE WINDOWS
inside = []
markers = read_markers(results[0])
for rule, box in markers:
    index = round(box.center().x / PITCH)
    left = index * PITCH - HALF + EDGE
    right = index * PITCH + HALF - EDGE
    if box.left > left and box.right < right and box.bottom > -HALF + EDGE and box.top < HALF - EDGE:
        x, y = centres[index]
        inside.append(f"{rule} near ({x:.3f}, {y:.3f})")
print(f"drc_windows: {len(markers)} markers in {len(centres)} windows, {len(inside)} away from the window edges")
for line in inside:
    print(f"drc_windows:   {line}")
if inside:
    fail(f"{len(inside)} markers in the merged GDS")
print("drc_windows: PASS")
