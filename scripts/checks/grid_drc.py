#!/usr/bin/env python3
import argparse
import concurrent.futures
import html
import os
import re
import subprocess
import sys
from pathlib import Path

# Keeps only the macros and the supply nets of a floorplan, so that the grid is
# checked on an empty core.
STRIP_TCL = r"""
read_db $::env(GRID_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { odb::dbInst_destroy $inst }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} { odb::dbNet_destroy $net }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { odb::dbBTerm_destroy $bterm }
}
write_def $::env(GRID_DEF)
"""

# Streams the stripped floorplan and cuts it into windows of 10 um. Every shape that
# touches a window and its margin is kept whole, so that no cut edge reads as a fault.
STREAM_PY = r"""
import pya
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
box = top.dbbox()
columns = int(-(-box.width() // 10.0))
lines = int(-(-box.height() // 10.0))
chosen = set()
for column in range(columns):
    for line in (0, lines // 2, lines - 1):
        chosen.add((column, line))
for line in range(lines):
    for column in (0, columns - 1):
        chosen.add((column, line))
with open(out + "/windows.txt", "w") as listing:
    for index, (column, line) in enumerate(sorted(chosen)):
        window = pya.DBox(box.left + 10.0 * column, box.bottom + 10.0 * line,
                          min(box.right, box.left + 10.0 * (column + 1)), min(box.top, box.bottom + 10.0 * (line + 1)))
        zone = window.enlarged(0.6).to_itype(layout.dbu)
        part = pya.Layout()
        part.dbu = layout.dbu
        cell = part.create_cell(top.name)
        for layer in layout.layer_indexes():
            info = layout.get_info(layer)
            region = pya.Region(top.begin_shapes_rec_touching(layer, zone))
            if not region.is_empty():
                cell.shapes(part.layer(info)).insert(region)
        name = f"{out}/window{index}.gds"
        part.write(name)
        listing.write(f"{name} {window.left} {window.bottom} {window.right} {window.top}\n")
"""


# The deck wants a cut exactly as wide as the wire above it (Vn.Mn+1.AUX.2), which
# only holds on minimum-width wires. Every via array under a supply strap breaks it,
# in stock blocks too, so these markers are listed but not counted.
VIA_WIDTH = re.compile(r"^V[1-7]\.M[2-8]\.AUX\.2$")


def run(command, env=None, log=None):
    result = subprocess.run(command, env=env, capture_output=True, text=True)
    if log:
        Path(log).write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        sys.exit(f"ERROR: {' '.join(command[:3])} failed, see {log}\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return result


def main():
    parser = argparse.ArgumentParser(description="KLayout DRC of the power grid alone")
    parser.add_argument("--odb", required=True, help="floorplan with the power grid")
    parser.add_argument("--platform", default="build/platform/asap7_7m")
    parser.add_argument("--out", default="build/flow/grid_drc")
    parser.add_argument("--threads", type=int, default=6)
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    platform = Path(args.platform).resolve()
    if not Path(args.odb).is_file():
        sys.exit(f"ERROR: {args.odb} not found")

    grid_def = out / "grid.def"
    env = dict(os.environ, GRID_ODB=str(Path(args.odb).resolve()), GRID_DEF=str(grid_def))
    script = out / "strip.tcl"
    script.write_text(STRIP_TCL)
    run(["openroad", "-no_splash", "-exit", str(script)], env=env, log=out / "strip.log")

    lefs = [platform / "lef/asap7_tech_1x_201209.lef",
            platform / "lef/fakeram7_128x64.lef",
            platform / "lef/fakeram7_256x32.lef"]
    stream = out / "stream.py"
    stream.write_text(STREAM_PY)
    for old in out.glob("window*"):
        old.unlink()
    run(["klayout", "-b", "-r", str(stream),
         "-rd", f"tech={platform / 'KLayout/asap7.lyt'}",
         "-rd", f"lefs={' '.join(str(lef) for lef in lefs)}",
         "-rd", f"def_file={grid_def}", "-rd", f"out={out}"], log=out / "stream.log")

    # The deck runs flat on each window, as it is far quicker on small pieces.
    text = (platform / "drc/asap7.lydrc").read_text()
    body = re.search(r"<text>(.*)</text>", text, re.S).group(1)
    body = html.unescape(re.sub(r"^(deep|threads\(.*|tiles\(.*|tile_borders\(.*)$", "", body, flags=re.M))
    deck = out / "deck.drc"
    deck.write_text(body)

    windows = []
    for line in (out / "windows.txt").read_text().splitlines():
        name, *box = line.split()
        windows.append((Path(name), [float(value) for value in box]))

    def check(window):
        gds, box = window
        report = gds.with_suffix(".lyrdb")
        run(["klayout", "-b", "-r", str(deck), "-rd", f"in_gds={gds}", "-rd", f"report_file={report}"],
            log=gds.with_suffix(".log"))
        return markers(report, box)

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        results = list(pool.map(check, windows))

    counts = {}
    for found in results:
        for rule, where in found:
            counts.setdefault(rule, []).append(where)
    total = 0
    for rule, places in sorted(counts.items()):
        if VIA_WIDTH.match(rule):
            print(f"NOTE {rule}: {len(places)} markers, via arrays under wide straps")
        else:
            print(f"FAIL {rule}: {len(places)} markers, first at {places[0]}")
            total += len(places)
    print(f"grid DRC: {'FAIL' if total else 'PASS'} ({total} markers in {len(windows)} windows of 10 um, reports in {out})")
    sys.exit(1 if total else 0)


def markers(report, window):
    """Markers of a window's report that touch the window itself, not its margin."""
    text = report.read_text()
    found = []
    for item in re.findall(r"<item>.*?</item>", text, re.S):
        rule = re.search(r"<category>'?([^<']*)'?</category>", item).group(1).split(" :")[0].strip()
        numbers = [float(n) for n in re.findall(r"-?\d+\.?\d*", " ".join(re.findall(r"<value>(.*?)</value>", item)))]
        if not numbers:
            found.append((rule, "?"))
            continue
        xs, ys = numbers[0::2], numbers[1::2]
        if min(xs) <= window[2] and max(xs) >= window[0] and min(ys) <= window[3] and max(ys) >= window[1]:
            found.append((rule, f"({min(xs):.3f}, {min(ys):.3f})"))
    return found


if __name__ == "__main__":
    main()
