#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import subprocess
import sys
import tempfile

PITCH = 20.0          # um between landings of one rail, both ways
RAIL_OFFSET_Y = 10.0  # VSS rows sit half a pitch above VDD rows
EDGE_REACH = 10.0     # each rail lands within this distance of every core edge
EDGE_INSET = 0.5      # an added edge row stands this far inside the core
LAYER = "M7"
RAILS = ("VDD", "VSS")

# Dumps the core and the M7 supply shapes of a database as JSON.
DUMP_TCL = r"""
set db [odb::dbDatabase_create]
odb::read_db $db $::env(FEED_ODB)
set block [[$db getChip] getBlock]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set shapes {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      lappend shapes [format {["%s", %.4f, %.4f, %.4f, %.4f]} [$net getName] \
        [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}] [expr {[$box xMax] / $unit}] [expr {[$box yMax] / $unit}]]
    }
  }
}
set out [open $::env(FEED_JSON) w]
puts $out [format {{"core": [%.4f, %.4f, %.4f, %.4f], "shapes": [%s]}} \
  [expr {[$core xMin] / $unit}] [expr {[$core yMin] / $unit}] [expr {[$core xMax] / $unit}] [expr {[$core yMax] / $unit}] \
  [join $shapes {, }]]
close $out
"""


def read_layout(odb):
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "dump.tcl")
        result = os.path.join(folder, "layout.json")
        with open(script, "w") as handle:
            handle.write(DUMP_TCL)
        env = dict(os.environ, FEED_ODB=os.path.abspath(odb), FEED_JSON=result)
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                             env=env, capture_output=True, text=True)
        if run.returncode != 0 or not os.path.exists(result):
            sys.exit(f"ERROR: could not read {odb}:\n{run.stdout}{run.stderr}")
        with open(result) as handle:
            return json.load(handle)


def straps(layout, rail):
    """Centre lines of the rail's upright M7 straps, with their extent in y."""
    found = {}
    for net, x0, y0, x1, y1 in layout["shapes"]:
        if net != rail or (y1 - y0) < (x1 - x0):
            continue
        centre = round((x0 + x1) / 2, 4)
        low, high = found.get(centre, (y0, y1))
        found[centre] = (min(low, y0), max(high, y1))
    return sorted(found.items())


def lattice(start, low, high):
    """Points at PITCH from start that lie within [low, high]."""
    first = start - math.floor((start - low) / PITCH) * PITCH
    points = []
    value = first
    while value <= high + 1e-6:
        points.append(round(value, 4))
        value += PITCH
    return points


def complete(points, low, high, extra_low, extra_high):
    """Adds a line at an edge that the lattice leaves more than EDGE_REACH away."""
    points = list(points)
    if not points or points[0] - low > EDGE_REACH:
        points.insert(0, extra_low)
    if high - points[-1] > EDGE_REACH:
        points.append(extra_high)
    return sorted(set(points))


def feed_model(layout):
    x0, y0, x1, y1 = layout["core"]
    columns = {rail: straps(layout, rail) for rail in RAILS}
    for rail in RAILS:
        if not columns[rail]:
            sys.exit(f"ERROR: no upright {LAYER} straps on {rail}")

    # The VDD lattice starts on the first VDD strap and the VSS lattice on the first
    # VSS strap, so the rails are offset by the strap spacing in x.
    sources = {}
    base_y = y0 + EDGE_INSET
    for index, rail in enumerate(RAILS):
        centres = [centre for centre, _ in columns[rail]]
        xs = [x for x in lattice(centres[0], centres[0], centres[-1])
              if min(abs(x - c) for c in centres) < 1e-3]
        xs = complete(xs, x0, x1, centres[0], centres[-1])
        ys = lattice(base_y + index * RAIL_OFFSET_Y, y0 + EDGE_INSET, y1 - EDGE_INSET)
        ys = complete(ys, y0, y1, y0 + EDGE_INSET, y1 - EDGE_INSET)
        sources[rail] = [[LAYER, round(x, 3), round(y, 3)] for x in xs for y in ys]
    return sources


def on_strap(layout, rail, x, y):
    for net, u0, v0, u1, v1 in layout["shapes"]:
        if net == rail and u0 <= x <= u1 and v0 <= y <= v1:
            return True
    return False


def check(layout, sources):
    x0, y0, x1, y1 = layout["core"]
    misses = 0
    expected = feed_model(layout)
    for rail in RAILS:
        if sources.get(rail, []) != expected[rail]:
            print(f"FAIL {rail}: the landings differ from the feed model of this database (stale file, run make feeds)")
            misses += 1
    for rail in RAILS:
        points = sources.get(rail, [])
        if not points:
            print(f"FAIL {rail}: no source points")
            misses += 1
            continue
        off = [p for p in points if p[0] != LAYER or not on_strap(layout, rail, p[1], p[2])]
        for point in off:
            print(f"FAIL {rail}: source {point} is not on a {LAYER} strap of {rail}")
        misses += len(off)
        xs = [p[1] for p in points]
        ys = [p[2] for p in points]
        reach = {"west": min(xs) - x0, "east": x1 - max(xs), "south": min(ys) - y0, "north": y1 - max(ys)}
        for edge, distance in reach.items():
            if distance > EDGE_REACH + 1e-6:
                print(f"FAIL {rail}: nearest source is {distance:.2f} um from the {edge} core edge")
                misses += 1
        if not off:
            print(f"PASS {rail}: {len(points)} sources on {LAYER} straps of {rail}, "
                  + ", ".join(f"{edge} {distance:.2f} um" for edge, distance in reach.items()))
    return misses


def write_toml(path, sources, odb):
    lines = [f"# Generated by scripts/checks/feed_points.py from {odb}. Do not edit.",
             "[power.sources]"]
    for rail in RAILS:
        entries = ", ".join(f'["{layer}", {x}, {y}]' for layer, x, y in sources[rail])
        lines.append(f"{rail} = [{entries}]")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_toml(path):
    import tomllib
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    return data.get("power", {}).get("sources", {})


def main():
    parser = argparse.ArgumentParser(description="Bump landings on M7 for the static drop analysis")
    parser.add_argument("--odb", required=True, help="database with the power grid")
    parser.add_argument("--sources", default="signoff/sova_dec.power.toml")
    parser.add_argument("--write", action="store_true", help="write the landings of the feed model")
    parser.add_argument("--check", action="store_true", help="hold the written landings to the database")
    parser.add_argument("--self-test", action="store_true",
                        help="move one landing off its strap and expect the check to fail")
    args = parser.parse_args()

    layout = read_layout(args.odb)
    if args.self_test:
        sources = feed_model(layout)
        rail, index = "VDD", len(sources["VDD"]) // 2
        moved = list(sources[rail][index])
        moved[1] = round(moved[1] + 2.5, 3)
        sources[rail][index] = moved
        print(f"self-test: {rail} landing moved to {moved}, between the straps")
        caught = check(layout, sources) > 0
        print(f"feed points self-test: {'PASS, the check failed as it should' if caught else 'FAIL, the off-strap landing was not caught'}")
        stale = feed_model(layout)
        dropped = stale["VSS"].pop()
        print(f"self-test: VSS landing {dropped} left out, as in a file written from another floorplan")
        stale_caught = check(layout, stale) > 0
        print(f"feed points stale self-test: {'PASS, the check failed as it should' if stale_caught else 'FAIL, the stale file was not caught'}")
        sys.exit(0 if caught and stale_caught else 1)
    if args.write:
        write_toml(args.sources, feed_model(layout), os.path.relpath(args.odb))
        print(f"wrote {args.sources}")
    if args.check or not args.write:
        misses = check(layout, read_toml(args.sources))
        print(f"feed points: {'FAIL' if misses else 'PASS'} ({misses} misses)")
        sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
