#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CORNERS = ["fast", "typ", "slow"]
OUTPUT_ARCS = {"rising_edge", "falling_edge"}


def fail(message):
    print(f"view_corners: {message}")
    print("VIEW CORNERS FAIL")
    sys.exit(1)


# LIBERTY READING
# Clock-to-output tables of every output pin, keyed by pin, related pin, arc type, table
# and the arc's place among the pin's timing groups.
def output_arcs(path):
    text = path.read_text()
    arcs = {}
    pin_pattern = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', re.M)
    starts = [(match.start(), match.group(1)) for match in pin_pattern.finditer(text)]
    if not starts:
        fail(f"{path} has no pin groups")
    for number, (start, pin) in enumerate(starts):
        end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
        body = text[start:end]
        if not re.search(r"direction\s*:\s*output\s*;", body):
            continue
        for place, group in enumerate(re.split(r"\btiming\s*\(\s*\)\s*\{", body)[1:]):
            kind = re.search(r"timing_type\s*:\s*\"?(\w+)\"?\s*;", group)
            related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', group)
            if not kind or kind.group(1) not in OUTPUT_ARCS:
                continue
            if not related:
                fail(f"{path}: pin {pin} has an output arc without a related pin")
            for table in ("cell_rise", "cell_fall"):
                found = re.search(table + r"\s*\([^)]*\)\s*\{\s*values\s*\(([^;]*)\)\s*;", group)
                if not found:
                    continue
                numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?",
                                                                  found.group(1))]
                if not numbers:
                    fail(f"{path}: pin {pin} has an empty {table} table")
                arcs[(pin, related.group(1), kind.group(1), table, place)] = numbers
    return arcs


# ORDER OF THE CORNERS
def check_block(views, block, substitute_slow_for_fast):
    tables = {}
    for corner in CORNERS:
        source = "slow" if substitute_slow_for_fast and corner == "fast" else corner
        path = views / f"{block}_{source}.lib"
        if not path.is_file():
            fail(f"no view {path}")
        tables[corner] = output_arcs(path)
        if not tables[corner]:
            fail(f"{path} has no clock-to-output arc")
    keys = set(tables["slow"])
    for corner in CORNERS:
        if set(tables[corner]) != keys:
            fail(f"{block}: the {corner} view has other clock-to-output arcs than the slow view")
    misses = []
    smallest_gap = None
    for key in sorted(keys):
        # The corners' tables may have other breakpoints, so their ends are compared.
        for pick in (min, max):
            fast_value, typ_value, slow_value = (pick(tables[corner][key]) for corner in CORNERS)
            gap = min(typ_value - fast_value, slow_value - typ_value)
            smallest_gap = gap if smallest_gap is None else min(smallest_gap, gap)
            if not fast_value < typ_value < slow_value:
                misses.append((key, fast_value, typ_value, slow_value))
                break
    worst = max(keys, key=lambda key: max(tables["slow"][key]))
    print(f"view_corners: {block}: {len(keys)} clock-to-output tables, smallest step between "
          f"corners {smallest_gap:.3f} ns; largest slow arc {worst[0]} {worst[3]}: "
          + ", ".join(f"{corner} {max(tables[corner][worst]):.3f}" for corner in CORNERS) + " ns")
    for key, fast_value, typ_value, slow_value in misses[:10]:
        print(f"view_corners: {block}: {key[0]} {key[3]} not ordered fast < typ < slow: "
              f"{fast_value:.3f}, {typ_value:.3f}, {slow_value:.3f} ns")
    return len(misses)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", action="append", required=True, help="BLOCK=FOLDER")
    parser.add_argument("--insert-bad", action="store_true",
                        help="read each block's slow view in place of its fast view")
    arguments = parser.parse_args()
    misses = 0
    for item in arguments.views:
        block, _, folder = item.partition("=")
        if not block or not folder:
            fail(f"--views takes BLOCK=FOLDER, not {item}")
        misses += check_block(Path(folder), block, arguments.insert_bad)
    if misses:
        fail(f"{misses} clock-to-output tables out of corner order")
    print("VIEW CORNERS PASS")


if __name__ == "__main__":
    main()
