#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as db

# Layers that leave with M8 and M9, and the vias and pad layer on them
REMOVED = ("M8", "M9", "V7", "V8", "V9", "PAD")
REQUIRED = ("M8", "M9")


def layer_numbers(platform):
    """GDS layer number of each removed layer, from the KLayout technology and the DRC deck."""
    found = {}
    sources = sorted(platform.glob("KLayout/*.lyt")) + sorted(platform.glob("KLayout/*.map")) \
        + sorted(platform.glob("drc/*.lydrc"))
    for path in sources:
        text = path.read_text(errors="replace")
        pairs = re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text)
        pairs += re.findall(r"<symbols>([\w.]+)='(\d+)/(\d+)'</symbols>", text)
        pairs += re.findall(r"^\s*(\w+)\s*=\s*input\(\s*(\d+)\s*,\s*(\d+)\s*\)", text, re.M)
        if path.suffix == ".map":
            pairs += re.findall(r"^([\w.]+)\s+\S+\s+(\d+)\s+(\d+)", text, re.M)
        for name, number, _ in pairs:
            base = name.split(".")[0].upper()
            if base in REMOVED:
                found.setdefault(base, set()).add(int(number))
    return found, sources


def plural(shapes):
    return f"{shapes} shape{'' if shapes == 1 else 's'}"


def count(gds, numbers):
    """{layer name: (shapes, {cell: shapes})} over every cell of the file, each cell counted once."""
    layout = db.Layout()
    layout.read(str(gds))
    result = {name: [0, {}] for name in numbers}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for name, wanted in numbers.items():
            if info.layer not in wanted:
                continue
            for cell in layout.each_cell():
                shapes = cell.shapes(index).size()
                if shapes:
                    result[name][0] += shapes
                    result[name][1][cell.name] = result[name][1].get(cell.name, 0) + shapes
    return result


def check(gds, platform):
    numbers, sources = layer_numbers(platform)
    missing = [name for name in REQUIRED if name not in numbers]
    if missing:
        print(f"ERROR: no GDS layer for {', '.join(missing)} in {', '.join(map(str, sources)) or platform}")
        return 2
    print("layers: " + ", ".join(f"{name} {'/'.join(map(str, sorted(numbers[name])))}"
                                 for name in REMOVED if name in numbers))
    if not gds.is_file():
        print(f"ERROR: {gds} not found")
        return 2
    try:
        result = count(gds, numbers)
    except RuntimeError as error:
        print(f"ERROR: {gds} could not be read: {error}")
        return 2

    total = 0
    for name in REMOVED:
        if name not in result:
            continue
        shapes, cells = result[name]
        total += shapes
        if shapes:
            where = ", ".join(f"{cell} {number}" for cell, number in sorted(cells.items())[:5])
            print(f"FAIL {name}: {plural(shapes)}, in {where}")
        else:
            print(f"PASS {name}: 0 shapes")
    print(f"upper metal: {'FAIL' if total else 'PASS'} ({plural(total)} above M7 in {gds})")
    return 1 if total else 0


def self_test(gds, platform, out):
    """A copy of a clean GDS with one M9 box must fail, and so must a missing file."""
    out.mkdir(parents=True, exist_ok=True)
    script = Path(__file__).resolve()

    def run(path):
        result = subprocess.run([sys.executable, str(script), str(path), "--platform", str(platform)],
                                capture_output=True, text=True)
        return result.returncode, result.stdout + result.stderr

    status, text = run(gds)
    print(f"clean input {gds}: exit {status}")
    if status != 0:
        print(text, end="")
        print("upper metal self-test: FAIL, the input is not clean, so the test shows nothing")
        return 1

    # The box goes into a cell below the top when there is one, so that the count is
    # seen to reach every level of the hierarchy.
    numbers, _ = layer_numbers(platform)
    layout = db.Layout()
    layout.read(str(gds))
    top = max(layout.top_cells(), key=lambda cell: cell.child_cells())
    children = list(top.each_child_cell())
    target = layout.cell(children[0]) if children else top
    layer = layout.layer(min(numbers["M9"]), 0)
    target.shapes(layer).insert(db.Box(0, 0, int(1.0 / layout.dbu), int(1.0 / layout.dbu)))
    copy = out / "upper_metal_m9.gds"
    layout.write(str(copy))
    print(f"wrote {copy}: one 1 x 1 um box on M9 ({min(numbers['M9'])}/0) in cell {target.name}")

    status, text = run(copy)
    print(text, end="")
    caught = status == 1 and re.search(r"^FAIL M9: 1 shape,", text, re.M)

    absent = out / "no_such.gds"
    missing_status, missing_text = run(absent)
    print(missing_text, end="")
    refused = missing_status != 0

    print(f"missing file: exit {missing_status}")
    if caught and refused:
        print("upper metal self-test: PASS, the M9 box and the missing file both failed the check")
        return 0
    print(f"upper metal self-test: FAIL, exit {status} on the M9 box and {missing_status} on a missing file")
    return 1


def main():
    parser = argparse.ArgumentParser(description="Count the shapes above M7 in a GDS")
    parser.add_argument("gds", type=Path)
    parser.add_argument("--platform", type=Path, default=Path("build/platform/asap7_7m"))
    parser.add_argument("--self-test", type=Path, metavar="OUT",
                        help="write a copy of the GDS with one M9 box into OUT and expect the check to fail on it")
    args = parser.parse_args()
    if args.self_test:
        sys.exit(self_test(args.gds, args.platform, args.self_test))
    sys.exit(check(args.gds, args.platform))


if __name__ == "__main__":
    main()
