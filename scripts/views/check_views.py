#!/usr/bin/env python3
import re
import subprocess
import sys
from pathlib import Path

DESIGN = "sova_dec"
CORNERS = ("slow", "typical", "fast")
FILES = {
    "gds": f"{DESIGN}.gds",
    "lef": f"{DESIGN}.lef",
    "netlist": f"{DESIGN}.v",
    "power netlist": f"{DESIGN}_pg.v",
    "spef": f"{DESIGN}.spef",
    "sdc": f"{DESIGN}.sdc",
    "slow liberty": f"{DESIGN}_slow.lib",
    "typical liberty": f"{DESIGN}_typical.lib",
    "fast liberty": f"{DESIGN}_fast.lib",
}
INTERFACES = {"sym_": "clk", "dec_": "clk", "ahb_": "hclk"}

failures = []


def judge(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


# NETLIST

def read_netlist(path):
    text = re.sub(r"//[^\n]*", "", path.read_text())
    header = re.search(rf"module\s+{DESIGN}\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
    if not header:
        return None
    body = header.group(2)
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"\b(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body):
        for name in (n.strip() for n in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for index in range(low, high + 1):
                    ports[f"{name}[{index}]"] = direction
            else:
                ports[name] = direction
    attached = {}
    for cell, connections in re.findall(r"^\s*(\w+)\s+\S+\s*\((.*?)\);", body, re.S | re.M):
        if cell in ("input", "output", "inout", "wire", "assign"):
            continue
        for net in re.findall(r"\.\w+\s*\(\s*([^()\s]+)\s*\)", connections):
            attached.setdefault(net, set()).add(cell)
    for left, right in re.findall(r"\bassign\s+(\S+)\s*=\s*([^;]+);", body):
        attached.setdefault(right.strip(), set()).add("assign")
        attached.setdefault(left, set()).add("assign")
    return ports, attached


def constant_or_unused(port, direction, attached):
    cells = attached.get(port, set())
    if direction == "input":
        return not cells
    return bool(cells) and all(re.match(r"TIE(HI|LO)", cell) for cell in cells)


# LEF

def read_lef(path):
    text = path.read_text()
    macro = re.search(rf"^MACRO\s+{DESIGN}\b(.*?)^END\s+{DESIGN}\b", text, re.S | re.M)
    if not macro or not re.search(r"^END LIBRARY", text, re.M):
        return None
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", macro.group(1), re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        pins[name] = (direction.group(1).lower() if direction else "",
                      use.group(1).upper() if use else "SIGNAL")
    return pins


# LIBERTY

def groups(text, keyword):
    found = {}
    for match in re.finditer(rf'\b{keyword}\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{{', text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
            position += 1
        if depth:
            return None
        found[match.group(1)] = text[match.end():position - 1]
    return found


def read_liberty(path):
    text = path.read_text()
    if text.count("{") != text.count("}") or not text.rstrip().endswith("}"):
        return None
    cells = groups(text, "cell")
    if not cells or DESIGN not in cells:
        return None
    cell = cells[DESIGN]
    pins = {}
    for name, body in groups(cell, "pin").items():
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        arcs = set()
        tables = {}
        for timing in re.finditer(r"timing\s*\(\s*\)\s*\{(.*?)\n      \}", body, re.S):
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', timing.group(1))
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing.group(1))
            if related and kind:
                arcs.add((related.group(1), kind.group(1)))
            for table, values in re.findall(r"(cell_rise|cell_fall)\s*\(\w+\)\s*\{[^}]*?values\s*\(\s*\"([^\"]+)\"",
                                            timing.group(1), re.S):
                tables[table] = [float(value) for value in values.split(",")]
        pins[name] = (direction.group(1) if direction else "", arcs, tables)
    supplies = set(groups(cell, "pg_pin") or {})
    voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[0-9.]+)", text)
    return {"pins": pins, "supplies": supplies,
            "voltage": voltage.group(1) if voltage else "?",
            "temperature": temperature.group(1) if temperature else "?"}


# VIEWS

def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_views.py VIEWS_DIR")
    folder = Path(sys.argv[1])

    present = {}
    for role, name in FILES.items():
        path = folder / name
        size = path.stat().st_size if path.is_file() else 0
        judge(f"present/{name}", size > 0, f"{size} bytes" if path.is_file() else "missing")
        if size:
            present[role] = path

    if "gds" in present:
        data = present["gds"].read_bytes()
        whole = data[2:4] == b"\x00\x02" and data[-4:] == b"\x00\x04\x04\x00"
        judge(f"format/{FILES['gds']}", whole and DESIGN.encode() in data,
              f"HEADER first, ENDLIB last, cell {DESIGN}" if whole else "no HEADER first or ENDLIB last")
    if "spef" in present:
        lines = present["spef"].read_text().rstrip().splitlines()
        nets = sum(1 for line in lines if line.startswith("*D_NET"))
        judge(f"format/{FILES['spef']}", lines[0].startswith("*SPEF") and lines[-1].strip() == "*END" and nets > 0,
              f"{nets} nets, last line '{lines[-1].strip()[:40]}'")
    if "sdc" in present:
        text = present["sdc"].read_text()
        judge(f"format/{FILES['sdc']}", "create_clock" in text and "get_ports {clk}" in text
              and "get_ports {hclk}" in text, "clk and hclk defined" if "create_clock" in text else "no clock")

    netlist = read_netlist(present["netlist"]) if "netlist" in present else None
    if "netlist" in present:
        judge(f"format/{FILES['netlist']}", netlist is not None, f"module {DESIGN} read" if netlist else "no whole module")
    power_netlist = read_netlist(present["power netlist"]) if "power netlist" in present else None
    if "power netlist" in present:
        judge(f"format/{FILES['power netlist']}", power_netlist is not None,
              f"module {DESIGN} read" if power_netlist else "no whole module")
    lef = read_lef(present["lef"]) if "lef" in present else None
    if "lef" in present:
        judge(f"format/{FILES['lef']}", lef is not None, f"macro {DESIGN} read" if lef else "no whole macro")
    models = {}
    for corner in CORNERS:
        role = f"{corner} liberty"
        if role in present:
            models[corner] = read_liberty(present[role])
            judge(f"format/{FILES[role]}", models[corner] is not None,
                  f"cell {DESIGN} read" if models[corner] else "no whole library")

    # LIBERTY READ BY OPENSTA
    libraries = [str(present[f"{corner} liberty"]) for corner in CORNERS if f"{corner} liberty" in present]
    if libraries:
        script = "".join(f"read_liberty {{{path}}}\n" for path in libraries)
        try:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit"], input=script, text=True,
                                    capture_output=True, timeout=300)
            errors = [line for line in (result.stdout + result.stderr).splitlines() if "Error" in line]
            judge("liberty/opensta", result.returncode == 0 and not errors,
                  f"{len(libraries)} read" if not errors else errors[0])
        except (OSError, subprocess.TimeoutExpired) as error:
            judge("liberty/opensta", False, f"sta did not run: {error}")

    # PINS AGAINST THE NETLIST
    if netlist:
        ports, attached = netlist
        if lef:
            signals = {name: direction for name, (direction, use) in lef.items() if use == "SIGNAL"}
            missing = sorted(set(ports) - set(signals))
            extra = sorted(set(signals) - set(ports))
            turned = sorted(name for name in set(ports) & set(signals) if ports[name] != signals[name])
            judge("pins/lef", not (missing or extra or turned),
                  f"{len(signals)} signal pins" if not (missing or extra or turned)
                  else f"missing {missing[:5]}, extra {extra[:5]}, direction {turned[:5]}")
            if power_netlist:
                supplies = {name for name, (direction, use) in lef.items() if use in ("POWER", "GROUND")}
                power_ports = {name for name, direction in power_netlist[0].items() if direction == "inout"}
                judge("pins/lef supplies", supplies == power_ports and supplies,
                      f"LEF {sorted(supplies)}, netlist {sorted(power_ports)}")
        for corner, model in models.items():
            if not model:
                continue
            pins = {name: direction for name, (direction, arcs, tables) in model["pins"].items()}
            missing = sorted(set(ports) - set(pins))
            extra = sorted(set(pins) - set(ports))
            turned = sorted(name for name in set(ports) & set(pins) if ports[name] != pins[name])
            judge(f"pins/{corner} liberty", not (missing or extra or turned),
                  f"{len(pins)} pins, supplies {sorted(model['supplies'])}" if not (missing or extra or turned)
                  else f"missing {missing[:5]}, extra {extra[:5]}, direction {turned[:5]}")

        # ARCS
        for corner, model in models.items():
            if not model:
                continue
            checked = 0
            idle = []
            for port in sorted(ports):
                prefix = next((p for p in INTERFACES if port.startswith(p)), None)
                if not prefix:
                    continue
                direction = ports[port]
                if constant_or_unused(port, direction, attached):
                    idle.append(port)
                    continue
                clock = INTERFACES[prefix]
                arcs = model["pins"].get(port, ("", set(), {}))[1]
                wanted = {(clock, "setup_rising"), (clock, "hold_rising")} if direction == "input" \
                    else {(clock, "rising_edge")}
                checked += 1
                if not wanted <= arcs:
                    judge(f"arcs/{corner}/{port}", False, f"has {sorted(arcs)}, needs {sorted(wanted)}")
            judge(f"arcs/{corner}", checked > 0, f"{checked} ports checked")
            if idle:
                print(f"note arcs/{corner}: no arc expected on {len(idle)} unloaded inputs and tied outputs: "
                      + " ".join(idle))

    # CORNERS APART
    # The dec_ clock-to-output must fall by more than 0.5 ps from slow to typical and
    # from typical to fast, at every load.
    ranked = [corner for corner in CORNERS if models.get(corner)]
    if len(ranked) > 1:
        for corner in ranked:
            print(f"note corner/{corner}: {models[corner]['voltage']} V, {models[corner]['temperature']} C")
        outputs = sorted(name for name in models[ranked[0]]["pins"] if name.startswith("dec_"))
        judge("corners/dec outputs", bool(outputs), f"{len(outputs)} dec_ outputs in the {ranked[0]} model")
        for name in outputs:
            for table in ("cell_rise", "cell_fall"):
                values = [models[corner]["pins"].get(name, ("", set(), {}))[2].get(table) for corner in ranked]
                if not all(values) or len({len(row) for row in values}) != 1:
                    judge(f"corners/{name}/{table}", False,
                          f"no clock-to-output table of one size in each of {', '.join(ranked)}")
                    continue
                middle = len(values[0]) // 2
                apart = all(faster < slower - 0.5
                            for slower_row, faster_row in zip(values, values[1:])
                            for slower, faster in zip(slower_row, faster_row))
                figures = ", ".join(f"{corner} {row[middle]:.1f} ps" for corner, row in zip(ranked, values))
                judge(f"corners/{name}/{table}", apart, f"{figures} at the middle load")

    print(f"views {'FAIL' if failures else 'PASS'}: {len(failures)} failed in {folder}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
