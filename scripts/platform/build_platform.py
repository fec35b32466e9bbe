#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys
from pathlib import Path

# M8 and M9 go, with every cut that lands on them. V9 and the Pad layer sit
# above M9 and go too, because kept alone V9 would join Pad straight to M7.
REMOVED_METALS = ["M8", "M9", "Pad"]
REMOVED_CUTS = ["V7", "V8", "V9"]
REMOVED = set(REMOVED_METALS + REMOVED_CUTS)
TOP_METAL = "M7"
TOP_LEVEL = 7

TECH_LEF = "lef/asap7_tech_1x_201209.lef"


class SetupError(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise SetupError(message)


# TECHNOLOGY LEF

def strip_lef(text):
    lines = text.splitlines(keepends=True)
    kept = []
    removed = {"LAYER": set(), "VIA": set(), "VIARULE": set()}
    index = 0
    while index < len(lines):
        start = re.match(r"^(LAYER|VIA|VIARULE)\s+(\S+)", lines[index])
        if not start:
            kept.append(lines[index])
            index += 1
            continue
        kind, name = start.groups()
        end = index + 1
        while end < len(lines) and not re.match(rf"^END\s+{re.escape(name)}\b", lines[end]):
            end += 1
        expect(end < len(lines), f"{TECH_LEF}: no END for {kind} {name}")
        block = lines[index:end + 1]
        layers = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", "".join(block[1:]), re.M))
        drop = (kind == "LAYER" and name in REMOVED) or (kind != "LAYER" and layers & REMOVED)
        if drop:
            removed[kind].add(name)
            end += 1
            while end < len(lines) and not lines[end].strip():
                end += 1
            index = end
        else:
            kept.extend(block)
            index = end + 1
    expect(removed["LAYER"] == REMOVED, f"{TECH_LEF}: layers not found: {sorted(REMOVED - removed['LAYER'])}")
    for name in ["VIA78", "VIA89", "VIA9Pad"]:
        expect(name in removed["VIA"], f"{TECH_LEF}: via {name} not found")
    for name in ["M8_M7", "M9_M8", "Pad_M9"]:
        expect(name in removed["VIARULE"], f"{TECH_LEF}: via rule {name} not found")
    result = "".join(kept)
    leftover = re.findall(rf"\b({'|'.join(sorted(REMOVED))})\b", result)
    expect(not leftover, f"{TECH_LEF}: still names {sorted(set(leftover))}")
    return result, removed


# ROUTING LAYER LIST

def strip_tracks(text):
    kept = []
    gone = set()
    for line in text.splitlines(keepends=True):
        match = re.match(r"^\s*make_tracks\s+(\S+)", line)
        if match and match.group(1) in REMOVED_METALS:
            gone.add(match.group(1))
            continue
        kept.append(line)
    expect(gone == set(REMOVED_METALS), f"make_tracks.tcl: no tracks for {sorted(set(REMOVED_METALS) - gone)}")
    expect(re.search(rf"make_tracks\s+{TOP_METAL}\b", "".join(kept)), f"make_tracks.tcl: no tracks for {TOP_METAL}")
    return "".join(kept)


def strip_rc(text):
    kept = []
    gone = set()
    for line in text.splitlines(keepends=True):
        match = re.match(r"^\s*set_layer_rc\s+-(?:layer|via)\s+(\S+)", line)
        if match and match.group(1) in REMOVED:
            gone.add(match.group(1))
            continue
        kept.append(line)
    expect({"V7", "V8"} <= gone, f"setRC.tcl: no RC for {sorted({'V7', 'V8'} - gone)}")
    return "".join(kept)


def check_layer_range(config, fastroute):
    top = re.search(r"^export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)", config, re.M)
    expect(top, "config.mk: MAX_ROUTING_LAYER not found")
    expect(top.group(1) == TOP_METAL, f"config.mk: MAX_ROUTING_LAYER is {top.group(1)}, not {TOP_METAL}")
    expect("$::env(MAX_ROUTING_LAYER)" in fastroute, "fastroute.tcl: layer range does not follow MAX_ROUTING_LAYER")
    named = re.findall(rf"\b({'|'.join(REMOVED_METALS)})\b", config + fastroute)
    expect(not named, f"config.mk or fastroute.tcl names {sorted(set(named))}")


# EXTRACTION RULES

def strip_rcx(text):
    count = re.search(r"^LayerCount\s+(\d+)", text, re.M)
    expect(count and int(count.group(1)) == 10, "rcx_patterns.rules: LayerCount 10 not found")
    text = text[:count.start()] + f"LayerCount {TOP_LEVEL}" + text[count.end():]

    # A pattern runs from its 'Metal' line to the next one or the closing line.
    body_start = text.index("\nMetal ") + 1
    closing = text.rindex("\nEND DensityModel")
    head, body, tail = text[:body_start], text[body_start:closing + 1], text[closing + 1:]
    patterns = re.split(r"(?m)^(?=Metal )", body)
    kept = []
    dropped = 0
    for pattern in patterns:
        if not pattern:
            continue
        title = pattern.splitlines()[0]
        levels = [int(number) for number in re.findall(r"\d+", title)]
        expect(levels, f"rcx_patterns.rules: unreadable pattern '{title}'")
        if max(levels) > TOP_LEVEL:
            dropped += 1
            continue
        kept.append(pattern)
    expect(dropped > 0, "rcx_patterns.rules: no pattern above M7 found")
    result = head + "".join(kept) + tail
    titles = re.findall(r"(?m)^Metal .*$", result)
    expect(all(max(int(n) for n in re.findall(r"\d+", t)) <= TOP_LEVEL for t in titles),
           "rcx_patterns.rules: a pattern above M7 is left")
    return result, dropped


def main():
    parser = argparse.ArgumentParser(description="Seven-metal copy of the ASAP7 platform")
    parser.add_argument("--source", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--target", default="build/platform/asap7_7m")
    args = parser.parse_args()
    source = Path(args.source)
    target = Path(args.target)
    expect(source.is_dir(), f"{source} is not a platform folder")

    staging = target.with_name(target.name + ".new")
    if staging.exists():
        shutil.rmtree(staging)
    shutil.copytree(source, staging, symlinks=False)

    edits = {
        TECH_LEF: None,
        "openRoad/make_tracks.tcl": strip_tracks,
        "setRC.tcl": strip_rc,
        "rcx_patterns.rules": None,
    }
    for relative in edits:
        expect((staging / relative).is_file(), f"{relative} not found in {source}")

    lef, removed = strip_lef((staging / TECH_LEF).read_text())
    (staging / TECH_LEF).write_text(lef)
    for relative in ["openRoad/make_tracks.tcl", "setRC.tcl"]:
        path = staging / relative
        path.write_text(edits[relative](path.read_text()))
    rules, dropped = strip_rcx((staging / "rcx_patterns.rules").read_text())
    (staging / "rcx_patterns.rules").write_text(rules)
    check_layer_range((staging / "config.mk").read_text(), (staging / "fastroute.tcl").read_text())

    if target.exists():
        shutil.rmtree(target)
    staging.rename(target)

    print(f"platform: {target}")
    print(f"  layers removed: {' '.join(sorted(removed['LAYER']))}")
    print(f"  vias removed: {' '.join(sorted(removed['VIA']))}")
    print(f"  via rules removed: {' '.join(sorted(removed['VIARULE']))}")
    print(f"  extraction patterns removed: {dropped}")


if __name__ == "__main__":
    try:
        main()
    except SetupError as error:
        print(f"ERROR: {error}", file=sys.stderr)
        sys.exit(1)
