#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
import tomllib

UNITS = ["u_acs_a", "u_acs_b", "u_pcu", "u_rmu", "u_tbu", "u_dly", "u_in", "u_csr", "u_mon", "top"]
GROUPS = ["clock network", "registers", "combinational logic", "hold buffers", "other flow buffers",
          "SRAM macros", "SRAM allowance"]
CLOCK_PINS = {"CLK", "clk"}
TOLERANCE = 0.001
QUIET_RATE = 0.05
FULL_CLOCK = 0.95


class ReportError(Exception):
    pass


def unit_of(name):
    prefix = name.split(".", 1)[0]
    return prefix if prefix in UNITS else "top"


def is_register(master):
    return master.startswith("SDF") or master.startswith("DFF")


def is_macro(master):
    return master.startswith("fakeram")


def is_icg(master):
    return master.startswith("ICG")


def is_buffer(master):
    return re.match(r"(BUF|INV|CKINV|HB)", master) is not None


def is_physical(master):
    return re.match(r"(TAPCELL|FILLER|DECAP)", master) is not None


def open_checked(path):
    if not os.path.isfile(path):
        raise ReportError(f"{path}: no such file")
    return open(path)


# INPUT FILES

def read_instances(path):
    instances = {}
    with open_checked(path) as handle:
        header = handle.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            raise ReportError(f"{path}:1: unexpected header")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise ReportError(f"{path}:{number}: {len(fields)} fields, not 6")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise ReportError(f"{path}:{number}: a power value is not a number")
            if abs(sum(values[:3]) - values[3]) > 1e-9 * max(1.0, abs(values[3])) + 1e-15:
                raise ReportError(f"{path}:{number}: total is not the sum of its parts")
            instances[fields[0]] = {"cell": fields[1], "power": values}
    if not instances:
        raise ReportError(f"{path}: no instances")
    return instances


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    applied = False
    with open_checked(path) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            if line.startswith("foreach {objects setter}"):
                applied = True
                break
            match = pattern.match(line)
            if not match:
                raise ReportError(f"{path}:{number}: unparsed line")
            try:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise ReportError(f"{path}:{number}: activity is not a number")
    # Sign-off ends the file with the loop that applies the table, so its absence means a cut file.
    if not applied:
        raise ReportError(f"{path}: the closing loop is missing, the file is incomplete")
    return activity


def read_connectivity(odb, script, keep):
    output = keep or os.path.join(tempfile.mkdtemp(prefix="power_"), "fanout.tsv")
    if not os.path.isfile(odb):
        raise ReportError(f"{odb}: no such file")
    environment = dict(os.environ, FANOUT_ODB=odb, FANOUT_OUT=output)
    result = subprocess.run(["openroad", "-threads", "1", "-exit", "-no_splash", script],
                            env=environment, capture_output=True, text=True)
    if result.returncode != 0 or "FANOUT DONE" not in result.stdout:
        raise ReportError(f"openroad failed on {odb}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    masters = {}
    nets = []
    with open_checked(output) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "I" and len(fields) == 3:
                masters[fields[1]] = fields[2]
            elif fields[0] == "N" and len(fields) == 4:
                nets.append((fields[1], fields[2].split(), fields[3].split()))
            else:
                raise ReportError(f"{output}:{number}: unparsed line")
    if not keep:
        shutil.rmtree(os.path.dirname(output))
    return masters, nets


def split_terminal(terminal):
    if terminal.startswith("port:"):
        return None, terminal[5:]
    instance, pin = terminal.rsplit(".", 1)
    return instance, pin


# CLOCK NETWORK

def trace_clocks(masters, nets):
    driver_of = {}
    net_of = {}
    loads_of = {}
    for name, drivers, loads in nets:
        if len(drivers) > 1:
            raise ReportError(f"net {name} has {len(drivers)} drivers")
        for terminal in loads:
            net_of[terminal] = name
        for terminal in drivers:
            net_of[terminal] = name
        driver_of[name] = drivers[0] if drivers else None
        loads_of[name] = loads

    # Walk back from every clock pin of a register, gate or macro to its port.
    reach = collections.defaultdict(collections.Counter)
    behind = collections.defaultdict(collections.Counter)
    clock_cells = set()
    roots = collections.Counter()
    through_logic = set()
    for instance, master in masters.items():
        if not (is_register(master) or is_macro(master)):
            continue
        pins = [pin for pin in CLOCK_PINS if f"{instance}.{pin}" in net_of]
        if len(pins) != 1:
            raise ReportError(f"{instance}: no connected clock pin")
        unit = unit_of(instance)
        net = net_of[f"{instance}.{pins[0]}"]
        first_gate = None
        while True:
            terminal = driver_of.get(net)
            if terminal is None:
                raise ReportError(f"clock net {net} of {instance} has no driver")
            cell, pin = split_terminal(terminal)
            if cell is None:
                roots[pin] += 1
                break
            cell_master = masters[cell]
            if is_icg(cell_master):
                clock_cells.add(cell)
                reach[cell][unit] += 1
                if first_gate is None:
                    first_gate = cell
                net = net_of[f"{cell}.CLK"]
            elif is_buffer(cell_master):
                clock_cells.add(cell)
                reach[cell][unit] += 1
                inputs = [f"{cell}.{name}" for name in ("A",) if f"{cell}.{name}" in net_of]
                if not inputs:
                    raise ReportError(f"clock cell {cell} has no input A")
                net = net_of[inputs[0]]
            else:
                through_logic.add(cell)
                break
        if first_gate is not None:
            behind[first_gate]["macros" if is_macro(master) else "registers"] += 1

    # Dummy loads of the tree builder hang on clock nets and drive nothing.
    clock_nets = {net_of[f"{cell}.{'GCLK' if is_icg(masters[cell]) else 'Y'}"] for cell in clock_cells}
    clock_nets |= {net_of[f"port:{port}"] for port in roots}
    other_loads = set()
    for net in clock_nets:
        source = split_terminal(driver_of[net])[0]
        for terminal in loads_of[net]:
            cell, pin = split_terminal(terminal)
            if cell is None or cell in clock_cells:
                continue
            master = masters[cell]
            if is_buffer(master) and f"{cell}.Y" not in net_of:
                clock_cells.add(cell)
                reach[cell] = collections.Counter(reach[source]) if source else collections.Counter({"top": 1})
            elif not ((is_register(master) or is_macro(master) or is_icg(master)) and pin in CLOCK_PINS):
                other_loads.add(cell)
    through_logic |= other_loads
    return clock_cells, reach, behind, roots, through_logic, net_of, driver_of, loads_of


# ATTRIBUTION OF LOGIC

def attribute_logic(masters, nets, clock_cells, clock_unit):
    def endpoint_unit(cell, pin):
        if cell is None:
            return "top"
        master = masters[cell]
        if is_register(master) or is_macro(master):
            return unit_of(cell)
        if is_icg(master):
            return clock_unit[cell]
        return None

    logic = {cell for cell, master in masters.items()
             if not (is_register(master) or is_macro(master) or is_physical(master) or cell in clock_cells)}
    loads_of_cell = collections.defaultdict(list)
    votes = collections.defaultdict(collections.Counter)
    for name, drivers, loads in nets:
        for driver in drivers:
            cell, _ = split_terminal(driver)
            if cell not in logic:
                continue
            for terminal in loads:
                load, pin = split_terminal(terminal)
                unit = endpoint_unit(load, pin)
                if unit is not None:
                    votes[cell][unit] += 1
                elif load in logic:
                    loads_of_cell[cell].append(load)

    # Nearest endpoint first, then one logic level further back at each pass.
    unit = {cell: counter.most_common(1)[0][0] for cell, counter in votes.items()}
    depth = {cell: 1 for cell in unit}
    level = 1
    while True:
        level += 1
        found = {}
        for cell in logic:
            if cell in unit:
                continue
            counter = collections.Counter(unit[load] for load in loads_of_cell[cell]
                                          if depth.get(load) == level - 1)
            if counter:
                found[cell] = counter.most_common(1)[0][0]
        if not found:
            break
        for cell, value in found.items():
            unit[cell] = value
            depth[cell] = level
    return logic, unit, depth


# TABLES

def table(headers, rows, aligns=None):
    aligns = aligns or ["l"] + ["r"] * (len(headers) - 1)
    widths = [max(len(str(item)) for item in [header] + [row[index] for row in rows])
              for index, header in enumerate(headers)]
    rule = "  ".join("=" * width for width in widths)

    def line(items):
        cells = [str(item).ljust(width) if align == "l" else str(item).rjust(width)
                 for item, width, align in zip(items, widths, aligns)]
        return "  ".join(cells).rstrip()

    print(rule)
    print(line(headers))
    print(rule)
    for row in rows:
        print(line(row))
    print(rule)
    print()


def mw(value):
    return f"{value * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="power/instances.tsv of sign-off")
    parser.add_argument("--activity", required=True, help="activity/activity.tcl of sign-off")
    parser.add_argument("--report", required=True, help="report.json of sign-off")
    parser.add_argument("--odb", required=True, help="routed database")
    parser.add_argument("--limits", required=True, help="limits with [power] macro_mw")
    parser.add_argument("--connectivity", help="where to keep the connectivity dump")
    parser.add_argument("--top", type=int, default=40, help="register groups listed")
    args = parser.parse_args()

    instances = read_instances(args.instances)
    activity = read_activity(args.activity)
    with open_checked(args.report) as handle:
        figures = json.load(handle)["figures"]
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw"):
        if key not in figures:
            raise ReportError(f"{args.report}: no figure {key}")
    with open_checked(args.limits) as handle:
        macro_mw = tomllib.loads(handle.read()).get("power", {}).get("macro_mw")
    if not macro_mw:
        raise ReportError(f"{args.limits}: no [power] macro_mw")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "fanout.tcl")
    masters, nets = read_connectivity(args.odb, script, args.connectivity)

    # Database and power table must hold the same cells.
    for name, instance in instances.items():
        if masters.get(name) != instance["cell"]:
            raise ReportError(f"{name} ({instance['cell']}) is not in the database as such")
    if len(masters) != len(instances):
        raise ReportError(f"database has {len(masters)} instances, power table {len(instances)}")

    clock_port = activity.get("clk")
    if clock_port is None:
        raise ReportError("no activity for port clk")
    clock_toggles = clock_port[0]
    cycles = clock_toggles / 2.0

    def toggles(pin):
        if pin not in activity:
            raise ReportError(f"no activity for {pin}")
        return activity[pin][0]

    clock_cells, reach, behind, roots, through_logic, net_of, driver_of, loads_of = trace_clocks(masters, nets)
    clock_unit = {cell: counter.most_common(1)[0][0] for cell, counter in reach.items()}
    logic, logic_unit, depth = attribute_logic(masters, nets, clock_cells, clock_unit)

    # GROUPS
    group_of = {}
    for name, instance in instances.items():
        master = instance["cell"]
        if name in clock_cells:
            group = "clock network"
        elif is_register(master):
            group = "registers"
        elif is_macro(master):
            group = "SRAM macros"
        elif is_physical(master):
            group = "fill, tap and decap"
        elif name.startswith("hold") and is_buffer(master):
            group = "hold buffers"
        elif is_buffer(master) and not re.match(r"_\d+_$", name):
            group = "other flow buffers"
        else:
            group = "combinational logic"
        group_of[name] = group
    sums = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    counts = collections.Counter()
    for name, instance in instances.items():
        counts[group_of[name]] += 1
        for index in range(4):
            sums[group_of[name]][index] += instance["power"][index]
    macros = [name for name, instance in instances.items() if is_macro(instance["cell"])]
    allowance = {}
    for name in macros:
        cell = instances[name]["cell"]
        if cell not in macro_mw:
            raise ReportError(f"{args.limits}: no macro_mw for {cell}")
        allowance[name] = macro_mw[cell] * 1e-3
    counts["SRAM allowance"] = len(macros)
    sums["SRAM allowance"] = [sum(allowance.values()), 0.0, 0.0, sum(allowance.values())]
    total = [sum(sums[group][index] for group in sums) for index in range(4)]
    signoff_w = figures["power_mw"] * 1e-3

    print(f"Power of sova_dec at TT with the workload's activity ({cycles / 1e6:.1f} M clk cycles a second)")
    print()
    print("Power by group (mW); the SRAM allowance is the fixed macro_mw that sign-off adds to each macro")
    print()
    rows = []
    for group in GROUPS + ["fill, tap and decap"]:
        if group not in counts:
            continue
        internal, switching, leakage, power = sums[group]
        rows.append([group, counts[group], mw(internal), mw(switching), mw(leakage), mw(power),
                     f"{100 * power / total[3]:.1f}"])
    rows.append(["total", sum(counts.values()) - len(macros), mw(total[0]), mw(total[1]), mw(total[2]),
                 mw(total[3]), "100.0"])
    table(["group", "cells", "internal", "switching", "leakage", "total", "%"], rows)
    print(f"leakage total {mw(total[2])} mW ({figures['leakage_power_mw']:.3f} in sign-off); "
          f"clock network {mw(sums['clock network'][3])} mW against sign-off's clock group "
          f"{figures['clock_power_mw']:.3f} mW")
    deviation = abs(total[3] - signoff_w) / signoff_w
    verdict = "within" if deviation <= TOLERANCE else "NOT within"
    print(f"check: groups add to {mw(total[3])} mW, sign-off power_mw {figures['power_mw']:.3f}, "
          f"difference {100 * deviation:.4f} % ({verdict} {100 * TOLERANCE:.1f} %)")
    print()
    if deviation > TOLERANCE:
        raise ReportError("the groups do not add up to sign-off's power_mw")
    if through_logic:
        raise ReportError(f"clock passes through logic at {sorted(through_logic)[:5]}")

    # CLOCK NETWORK
    kinds = collections.defaultdict(lambda: [0, 0, 0.0])
    for name in clock_cells:
        master = masters[name]
        sinks = sum(1 for terminal in loads_of.get(net_of.get(f"{name}.GCLK" if is_icg(master) else f"{name}.Y"), [])
                    if split_terminal(terminal)[1] in CLOCK_PINS and not is_icg(masters[split_terminal(terminal)[0]]))
        if is_icg(master):
            kind = "clock gates"
        elif f"{name}.Y" not in net_of:
            kind = "dummy loads"
        elif sinks:
            kind = "leaf buffers"
        else:
            kind = "upper tree buffers"
        kinds[(kind, master)][0] += 1
        kinds[(kind, master)][1] += sinks
        kinds[(kind, master)][2] += instances[name]["power"][3]
    print("Clock network by kind and cell; sinks are register and macro clock pins driven directly")
    print()
    rows = [[kind, master, count, sinks, mw(power)] for (kind, master), (count, sinks, power)
            in sorted(kinds.items(), key=lambda item: -item[1][2])]
    table(["kind", "cell", "cells", "sinks", "mW"], rows, ["l", "l", "r", "r", "r"])

    # UNITS
    unit_sums = collections.defaultdict(lambda: collections.Counter())
    unattributed = [0, 0.0]
    for name, instance in instances.items():
        group = group_of[name]
        power = instance["power"][3]
        if group == "clock network":
            counter = reach[name]
            weight = sum(counter.values())
            for unit, count in counter.items():
                unit_sums[unit]["clock"] += power * count / weight
        elif group in ("registers", "SRAM macros"):
            unit_sums[unit_of(name)]["registers" if group == "registers" else "SRAM"] += power
        elif group == "fill, tap and decap":
            continue
        elif name in logic_unit:
            column = {"hold buffers": "hold", "other flow buffers": "buffers"}.get(group, "logic")
            unit_sums[logic_unit[name]][column] += power
        else:
            unattributed[0] += 1
            unattributed[1] += power
            unattributed.append(name)
    for name, value in allowance.items():
        unit_sums[unit_of(name)]["SRAM"] += value
    print("Power by unit (mW); logic and buffers go to the unit of their nearest register, macro, "
          "gate or port, clock cells are shared by the clock pins they reach, SRAM includes the allowance")
    print()
    rows = []
    unit_total = 0.0
    for unit in UNITS:
        values = unit_sums[unit]
        power = sum(values.values())
        unit_total += power
        rows.append([unit, mw(values["clock"]), mw(values["registers"]), mw(values["logic"]),
                     mw(values["buffers"]), mw(values["hold"]), mw(values["SRAM"]), mw(power),
                     f"{100 * power / total[3]:.1f}"])
    rows.append(["not attributed", "", "", "", "", "", "", mw(unattributed[1]),
                 f"{100 * unattributed[1] / total[3]:.1f}"])
    unit_total += unattributed[1]
    rows.append(["total", "", "", "", "", "", "", mw(unit_total), ""])
    table(["unit", "clock", "registers", "logic", "buffers", "hold", "SRAM", "total", "%"], rows)
    depths = collections.Counter(depth.values())
    print(f"{len(logic_unit)} logic and buffer cells attributed, {depths[1]} of them at one level from "
          f"their endpoint, deepest {max(depths)} levels; {unattributed[0]} could not be attributed "
          f"(no register, macro, gate or port in their fanout: {' '.join(unattributed[2:])}); "
          f"clock sinks by root {dict(roots)}")
    print()
    if abs(unit_total - total[3]) > 1e-9:
        raise ReportError("the units do not add up to the groups")

    # CLOCK GATES
    print(f"Clock gates; open is GCLK toggles over CLK toggles, behind counts the sinks of the gated tree")
    print()
    rows = []
    for name in sorted(cell for cell in clock_cells if is_icg(masters[cell])):
        clock_in = toggles(f"{name}.CLK")
        gated = toggles(f"{name}.GCLK")
        enable_net = net_of.get(f"{name}.ENA", "-")
        toggles(f"{name}.ENA")
        enable = activity[f"{name}.ENA"]
        rows.append([name, f"{gated / clock_in:.3f}" if clock_in else "-", f"{clock_in / clock_toggles:.3f}",
                     behind[name]["registers"], behind[name]["macros"], enable_net, f"{enable[1]:.3f}",
                     mw(instances[name]["power"][3])])
    table(["gate", "open", "clocked", "flops", "macros", "enable net", "P(enable)", "mW"], rows,
          ["l", "r", "r", "r", "r", "l", "r", "r"])
    gated = sum(counter["registers"] for counter in behind.values())
    print(f"{gated} of {counts['registers']} registers sit behind a gate, {counts['registers'] - gated} "
          f"take a free-running clock")
    print()

    # REGISTER GROUPS
    registers = collections.defaultdict(lambda: {"count": 0, "power": 0.0, "q": 0.0, "clock": 0.0})
    for name, instance in instances.items():
        if group_of[name] != "registers":
            continue
        base = re.sub(r"\[\d+\]", "", name.split("$", 1)[0])
        entry = registers[base]
        entry["count"] += 1
        entry["power"] += instance["power"][3]
        outputs = [pin for pin in ("QN", "Q") if f"{name}.{pin}" in activity]
        if not outputs:
            raise ReportError(f"no activity for the output of {name}")
        entry["q"] += toggles(f"{name}.{outputs[0]}") / cycles
        entry["clock"] += toggles(f"{name}.CLK") / clock_toggles
    ordered = sorted(registers.items(), key=lambda item: -item[1]["power"])
    print(f"Register groups, top {args.top} of {len(registers)} by power; Q changes and clock edges "
          f"per clk cycle, averaged over the bits; quiet: Q changes in fewer than "
          f"{100 * QUIET_RATE:.0f} % of cycles with the clock running in at least {100 * FULL_CLOCK:.0f} % of them")
    print()
    rows = []
    flagged = [0, 0, 0.0]
    for base, entry in ordered:
        count = entry["count"]
        quiet = entry["q"] / count < QUIET_RATE and entry["clock"] / count >= FULL_CLOCK
        if quiet:
            flagged[0] += 1
            flagged[1] += count
            flagged[2] += entry["power"]
        if len(rows) < args.top:
            rows.append([base, count, mw(entry["power"]), f"{entry['q'] / count:.3f}",
                         f"{entry['clock'] / count:.2f}", "quiet" if quiet else ""])
    table(["register group", "flops", "mW", "Q", "clock", "flag"], rows)
    print(f"{flagged[0]} groups of {flagged[1]} flops ({mw(flagged[2])} mW) are quiet while clocked "
          f"in at least {100 * FULL_CLOCK:.0f} % of cycles")
    print()

    # SRAMS
    print("SRAMs; clocked is the share of clk cycles with a macro clock edge, CE and WE give the "
          "share of time asserted and the changes per clk cycle")
    print()
    rows = []
    for name in sorted(macros):
        clock_in = toggles(f"{name}.clk")
        ce = activity.get(f"{name}.ce_in")
        we = activity.get(f"{name}.we_in")
        rows.append([name, instances[name]["cell"], mw(instances[name]["power"][3]), mw(allowance[name]),
                     f"{clock_in / clock_toggles:.3f}",
                     f"{ce[1]:.3f} / {ce[0] / cycles:.3f}" if ce else "-",
                     f"{we[1]:.3f} / {we[0] / cycles:.3f}" if we else "-"])
    table(["macro", "cell", "own mW", "allowance", "clocked", "CE", "WE"], rows,
          ["l", "l", "r", "r", "r", "r", "r"])
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ReportError as error:
        print(f"POWER REPORT FAILED: {error}", file=sys.stderr)
        sys.exit(1)
