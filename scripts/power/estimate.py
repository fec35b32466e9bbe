#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(ROOT / "scripts/checks"))
import scan_shift  # noqa: E402  cell models of the shift simulation

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY = FLOW_HOME / "platforms/asap7/lib/NLDM"
LIMITS = ROOT / "signoff/sova_dec.limits.toml"
TRACE_TOP = HERE / "workload_trace.sv"
NETLIST_TCL = HERE / "netlist.tcl"
REPORT_TCL = HERE / "report.tcl"
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
MIN_ANNOTATED_PCT = 95.0
BUILD_TIMEOUT = 3600   # s
RUN_TIMEOUT = 1800     # s
REPORT_TIMEOUT = 1800  # s
GROUPS = ("clock", "register", "combinational", "hold", "sram")


class EstimateError(Exception):
    pass


def run(command, log, timeout, env=None):
    try:
        return scan_shift.run(command, log, timeout, env=env, cwd=ROOT)
    except scan_shift.CheckError as error:
        raise EstimateError(str(error))


def require_tools(paths):
    missing = [tool for tool in ("openroad", "yosys", "verilator") if shutil.which(tool) is None]
    missing += [str(path) for path in paths if not path.exists()]
    if missing:
        raise EstimateError("missing: " + ", ".join(missing))


# NETLIST
def write_netlist(odb, folder):
    netlist = folder / "sova_dec.v"
    netlist.unlink(missing_ok=True)
    env = dict(os.environ, POWER_ODB=str(odb), POWER_NETLIST=str(netlist))
    code = run(["openroad", "-threads", "1", "-no_splash", "-exit", str(NETLIST_TCL)],
               folder / "netlist.log", 600, env=env)
    if code != 0 or not netlist.is_file():
        raise EstimateError(f"OpenROAD could not write the netlist, see {folder / 'netlist.log'}")
    return netlist


def masters(netlist):
    return set(re.findall(r"^ (\w+) (?:\\\S+ |\S+) ?\(", netlist.read_text(), re.MULTILINE))


# WORKLOAD
def workload(design):
    bench = design["bench"]
    runs = [entry for entry in bench["plusargs"] if "test=workload" in entry.split()[0]]
    if len(runs) != 1:
        raise EstimateError(f"design.json names {len(runs)} workload runs, not one")
    period_ns = design["clocks"][0]["period_ns"]
    return runs[0].split() + [f"+period_ns={period_ns}"], period_ns


def build(design, netlist, models, folder, jobs):
    objects = folder / "obj"
    shutil.rmtree(objects, ignore_errors=True)
    packages = [ROOT / name for name in design["files"] if name.endswith("_pkg.sv")]
    bench = [ROOT / name for name in design["bench"]["files"]]
    # The model's C++ is built unoptimised, which halves the build and costs the run little,
    # since most of the run is spent in the SAIF writer of the runtime library. Names
    # that begin with an underscore are traced too, because most cell instances have one.
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--build-jobs", str(jobs),
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O2", "-CFLAGS", "-DNDEBUG",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
               "--trace-saif", "--trace-underscore", "--timescale", design["bench"].get("timescale", "1ns/1ps"),
               "--top-module", "power_workload", "-Mdir", str(objects)]
    command += [str(path) for path in packages + [TRACE_TOP] + bench + [netlist] + models]
    log = folder / "verilator.log"
    executable = objects / "Vpower_workload"
    if run(command, log, BUILD_TIMEOUT, env=dict(os.environ, TMPDIR="/tmp")) != 0 or not executable.is_file():
        raise EstimateError(f"Verilator could not build the testbench on the netlist, see {log}")
    return executable


# The bench's verdict is its last line of its own, BENCH PASS, with no BENCH FAIL
# or error before it.
def simulate(executable, plusargs, folder, seed):
    activity = folder / "workload.saif"
    activity.unlink(missing_ok=True)
    log = folder / "simulation.log"
    command = [str(executable)] + plusargs + [f"+activity={activity}", "+verilator+rand+reset+2",
                                              f"+verilator+seed+{seed}"]
    code = run(command, log, RUN_TIMEOUT)
    lines = log.read_text().splitlines()
    bench_lines = [line for line in lines if line.strip() and not line.startswith("- ")]
    failures = [line for line in bench_lines if re.search(r"BENCH FAIL|%Error|Assertion failed", line)]
    for line in bench_lines:
        if line.startswith("workload:") or line.startswith("FIGURE"):
            print(f"bench: {line}")
    if code != 0 or failures or not bench_lines or bench_lines[-1].strip() != "BENCH PASS":
        shown = failures[0] if failures else (bench_lines[-1] if bench_lines else "no output")
        raise EstimateError(f"the workload does not pass on the netlist ({shown}), see {log}")
    if not activity.is_file() or activity.stat().st_size == 0:
        raise EstimateError(f"the simulation wrote no activity file {activity}")
    return activity


# Verilator writes the package sova_pkg as a second top instance after the bench,
# which OpenSTA's reader rejects, so every top instance after the first is dropped.
def keep_first_top(activity, folder):
    kept = folder / "workload_top.saif"
    depth = 0
    tops = 0
    skipping = False
    with open(activity) as source, open(kept, "w") as target:
        for line in source:
            if depth == 1 and re.match(r"\s*\(INSTANCE\b", line):
                tops += 1
                skipping = tops > 1
            depth += line.count("(") - line.count(")")
            if depth < 1 and skipping:
                raise EstimateError(f"{activity} closes a top instance and the file on one line")
            if not skipping:
                target.write(line)
            elif depth == 1:
                skipping = False
    if tops == 0 or depth != 0:
        raise EstimateError(f"{activity} is not a complete SAIF file")
    return kept


# The SAIF holds the hierarchy above the design, whose path OpenSTA takes as the scope.
def saif_scope(activity):
    path = []
    depth = 0
    with open(activity) as handle:
        for line in handle:
            for token in re.finditer(r"\(INSTANCE\s+(\S+)|\(|\)", line):
                if token.group(1):
                    depth += 1
                    path.append((token.group(1), depth))
                    if token.group(1) == "dut":
                        return "/".join(name for name, _ in path)
                elif token.group(0) == "(":
                    depth += 1
                else:
                    while path and path[-1][1] == depth:
                        path.pop()
                    depth -= 1
    raise EstimateError(f"no instance dut in {activity}")


# POWER
def libraries(used, platform):
    flavours = sorted({match.group(1) for master in used
                       for match in [re.search(r"_ASAP7_75t_(\w+)$", master)] if match})
    found = []
    for flavour in flavours:
        if flavour not in VT_NAMES:
            raise EstimateError(f"unknown cell flavour _{flavour}")
        vt_libraries = sorted(path for path in LIBERTY.glob(f"asap7sc7p5t_*_{VT_NAMES[flavour]}_TT_nldm_*.lib*")
                              if "FAKE" not in path.name)
        if not vt_libraries:
            raise EstimateError(f"no {VT_NAMES[flavour]} TT Liberty under {LIBERTY}")
        found += vt_libraries
    for master in sorted(used):
        if master.startswith("fakeram"):
            path = platform / "lib/NLDM" / f"{master}.lib"
            if not path.is_file():
                raise EstimateError(f"no Liberty {path}")
            found.append(path)
    return found


def report(odb, spef, activity, scope, used, platform, clock_tree, folder):
    for stale in ("power.rpt", "annotation.rpt", "instances.tsv", "clock.rpt"):
        (folder / stale).unlink(missing_ok=True)
    env = dict(os.environ, POWER_ODB=str(odb), POWER_SPEF=str(spef or ""), POWER_ACTIVITY=str(activity),
               POWER_SCOPE=scope, POWER_LIBS=" ".join(str(path) for path in libraries(used, platform)),
               POWER_PLATFORM=str(platform), POWER_CLOCK_TREE=str(int(clock_tree)), POWER_OUT=str(folder))
    log = folder / "report.log"
    code = run(["openroad", "-threads", "1", "-no_splash", "-exit", str(REPORT_TCL)], log, REPORT_TIMEOUT, env=env)
    if code != 0 or "power report written" not in log.read_text():
        raise EstimateError(f"OpenROAD could not report the power, see {log}")


def annotation(folder):
    counts = {}
    for line in (folder / "annotation.rpt").read_text().splitlines():
        match = re.fullmatch(r"\s*(\w+)\s+(\d+)\s*", line)
        if match:
            counts[match.group(1)] = int(match.group(2))
    if "unannotated" not in counts:
        raise EstimateError(f"no count of unannotated pins in {folder / 'annotation.rpt'}")
    pins = sum(counts.values())
    annotated = pins - counts["unannotated"]
    return annotated, pins


def clock_period(folder):
    match = re.search(r"^clock clk period (\S+)", (folder / "clock.rpt").read_text(), re.MULTILINE)
    if not match:
        raise EstimateError(f"no period of clk in {folder / 'clock.rpt'}")
    return float(match.group(1))


def design_groups(folder):
    groups = {}
    for line in (folder / "power.rpt").read_text().splitlines():
        match = re.match(r"(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
        if match:
            groups[match.group(1)] = [float(value) * 1e3 for value in match.groups()[1:]]
    missing = {"Sequential", "Combinational", "Clock", "Macro", "Total"} - set(groups)
    if missing:
        raise EstimateError(f"no {', '.join(sorted(missing))} row in {folder / 'power.rpt'}")
    return groups


def instance_groups(folder, allowance):
    groups = {name: [0, 0.0, 0.0, 0.0, 0.0] for name in GROUPS}
    extra = 0.0
    with open(folder / "instances.tsv") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            group = groups[row["group"]]
            figures = [float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
            group[0] += 1
            for index, value in enumerate(figures):
                group[index + 1] += value
            if row["cell"] in allowance:
                extra += allowance[row["cell"]]
    return groups, extra


def main():
    parser = argparse.ArgumentParser(description="Power estimate of a database at the workload's activity.")
    parser.add_argument("--odb", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--platform", type=Path, default=ROOT / "build/platform/asap7_7m")
    parser.add_argument("--spef", type=Path, help="extracted parasitics in place of the placement estimate")
    parser.add_argument("--activity", type=Path, help="a SAIF of an earlier run of this estimate, in place of the simulation")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    started = time.time()
    folder = args.out.resolve()
    folder.mkdir(parents=True, exist_ok=True)
    odb = args.odb.resolve()
    spef = args.spef.resolve() if args.spef else None
    design = json.loads((ROOT / "design.json").read_text())
    allowance = tomllib.loads(LIMITS.read_text())["power"]["macro_mw"]

    try:
        require_tools([odb, TRACE_TOP, args.platform, LIBERTY, LIMITS] + ([spef] if spef else [])
                      + ([args.activity] if args.activity else []))
        netlist = write_netlist(odb, folder)
        used = masters(netlist)
        plusargs, period_ns = workload(design)
        if args.activity:
            activity = args.activity.resolve()
            print(f"activity {activity}, not simulated again")
        else:
            models = scan_shift.cell_models(netlist, folder)
            executable = build(design, netlist, models, folder, args.jobs)
            print(f"bench built on the netlist ({time.time() - started:.0f} s)")
            activity = simulate(executable, plusargs, folder, args.seed)
            print(f"bench: BENCH PASS on the netlist, {' '.join(plusargs)} ({time.time() - started:.0f} s)")
        activity = keep_first_top(activity, folder)
        scope = saif_scope(activity)
        clock_tree = not re.match(r"[123]_", odb.stem)
        report(odb, spef, activity, scope, used, args.platform, clock_tree, folder)

        sdc_period_ns = clock_period(folder)
        if abs(sdc_period_ns - period_ns) > 0.01 * sdc_period_ns:
            raise EstimateError(f"the bench runs clk at {period_ns} ns, the SDC at {sdc_period_ns} ns")
        annotated, pins = annotation(folder)
        share = 100.0 * annotated / pins if pins else 0.0
        print(f"activity from the simulation on {annotated} of {pins} pins ({share:.2f} %), scope {scope}")
        if share < MIN_ANNOTATED_PCT:
            raise EstimateError(f"only {share:.2f} % of the pins have activity, at least {MIN_ANNOTATED_PCT} % needed; "
                                f"see {folder / 'unannotated.rpt'}")

        design_power = design_groups(folder)
        groups, extra = instance_groups(folder, allowance)
        table_total = sum(group[4] for group in groups.values())
        if abs(table_total - design_power["Total"][3]) > 0.005 * design_power["Total"][3]:
            raise EstimateError(f"the instances add up to {table_total:.3f} mW, the design to "
                                f"{design_power['Total'][3]:.3f} mW")
    except (EstimateError, scan_shift.CheckError) as error:
        print(f"POWER ESTIMATE FAIL: {error}")
        return 1

    # RESULT
    # The allowance for each SRAM at full rate is added to the macro group, as the
    # specification's power limit counts it.
    total = design_power["Total"][3] + extra
    macro = design_power["Macro"][3] + extra
    print(f"database {odb}")
    print(f"parasitics {spef if spef else 'placement estimate (setRC.tcl)'}")
    print(f"POWER_ESTIMATE total_mw={total:.2f} clock_mw={design_power['Clock'][3]:.2f} "
          f"sequential_mw={design_power['Sequential'][3]:.2f} combinational_mw={design_power['Combinational'][3]:.2f} "
          f"macro_mw={macro:.2f}")
    print(f"{'group':<14} {'instances':>9} {'internal':>9} {'switching':>9} {'leakage':>9} {'total mW':>9}")
    for name in GROUPS:
        count, internal, switching, leakage, subtotal = groups[name]
        print(f"{name:<14} {count:>9} {internal:>9.3f} {switching:>9.3f} {leakage:>9.3f} {subtotal:>9.3f}")
    sram_count = groups["sram"][0]
    print(f"{'sram allowance':<14} {sram_count:>9} {'':>9} {'':>9} {'':>9} {extra:>9.3f}")
    print(f"{'total':<14} {sum(group[0] for group in groups.values()):>9} {'':>9} {'':>9} {'':>9} "
          f"{table_total + extra:>9.3f}")
    print(f"POWER ESTIMATE PASS ({time.time() - started:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
