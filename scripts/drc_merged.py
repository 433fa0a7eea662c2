#!/usr/bin/env python3

import argparse
import glob
import os
import subprocess
import sys

import klayout.db as kdb
import klayout.rdb as rdb


def fail(message):
    print(f"drc_merged: FAIL {message}")
    sys.exit(1)


# ARGUMENTS
parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True, help="the top's GDS with the partitions merged in")
parser.add_argument("--top", required=True)
parser.add_argument("--deck", required=True, help="the kit's run_drc.py")
parser.add_argument("--out", required=True)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--table", action="append", default=[], help="run only these tables of the deck")
parser.add_argument("--kit-macro", action="append", default=[],
                    help="a macro drawn by the kit; markers inside it are listed apart")
parser.add_argument("--insert-bad", action="store_true",
                    help="add a Metal2 bar under the minimum width beyond the die's south-west corner")
args = parser.parse_args()

if os.path.isdir(args.out):
    for old in glob.glob(os.path.join(args.out, "run", "*")):
        os.remove(old)
os.makedirs(args.out, exist_ok=True)
gds = args.gds

# The check is seen to fail on a copy that carries a Metal2 bar 0.1 um wide, half the rule's
# width, placed beyond the die's south-west corner where nothing else is drawn.
if args.insert_bad:
    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        fail(f"no cell {args.top} in {args.gds}")
    metal2 = layout.layer(10, 0)
    bar = kdb.DBox(-50.0, -50.0, -49.9, -49.0)
    near = kdb.Region(top.begin_shapes_rec_touching(metal2, bar.enlarged(0.5, 0.5)))
    if not near.is_empty():
        fail("the place of the bad bar is not free")
    top.shapes(metal2).insert(bar)
    gds = os.path.join(args.out, "bad.gds")
    layout.write(gds)

# KIT DECK
# Deep mode keeps the four partition copies as one cell. Density is left out, since fill is
# the chip's.
run_dir = os.path.join(args.out, "run")
command = [sys.executable, args.deck, f"--path={gds}", f"--topcell={args.top}", f"--run_dir={run_dir}",
           "--no_density", f"--mp={args.threads}", "--run_mode=deep"]
command += [f"--table={table}" for table in args.table]
with open(os.path.join(args.out, "deck.log"), "w") as log:
    finished = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, check=False)

# The runner ends with code 1 when it finds violations. After a run of several tables it merges
# their markers into one report; a single table keeps its own.
if finished.returncode not in (0, 1):
    fail(f"the deck ended with code {finished.returncode}, see {args.out}/deck.log")
reports = glob.glob(os.path.join(run_dir, "*_full.lyrdb")) or glob.glob(os.path.join(run_dir, "*.lyrdb"))
if not reports:
    fail(f"no deck report in {run_dir}")

# MARKERS
# A marker that the deck reports inside a kit macro's own layout, or a cell below it, is drawn
# by the kit and is listed apart. Sign-off reads these macros as black boxes too.
layout = kdb.Layout()
layout.read(gds)
kit_cells = set()
for name in args.kit_macro:
    macro = layout.cell(name)
    if macro is None:
        fail(f"no kit macro {name} in {gds}")
    kit_cells.add(name)
    kit_cells.update(layout.cell(index).name for index in macro.called_cells())
counts = {}
kit_counts = {}
for path in reports:
    database = rdb.ReportDatabase("")
    database.load(path)
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        cell = database.cell_by_id(item.cell_id()).name()
        found = kit_counts if cell in kit_cells else counts
        found[(rule, cell)] = found.get((rule, cell), 0) + 1
total = sum(counts.values())
kit_total = sum(kit_counts.values())
if finished.returncode == 1 and not total + kit_total:
    fail("the deck reports violations that its report does not hold")
print(f"drc_merged: {total} markers in the design, {kit_total} inside the kit's macros")
for (rule, cell), count in sorted(kit_counts.items()):
    print(f"drc_merged:   kit macro {cell}: {rule} {count}")
for (rule, cell), count in sorted(counts.items()):
    print(f"drc_merged:   {cell}: {rule} {count}")
if total:
    fail(f"{total} markers in the merged GDS")
print("drc_merged: PASS")
