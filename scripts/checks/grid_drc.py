#!/usr/bin/env python3
import argparse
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

STREAM_PY = r"""
import pya
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
layout.write(gds)
"""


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

    gds = out / "grid.gds"
    lefs = [platform / "lef/asap7_tech_1x_201209.lef",
            platform / "lef/fakeram7_128x64.lef",
            platform / "lef/fakeram7_256x32.lef"]
    stream = out / "stream.py"
    stream.write_text(STREAM_PY)
    run(["klayout", "-b", "-r", str(stream),
         "-rd", f"tech={platform / 'KLayout/asap7.lyt'}",
         "-rd", f"lefs={' '.join(str(lef) for lef in lefs)}",
         "-rd", f"def_file={grid_def}", "-rd", f"gds={gds}"], log=out / "stream.log")

    report = out / "grid_drc.lyrdb"
    run(["klayout", "-b", "-r", str(platform / "drc/asap7.lydrc"),
         "-rd", f"in_gds={gds}", "-rd", f"report_file={report}"], log=out / "drc.log")

    text = report.read_text()
    counts = {}
    for item in re.findall(r"<item>.*?</item>", text, re.S):
        category = re.search(r"<category>'?([^<']*)'?</category>", item)
        name = category.group(1) if category else "unknown"
        counts[name] = counts.get(name, 0) + 1
    for name, count in sorted(counts.items()):
        print(f"FAIL {name}: {count} markers")
    total = sum(counts.values())
    print(f"grid DRC: {'FAIL' if total else 'PASS'} ({total} markers, report {report})")
    sys.exit(1 if total else 0)


if __name__ == "__main__":
    main()
