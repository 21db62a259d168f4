#!/usr/bin/env python3
"""Four-state simulation in Icarus: no control output of wre_chip is X or Z after a reset.

Runs the RTL with the kit's cell, pad and SRAM models three times: SRAMs left at X, SRAMs
filled with random words, and random words with a walk of them. Exit status 0 only when every
run prints RESET X PASS.

--drop FILE TEXT simulates a copy of the RTL, under the build folder, in which the first line
of FILE that contains TEXT is deleted; the check must then fail, for example with
    --drop rtl/spi_target.sv "spi_miso <= 1'b0;"
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
STDCELL = os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")
UDP = os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_udp.v")
PADS = os.path.join(KIT, "sg13g2_io", "verilog", "sg13g2_io.v")
SRAM = os.path.join(KIT, "sg13g2_sram", "verilog")
PROJECT_MODELS = ["tb/delay_cell_model.v", "tb/sensor_stimulus.sv", "views/temp_supply_sensor_model.sv"]
RUNS = [("x_sram", []), ("random_sram", ["+random_sram"]), ("random_walk", ["+random_sram", "+walk"])]
TIMEOUT = 300


def module_names(text):
    return set(re.findall(r"^\s*module\s+(\w+)", text, re.M))


def kit_cells(rtl_text, modelled):
    """Standard cells that the RTL instantiates and no project model replaces."""
    used = set(re.findall(r"^\s*(sg13g2_\w+)\s+(?:#\s*\(|\w+\s*\()", rtl_text, re.M))
    return sorted(cell for cell in used if not cell.startswith("sg13g2_IOPad") and cell not in modelled)


def cell_source(names):
    """The kit's model of each cell without its specify block, which Icarus cannot read.

    The specify block drives the delayed_ copies of the inputs through its timing checks, so
    each one is tied to its pin instead.
    """
    library = open(STDCELL).read()
    parts = ["`timescale 1ns/10ps"]
    for name in names:
        match = re.search(r"^module %s\b.*?^endmodule" % name, library, re.M | re.S)
        if not match:
            raise SystemExit("check_reset_x: %s is not in %s" % (name, STDCELL))
        body = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", match.group(0), flags=re.M | re.S)
        ties = ["\tassign %s = %s;" % (wire, wire[len("delayed_"):])
                for wire in sorted(set(re.findall(r"\bdelayed_\w+", body)))]
        body = body.replace("\nendmodule", "\n" + "\n".join(ties) + "\nendmodule") if ties else body
        parts.append(body)
    return "\n\n".join(parts) + "\n"


def icarus_source(source):
    """The same RTL in forms that Icarus reads: package imports ahead of the module header, and
    enumerations as plain codes, because Icarus wants a cast on every enum-valued expression."""
    source = re.sub(r"^module\s+(\w+)\s*\n\s*import\s+([\w:*]+);", r"import \2;\nmodule \1", source, flags=re.M)

    def plain(match):
        names = [name.strip() for name in match.group(2).split(",") if name.strip()]
        if any("=" in name for name in names):
            return match.group(0)
        codes = "".join("\n    localparam %s %s = %d;" % (match.group(3), name, code) for code, name in enumerate(names))
        return "typedef logic %s %s;%s" % (match.group(1), match.group(3), codes)

    return re.sub(r"typedef\s+enum\s+logic\s*(\[[^]]*\])\s*\{([^}]*)\}\s*(\w+)\s*;", plain, source)


def build(out, bench, top, drop=None):
    """Compile the RTL, the kit models and a bench into out/TOP.vvp; return its path, or None."""
    if os.path.isdir(out):
        shutil.rmtree(out)
    os.makedirs(out)
    design = json.load(open(os.path.join(ROOT, "design.json")))
    modelled = set()
    for path in PROJECT_MODELS:
        modelled |= module_names(open(os.path.join(ROOT, path)).read())
    rtl = [path for path in design["files"]
           if not (module_names(open(os.path.join(ROOT, path)).read()) or {""}) <= modelled]

    # the simulation reads a copy in forms that Icarus takes
    copy = os.path.join(out, "rtl")
    os.makedirs(copy)
    rtl_copy = []
    for path in rtl:
        source = icarus_source(open(os.path.join(ROOT, path)).read())
        destination = os.path.join(copy, os.path.basename(path))
        open(destination, "w").write(source)
        rtl_copy.append(destination)
    rtl = rtl_copy

    # patched copy for the seen-to-fail run
    if drop:
        target, text = drop
        patched = os.path.join(copy, os.path.basename(target))
        lines = open(patched).read().split("\n")
        hits = [index for index, line in enumerate(lines) if text in line]
        if not hits:
            raise SystemExit("'%s' is not in %s" % (text, target))
        print("dropped from %s line %d: %s" % (target, hits[0] + 1, lines[hits[0]].strip()))
        del lines[hits[0]]
        open(patched, "w").write("\n".join(lines))

    rtl_text = "\n".join(open(path).read() for path in rtl)
    cells = os.path.join(out, "kit_cells.v")
    open(cells, "w").write(cell_source(kit_cells(rtl_text, modelled)))
    macros = [os.path.join(SRAM, name + ".v") for name in design["macros"]
              if os.path.exists(os.path.join(SRAM, name + ".v"))]
    macros += [os.path.join(SRAM, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
               os.path.join(SRAM, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
    missing = [path for path in [STDCELL, UDP, PADS] + macros if not os.path.exists(path)]
    if missing:
        raise SystemExit("missing %s" % ", ".join(missing))

    binary = os.path.join(out, top + ".vvp")
    command = (["iverilog", "-g2012", "-DFUNCTIONAL", "-o", binary, "-s", top]
               + [os.path.join(ROOT, path) for path in PROJECT_MODELS] + rtl
               + [os.path.join(ROOT, bench), cells, UDP, PADS] + macros)
    open(os.path.join(out, "build.cmd"), "w").write(" ".join(command) + "\n")
    result = subprocess.run(command, capture_output=True, text=True)
    open(os.path.join(out, "build.log"), "w").write(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        return None
    return binary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "verif", "reset_x"))
    parser.add_argument("--drop", nargs=2, metavar=("FILE", "TEXT"))
    arguments = parser.parse_args()

    binary = build(os.path.abspath(arguments.out), "scripts/check_reset_x.sv", "check_reset_x", arguments.drop)
    if not binary:
        print("check_reset_x: FAIL, Icarus could not build the simulation")
        return 1
    out = os.path.dirname(binary)

    # runs
    passed = True
    for name, plusargs in RUNS:
        log = os.path.join(out, name + ".log")
        try:
            run = subprocess.run(["vvp", "-n", binary] + plusargs, capture_output=True, text=True,
                                 timeout=TIMEOUT)
            output = run.stdout + run.stderr
        except subprocess.TimeoutExpired:
            output = "timeout after %d s\n" % TIMEOUT
        open(log, "w").write(output)
        verdict = "RESET X PASS" in output.splitlines()[-3:] if output else False
        verdict = verdict and "RESET X FAIL" not in output
        summary = [line for line in output.splitlines() if "checks of" in line]
        print("%-12s %s  %s" % (name, "pass" if verdict else "FAIL", summary[0] if summary else "no summary"))
        if not verdict:
            print("\n".join(line for line in output.splitlines() if line.startswith(("X or Z", "  core", "ID"))))
            passed = False
    print("check_reset_x: %s" % ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
