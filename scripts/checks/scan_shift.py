#!/usr/bin/env python3
import argparse
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY = FLOW_HOME / "platforms/asap7/lib/NLDM"
MACRO_MODELS = [ROOT / "rtl/models/fakeram7_128x64.sv", ROOT / "rtl/models/fakeram7_256x32.sv"]
TESTBENCH = HERE / "scan_shift_tb.sv"
TRACE = HERE / "scan_shift_trace.tcl"

CHAINS = 8
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
RUN = 64               # length of the constant and toggling runs
EXTRA_CYCLES = 256     # shifted beyond twice the longest chain
GATED_CYCLES = 64      # shifted at the end with scan_mode low
MAX_CYCLES = 1 << 16   # the testbench's vector memory
BUILD_TIMEOUT = 3600   # s
RUN_TIMEOUT = 600      # s

# The self-test swaps the scan inputs of two flops in chains 1 and 2, ties the
# scan input of one flop in chain 5 and the scan_mode pin of the scan_out gate
# of chain 6, so exactly these chains must fail.
SWAPPED = (1, 2)
TIED = 5
UNGATED = 6

# Liberty has no function for the clock-gating cells, so their model is written
# here: a latch open while CLK is low, as in the kit's own Verilog.
ICG_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


class CheckError(Exception):
    pass


def run(command, log, timeout, env=None, cwd=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, text=True,
                                    env=env, cwd=cwd, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
    return result.returncode


def require_tools():
    missing = [tool for tool in ("openroad", "yosys", "verilator") if shutil.which(tool) is None]
    missing += [str(path) for path in [TESTBENCH, TRACE, LIBERTY] + MACRO_MODELS if not path.exists()]
    if missing:
        raise CheckError("missing: " + ", ".join(missing))


# NETLIST AND CHAINS
def trace(odb, folder):
    if not odb.is_file():
        raise CheckError(f"no database {odb}")
    netlist = folder / "sova_dec.v"
    chain_file = folder / "chains.json"
    for stale in (netlist, chain_file):
        stale.unlink(missing_ok=True)
    env = dict(os.environ, SCAN_ODB=str(odb), SCAN_NETLIST=str(netlist),
               SCAN_CHAIN_FILE=str(chain_file), SCAN_CHAINS=str(CHAINS))
    code = run(["openroad", "-no_splash", "-exit", str(TRACE)], folder / "trace.log", 600, env=env)
    if code != 0 or not netlist.is_file() or not chain_file.is_file():
        raise CheckError(f"OpenROAD could not write the netlist and chains, see {folder / 'trace.log'}")
    return netlist, json.loads(chain_file.read_text())


def verilog_name(name):
    plain = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


# CELL MODELS
# Standard cells come from the kit's Liberty through Yosys, the clock gates from
# the template above, the fakeram macros from the RTL models, and cells without
# signal pins (taps, fillers) get empty modules.
def cell_models(netlist, folder):
    instances = re.findall(r"^ (\w+) (?:\\\S+ |\S+) ?\((\)?)", netlist.read_text(), re.MULTILINE)
    masters = {}
    for master, empty in instances:
        masters[master] = masters.get(master, True) and empty == ")"

    flavours = sorted({match.group(1) for master in masters
                       for match in [re.search(r"_ASAP7_75t_(\w+)$", master)] if match})
    libraries = []
    for flavour in flavours:
        if flavour not in VT_NAMES:
            raise CheckError(f"unknown cell flavour _{flavour}")
        found = sorted(path for path in LIBERTY.glob(f"asap7sc7p5t_*_{VT_NAMES[flavour]}_TT_nldm_*.lib*")
                       if "FAKE" not in path.name)
        if not found:
            raise CheckError(f"no {VT_NAMES[flavour]} Liberty under {LIBERTY}")
        libraries += found

    cells = folder / "cells.v"
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in libraries)
    script += f" write_verilog -noattr {cells}"
    env = dict(os.environ, TMPDIR="/tmp")
    if run(["yosys", "-q", "-p", script], folder / "cells.log", 600, env=env) != 0:
        raise CheckError(f"Yosys could not turn the Liberty into models, see {folder / 'cells.log'}")

    modelled = set(re.findall(r"^module (\w+)", cells.read_text(), re.MULTILINE))
    for model in MACRO_MODELS:
        modelled |= set(re.findall(r"^module (\w+)", model.read_text(), re.MULTILINE))
    extra = []
    missing = []
    for master, empty in sorted(masters.items()):
        if master in modelled:
            continue
        if master.startswith("ICG"):
            extra.append(ICG_MODEL.format(name=master))
        elif empty:
            extra.append(f"module {master};\nendmodule\n")
        else:
            missing.append(master)
    if missing:
        raise CheckError("no simulation model for " + ", ".join(missing))
    own = folder / "cells_own.v"
    own.write_text("\n".join(extra))
    return [cells, own] + MACRO_MODELS


# STIMULUS
# Each chain gets its own pseudo-random sequence, so that a chain joined to
# another shows the wrong data. Runs of ones, zeros and toggles follow a short
# random lead-in.
def patterns(cycles):
    inputs = []
    for chain in range(CHAINS):
        generator = random.Random(7919 * (chain + 1))
        bits = [generator.getrandbits(1) for _ in range(cycles)]
        start = 16 + 8 * chain
        bits[start:start + RUN] = [1] * RUN
        bits[start + RUN:start + 2 * RUN] = [0] * RUN
        bits[start + 2 * RUN:start + 3 * RUN] = [index % 2 for index in range(RUN)]
        inputs.append("".join(str(bit) for bit in bits))
    return inputs


def write_vectors(inputs, shifted, path):
    with open(path, "w") as handle:
        for cycle in range(len(inputs[0])):
            scan_mode = int(cycle < shifted)
            control = 1 << 10 | scan_mode << 9 | 1 << 8  # rst_n, scan_mode, scan_en
            scan_in = sum(int(inputs[chain][cycle]) << chain for chain in range(CHAINS))
            handle.write(f"{control | scan_in:03x}\n")


# SIMULATION
def build(netlist, models, folder, jobs):
    objects = folder / "obj"
    shutil.rmtree(objects, ignore_errors=True)
    # The shift itself runs in seconds, so the C++ is compiled without
    # optimisation, which halves the build.
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--build-jobs", str(jobs),
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
               "--top-module", "scan_shift_tb", "-Mdir", str(objects),
               str(TESTBENCH), str(netlist)] + [str(model) for model in models]
    env = dict(os.environ, TMPDIR="/tmp")
    log = folder / "verilator.log"
    executable = objects / "Vscan_shift_tb"
    if run(command, log, BUILD_TIMEOUT, env=env) != 0 or not executable.is_file():
        raise CheckError(f"Verilator could not build the testbench, see {log}")
    return executable


def simulate(executable, vectors, folder, cycles, seed):
    results = folder / "scan_out.hex"
    results.unlink(missing_ok=True)
    log = folder / "simulation.log"
    # Every flop and latch starts from a random value, so a pass cannot rest on
    # a lucky power-up state.
    command = [str(executable), f"+vectors={vectors}", f"+results={results}", f"+cycles={cycles}",
               "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
    code = run(command, log, RUN_TIMEOUT)
    if code != 0 or "SHIFT DONE" not in log.read_text() or not results.is_file():
        raise CheckError(f"the simulation did not finish, see {log}")
    words = results.read_text().split()
    if len(words) != cycles or any(not re.fullmatch(r"[0-9a-f]{2}", word) for word in words):
        raise CheckError(f"{results} does not hold {cycles} clean samples of scan_out")
    return ["".join(str((int(word, 16) >> chain) & 1) for word in words) for chain in range(CHAINS)]


# VERDICT
def invert(bits):
    return bits.translate(str.maketrans("01", "10"))


def explain(output, inputs):
    """Which scan_in the output follows, and after how many cycles, if any."""
    cycles = len(output)
    if len(set(output[cycles // 2:])) == 1:
        return f"scan_out stuck at {output[-1]} in the second half"
    for source, data in enumerate(inputs):
        for polarity, reference in (("", data), ("inverted, ", invert(data))):
            for lag in range(1, cycles - RUN):
                if output[lag - 1:] == reference[:cycles - lag + 1]:
                    return f"scan_out follows scan_in[{source}] ({polarity}after {lag} cycles)"
    return "scan_out follows no scan_in at any lag"


# A chain passes when its scan_out repeats its scan_in exactly its length later,
# inverted for an odd number of QN links and inverters, and then reads 0 for
# as long as scan_mode is low.
def judge(layout, inputs, outputs, shifted):
    lines = []
    failed = []
    for record in layout["chains"]:
        chain = record["chain"]
        length = record["length"]
        parity = (record["inverting_flops"] + record["inverters"]) % 2
        label = f"chain {chain}  {length:5d} flops  {'inverting    ' if parity else 'non-inverting'}"
        if record["problems"]:
            failed.append(chain)
            lines.append(f"{label}  FAIL  broken in the database: {'; '.join(record['problems'])}")
            continue
        expected = inputs[chain][:len(inputs[chain]) - length + 1]
        if parity:
            expected = invert(expected)
        seen = outputs[chain][length - 1:shifted]
        wrong = [index for index, (want, got) in enumerate(zip(expected, seen)) if want != got]
        hidden = expected[shifted - length + 1:].count("1")
        leaked = outputs[chain][shifted:].count("1")
        if wrong:
            failed.append(chain)
            lines.append(f"{label}  FAIL  {len(wrong)} of {len(seen)} bits differ, first in cycle "
                         f"{wrong[0] + length - 1}; "
                         f"{explain(outputs[chain][:shifted], [data[:shifted] for data in inputs])}")
        elif leaked:
            failed.append(chain)
            lines.append(f"{label}  FAIL  scan_out reads 1 in {leaked} of {GATED_CYCLES} cycles with scan_mode low")
        else:
            lines.append(f"{label}  PASS  {len(seen)} bits after {length} cycles; 0 with scan_mode low "
                         f"(last flop 1 in {hidden} of {GATED_CYCLES} cycles)")
    if layout["unchained"]:
        failed.append("unchained")
        lines.append(f"{len(layout['unchained'])} of {layout['scan_flops']} scan flops are on no chain, "
                     f"such as {layout['unchained'][0]}")
    return lines, failed


def shift(netlist, layout, folder, jobs, seed):
    longest = max(record["length"] for record in layout["chains"])
    shifted = 2 * longest + EXTRA_CYCLES
    cycles = shifted + GATED_CYCLES
    if cycles > MAX_CYCLES:
        raise CheckError(f"a chain of {longest} flops needs more than {MAX_CYCLES} cycles")
    models = cell_models(netlist, folder)
    inputs = patterns(cycles)
    vectors = folder / "vectors.hex"
    write_vectors(inputs, shifted, vectors)
    executable = build(netlist, models, folder, jobs)
    outputs = simulate(executable, vectors, folder, cycles, seed)
    return judge(layout, inputs, outputs, shifted)


# SELF-TEST NETLIST
def break_netlist(netlist, layout, path):
    text = netlist.read_text()
    flops = {record["chain"]: record["flops"] for record in layout["chains"]}

    def connection(name, pin_name):
        pattern = r"^ \S+ " + re.escape(verilog_name(name)) + r" ?\(.*?\);"
        match = re.search(pattern, text, re.MULTILINE | re.DOTALL)
        if not match:
            raise CheckError(f"instance {name} is not in {netlist}")
        pin = re.search(r"\." + pin_name + r"\(([^()]*)\)", match.group(0))
        if not pin:
            raise CheckError(f"instance {name} has no {pin_name} connection")
        return match.start() + pin.start(1), match.start() + pin.end(1), pin.group(1)

    first = flops[SWAPPED[0]][len(flops[SWAPPED[0]]) // 2]
    second = flops[SWAPPED[1]][len(flops[SWAPPED[1]]) // 3]
    tied = flops[TIED][len(flops[TIED]) // 2]
    gate, mode_pin = layout["chains"][UNGATED]["gate"].rsplit("/", 1)
    edits = []
    first_pin = connection(first, "SI")
    second_pin = connection(second, "SI")
    edits.append((first_pin[0], first_pin[1], second_pin[2]))
    edits.append((second_pin[0], second_pin[1], first_pin[2]))
    tied_pin = connection(tied, "SI")
    edits.append((tied_pin[0], tied_pin[1], "1'b0"))
    gate_pin = connection(gate, mode_pin)
    edits.append((gate_pin[0], gate_pin[1], "1'b1"))
    for start, end, net in sorted(edits, reverse=True):
        text = text[:start] + net + text[end:]
    path.write_text(text)
    return [f"SI of {first} (chain {SWAPPED[0]}) swapped with SI of {second} (chain {SWAPPED[1]})",
            f"SI of {tied} (chain {TIED}) tied to 0",
            f"{mode_pin} of {gate} (scan_out[{UNGATED}]) tied to 1"]


def layout_problems(layout):
    problems = [f"chain {record['chain']}: {problem}" for record in layout["chains"] for problem in record["problems"]]
    if layout["unchained"]:
        problems.append(f"{len(layout['unchained'])} scan flops on no chain")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of every chain of a layout database.")
    parser.add_argument("--odb", type=Path, required=True)
    parser.add_argument("--out", type=Path, default=ROOT / "build/scan/check")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--self-test", action="store_true",
                        help="break four chains in a copy of the netlist; the check must fail on exactly those")
    args = parser.parse_args()
    started = time.time()
    folder = args.out.resolve()
    folder.mkdir(parents=True, exist_ok=True)

    try:
        require_tools()
        netlist, layout = trace(args.odb.resolve(), folder)
        if args.self_test:
            problems = layout_problems(layout)
            if problems:
                raise CheckError("the database itself is broken: " + "; ".join(problems))
            broken = folder / "sova_dec_broken.v"
            for change in break_netlist(netlist, layout, broken):
                print(f"broken netlist: {change}")
            lines, failed = shift(broken, layout, folder, args.jobs, args.seed)
        else:
            lines, failed = shift(netlist, layout, folder, args.jobs, args.seed)
    except CheckError as error:
        print(f"SCAN FAIL: {error}")
        if args.self_test:
            print("SCAN SELF-TEST FAIL: the check could not run")
        return 1

    print(f"database {args.odb}")
    for line in lines:
        print(line)
    verdict = "SCAN FAIL" if failed else "SCAN PASS"
    print(f"{verdict} ({time.time() - started:.0f} s)")

    if args.self_test:
        expected = sorted((*SWAPPED, TIED, UNGATED))
        if failed == expected:
            print(f"SCAN SELF-TEST PASS: the broken netlist fails on chains {', '.join(map(str, expected))} only")
            return 0
        print(f"SCAN SELF-TEST FAIL: expected failures on chains {expected}, got {failed}")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
