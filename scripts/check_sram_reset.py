#!/usr/bin/env python3
"""rst_n in mid-traffic: every input of the node, parameter, string, deferred and output fifo macros
changes only in the time step of its port's clock edge.

Simulates the RTL of wre_chip in Verilator with the kit's SRAM models, as the bench does, while the
host streams updates during a frame, and drops rst_n 3.3 ns after a core_clk edge in each of eight
trials. Zero-delay simulation cannot show a torn write, so the check looks for its cause, an input
that an asynchronous reset changes between edges.
"""

import argparse
import json
import os
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gatesim import ROOT, instantiated, module_names, write_models  # noqa: E402

BENCH = ROOT / "scripts/check_sram_reset.sv"
OWN_MODELS = [ROOT / "tb/delay_cell_model.v", ROOT / "tb/buffer_model.v", ROOT / "tb/tie_cell_model.v",
              ROOT / "tb/sensor_stimulus.sv", ROOT / "views/temp_supply_sensor_model.sv"]
TIMEOUT = 900


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "build" / "verif" / "sram_reset"))
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    work = Path(arguments.out).resolve()
    work.mkdir(parents=True, exist_ok=True)

    design = json.loads((ROOT / "design.json").read_text())
    modelled = set().union(*(module_names(path.read_text()) for path in OWN_MODELS))
    rtl = [ROOT / path for path in design["files"]
           if not (module_names((ROOT / path).read_text()) or {""}) <= modelled]
    used = set().union(*(instantiated(path.read_text()) for path in rtl))
    used = {name for name in used if name.startswith(("sg13g2_", "RM_IHPSG13_"))}
    models, missing = write_models(used, modelled, work)
    if missing:
        print("check_sram_reset: FAIL, no model for " + ", ".join(missing))
        return 1

    objects = work / "obj"
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
               "-j", str(arguments.threads), "--build-jobs", str(arguments.threads),
               "--top-module", "check_sram_reset", "--Mdir", str(objects), "-o", "bench",
               "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-ZERODLY"]
    command += [str(path) for path in models + OWN_MODELS + rtl + [BENCH]]
    (work / "build.cmd").write_text(f"cd {ROOT} && " + shlex.join(command) + "\n")
    with open(work / "build.log", "w") as log:
        built = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0 or not (objects / "bench").exists():
        print("\n".join((work / "build.log").read_text().splitlines()[-20:]))
        print("check_sram_reset: FAIL, Verilator could not build the simulation")
        return 1

    run_command = [str(objects / "bench"), "+verilator+seed+1", "+random_memories"]
    try:
        run = subprocess.run(run_command, cwd=ROOT, capture_output=True, text=True, timeout=TIMEOUT)
        output = run.stdout + run.stderr
    except subprocess.TimeoutExpired:
        output = "timeout after %d s\n" % TIMEOUT
    (work / "run.log").write_text(output)
    lines = [line for line in output.splitlines() if not line.startswith("- ")]
    print("\n".join(lines[-30:]))
    passed = "SRAM RESET PASS" in output and "SRAM RESET FAIL" not in output
    print("check_sram_reset: %s" % ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
