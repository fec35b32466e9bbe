#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
MODELS = [HERE / "asap7_icg.v", ROOT / "rtl/models/fakeram7_128x64.sv", ROOT / "rtl/models/fakeram7_256x32.sv"]


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, text=True)
    return result.returncode, Path(log).read_text()


def verdict(text):
    lines = [line for line in text.splitlines() if line.startswith("XCHECK ")]
    return lines[-1] if lines else "no verdict"


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of sova_dec in Icarus.")
    parser.add_argument("--build", type=Path, default=ROOT / "build/bench/xcheck")
    args = parser.parse_args()
    args.build.mkdir(parents=True, exist_ok=True)
    os.environ["TMPDIR"] = "/tmp"

    # Icarus cannot read the RTL's unpacked array parameters, so Yosys elaborates it to plain
    # Verilog first. Assertions are left out, and the kit cells and macros stay as instances.
    design = json.loads((ROOT / "design.json").read_text())
    rtl = args.build / "sova_dec_rtl.v"
    script = "; ".join([
        "read_verilog -sv -lib " + " ".join(str(model) for model in MODELS),
        "read_slang " + " ".join(design["files"]) + " --top sova_dec --ignore-assertions",
        "hierarchy -top sova_dec",
        "proc",
        "bwmuxmap",
        "opt_clean",
        f"write_verilog -noattr {rtl}",
    ])
    code, _ = run(["yosys", "-q", "-p", script], args.build / "yosys.log")
    if code != 0:
        print(f"XCHECK FAIL: Yosys could not elaborate the RTL, see {args.build / 'yosys.log'}")
        return 1

    simulation = args.build / "xcheck.vvp"
    code, text = run(["iverilog", "-g2012", "-o", str(simulation), "-s", "sova_dec_xcheck_tb",
                      str(HERE / "sova_dec_xcheck_tb.sv"), str(rtl)] + [str(model) for model in MODELS],
                     args.build / "iverilog.log")
    if code != 0:
        print(f"XCHECK FAIL: Icarus could not build the bench, see {args.build / 'iverilog.log'}")
        return 1

    # The run with both resets must pass, and the one whose core reset is never asserted must fail.
    _, text = run(["vvp", "-n", str(simulation)], args.build / "reset.log")
    good = verdict(text)
    _, text = run(["vvp", "-n", str(simulation), "+no_core_reset"], args.build / "no_core_reset.log")
    bad = verdict(text)
    print(f"with both resets:       {good}")
    print(f"core reset never given: {bad}")

    if not good.startswith("XCHECK PASS"):
        return 1
    if not bad.startswith("XCHECK FAIL"):
        print("XCHECK FAIL: the run without a core reset was not caught")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
