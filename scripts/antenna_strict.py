#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys

import klayout.db as kdb
import klayout.rdb as rdb


def fail(message):
    print(f"antenna_strict: FAIL {message}")
    sys.exit(1)


def replace_once(text, old, new):
    if text.count(old) != 1:
        fail(f"the kit's antenna deck has {text.count(old)} places of '{old}', expected one")
    return text.replace(old, new)


# ARGUMENTS
parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True, help="the top's GDS with the partitions merged in")
parser.add_argument("--top", required=True)
parser.add_argument("--deck", required=True, help="the kit's antenna.drc")
parser.add_argument("--out", required=True)
parser.add_argument("--insert-bad", action="store_true",
                    help="add a gate under a large Metal1 plate, south-west of the die")
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)

# STRICT DECK
# The kit's deck takes a net's diode into account as soon as the net has one, even where only
# a higher metal joins it, so a partition pin's gate behind a long route passes on a diode that
# the lower layers never reach. This copy, written at run time, counts a diode only on the
# layers that already join it to the gate.
with open(args.deck) as text:
    deck = text.read()
deck = replace_once(deck, "put('has_diode', area(d) > 0.16 ? 1 : 0)", "put('has_diode', 0)")
deck = replace_once(deck, "{ var => eval(layer.to_s) }", "{ \"d\" => diode, var => eval(layer.to_s) }")
deck = replace_once(deck, "area(#{var}) / area)", "area(d) > 0.16 ? 0 : area(#{var}) / area)")
deck, count = re.subn(r"(?m)^ *script_dir = .*$", f"script_dir = '{os.path.dirname(os.path.abspath(args.deck))}'",
                      deck)
if count != 1:
    fail(f"the kit's antenna deck sets script_dir {count} times, expected once")
strict_deck = os.path.join(args.out, "strict_antenna.drc")
with open(strict_deck, "w") as text:
    text.write(deck)

# The check is seen to fail on a copy with one small gate under a 40 um Metal1 plate, beyond
# the die's south-west corner where nothing else is drawn.
gds = args.gds
if args.insert_bad:
    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        fail(f"no cell {args.top} in {args.gds}")
    shapes = {
        (1, 0): [kdb.DBox(-100.0, -100.0, -99.0, -99.5)],
        (5, 0): [kdb.DBox(-99.565, -100.2, -99.435, -99.0)],
        (6, 0): [kdb.DBox(-99.58, -99.28, -99.42, -99.12)],
        (8, 0): [kdb.DBox(-99.65, -99.35, -59.65, -59.35)],
    }
    for (layer, datatype), boxes in shapes.items():
        for box in boxes:
            top.shapes(layout.layer(layer, datatype)).insert(box)
    gds = os.path.join(args.out, "bad.gds")
    layout.write(gds)

# RUN
# The deck resolves a relative report path from the input's folder, so both are absolute.
report = os.path.abspath(os.path.join(args.out, "antenna.lyrdb"))
gds = os.path.abspath(gds)
if os.path.exists(report):
    os.remove(report)
command = ["klayout", "-b", "-r", strict_deck, "-rd", f"input={gds}", "-rd", f"topcell={args.top}",
           "-rd", f"report={report}"]
with open(os.path.join(args.out, "deck.log"), "w") as log:
    finished = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, check=False)
if finished.returncode != 0:
    fail(f"the deck ended with code {finished.returncode}, see {args.out}/deck.log")
if not os.path.isfile(report):
    fail(f"no report {report}")

# MARKERS
database = rdb.ReportDatabase("")
database.load(report)
lines = []
for item in database.each_item():
    rule = database.category_by_id(item.category_id()).name()
    place = "-"
    for value in item.each_value():
        if value.is_polygon() or value.is_box() or value.is_edge_pair():
            box = value.polygon().bbox() if value.is_polygon() else value.box() if value.is_box() \
                else value.edge_pair().bbox()
            place = f"({box.center().x:.2f}, {box.center().y:.2f})"
            break
    texts = [value.string() for value in item.each_value() if value.is_string()]
    lines.append(f"{rule} at {place} {' '.join(texts)}".strip())
print(f"antenna_strict: {len(lines)} markers")
for line in lines:
    print(f"antenna_strict:   {line}")
if lines:
    fail(f"{len(lines)} antenna markers in the merged GDS")
print("antenna_strict: PASS")
