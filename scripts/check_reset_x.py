#!/usr/bin/env python3
r"""Four-state simulation in Icarus: no control output of wre_chip is X or Z after a reset.

Runs the RTL with the kit's cell, pad and SRAM models three times: SRAMs left at X, SRAMs
filled with random words, and random words with a walk of them. Exit status 0 only when every
run prints RESET X PASS.

--drop FILE TEXT simulates a copy of the RTL, under the build folder, in which the first line
of FILE that contains TEXT is deleted; the check must then fail, for example with
    --drop rtl/spi_target.sv "spi_miso <= 1'b0;"

--netlist FILE simulates a synthesized or routed netlist of wre_chip in place of the RTL. Its
control nets are those that keep the RTL names of the bench, with the reset synchronizers' stages.
--tie INSTANCE PIN VALUE connects a pin of one instance of that netlist to VALUE in a copy; the
check must then fail, for example with a credit counter flop whose reset pin is left open
    --tie '\u_core.u_output_link.credit_count[0]$_DFFE_PN0P_' RESET_B ''
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
STDCELL = os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")
UDP = os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_udp.v")
PADS = os.path.join(KIT, "sg13g2_io", "verilog", "sg13g2_io.v")
SRAM = os.path.join(KIT, "sg13g2_sram", "verilog")
PROJECT_MODELS = ["tb/delay_cell_model.v", "tb/sensor_stimulus.sv", "views/temp_supply_sensor_model.sv"]
NETLIST_MODELS = PROJECT_MODELS + ["tb/buffer_model.v", "tb/tie_cell_model.v", "tb/models/sg13g2_IOPadAnalog.v",
                                   "tb/models/bondpad_70x70.v"]
RUNS = [("x_sram", []), ("random_sram", ["+random_sram"]), ("random_walk", ["+random_sram", "+walk"])]
TIMEOUT = 300


def module_names(text):
    return set(re.findall(r"^\s*module\s+(\w+)", text, re.M))


def kit_cells(rtl_text, modelled):
    """Standard cells that the RTL instantiates and no project model replaces."""
    used = set(re.findall(r"^\s*(sg13g2_\w+)\s+(?:#\s*\(|\w+\s*\()", rtl_text, re.M))
    return sorted(cell for cell in used if not cell.startswith("sg13g2_IOPad") and cell not in modelled)


def instantiated(text):
    found = re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+\s|[A-Za-z_]\w*)\s*\(", text, re.M)
    return set(found) - {"module"} - module_names(text)


def cell_source(names, path=STDCELL):
    """The kit's model of each cell without its specify block, which Icarus cannot read.

    The specify block drives the delayed_ copies of the inputs through its timing checks, so
    each one is tied to its pin instead.
    """
    library = open(path).read()
    parts = ["`timescale 1ns/10ps"]
    for name in names:
        match = re.search(r"^module %s\b.*?^endmodule" % name, library, re.M | re.S)
        if not match:
            raise SystemExit("check_reset_x: %s is not in %s" % (name, path))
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


def tie_pin(netlist, instance, pin, value, copy):
    """A copy of the netlist in which one pin of one instance is connected to value."""
    text = open(netlist).read()
    header = re.search(r"^\s*\w+\s+%s\s*\(" % re.escape(instance), text, re.M)
    if not header:
        raise SystemExit("check_reset_x: instance %s is not in %s" % (instance, netlist))
    close = text.index(");", header.end())
    body = text[header.end():close]
    connection = re.search(r"\.%s\s*\(([^()]*)\)" % re.escape(pin), body)
    if not connection:
        raise SystemExit("check_reset_x: %s has no pin %s" % (instance, pin))
    print("tied %s.%s: %s -> %s" % (instance, pin, connection.group(1).strip() or "(open)", value or "(open)"))
    body = body[:connection.start()] + ".%s(%s)" % (pin, value) + body[connection.end():]
    open(copy, "w").write(text[:header.end()] + body + text[close:])
    return copy


def control_nets(bench_text, netlist_text):
    """Nets of the netlist under the RTL names that the bench checks, and the reset
    synchronizers' stages, in the netlist's order; also the RTL names that are gone.

    Flattening names a net after its driver, so a core-level name that is gone may be found as
    the port of exactly one block below the core (u_frame_control.walk_start for walk_start).
    """
    wanted = [name for name in dict.fromkeys(re.findall(r"dut\.u_core\.([\w.]+)", bench_text))
              if ".u_macro" not in name]
    declared = []
    for match in re.finditer(r"^\s*wire\s+(?:\[(\d+):(\d+)\]\s+)?\\u_core\.(\S+)\s*;", netlist_text, re.M):
        name = match.group(3)
        declared.append((re.sub(r"\[\d+\]$", "", name), name, match.group(1), match.group(2)))
    bases = {base for base, _, _, _ in declared}
    aliases = {}
    for name in wanted:
        if name in bases or "." in name:
            continue
        below = {base for base in bases if re.fullmatch(r"\w+\.%s" % re.escape(name), base)}
        if len(below) == 1:
            aliases[below.pop()] = name
    found = []
    kept = set()
    for base, name, high, low in declared:
        if base not in wanted and base not in aliases and not re.search(r"reset_sync\.\w+$", base):
            continue
        kept.add(aliases.get(base, base))
        if high is None:
            found.append("\\u_core.%s " % name)
        else:
            high, low = int(high), int(low)
            found += ["\\u_core.%s [%d]" % (name, bit) for bit in range(high, low - 1, -1 if high >= low else 1)]
    return found, [name for name in wanted if name not in kept]


def build_netlist(out, bench, top, netlist, tie=None):
    """Compile a netlist, the kit models, the project's stand-ins and the bench into
    out/TOP.vvp; return its path, or None."""
    if os.path.isdir(out):
        shutil.rmtree(out)
    os.makedirs(out)
    if tie:
        netlist = tie_pin(netlist, *tie, os.path.join(out, "netlist_tied.v"))
    netlist_text = open(netlist).read()
    bench_text = open(os.path.join(ROOT, bench)).read()

    # the project's stand-ins first, then kit cells, pads and macros for the rest
    models = [os.path.join(ROOT, path) for path in NETLIST_MODELS]
    modelled = set()
    for path in models:
        modelled |= module_names(open(path).read())
    used = instantiated(netlist_text)
    stdcell_names = module_names(open(STDCELL).read())
    pad_names = module_names(open(PADS).read())
    cells = sorted(cell for cell in used - modelled if cell in stdcell_names)
    pads = sorted(cell for cell in used - modelled if cell in pad_names)
    macros = sorted(cell for cell in used - modelled if os.path.exists(os.path.join(SRAM, cell + ".v")))
    missing = sorted(used - modelled - set(cells) - set(pads) - set(macros))
    if missing:
        print("check_reset_x: no model for %s" % ", ".join(missing))
        return None
    cell_file = os.path.join(out, "kit_cells.v")
    open(cell_file, "w").write(cell_source(cells))
    pad_file = os.path.join(out, "kit_pads.v")
    open(pad_file, "w").write(cell_source(pads, PADS))
    macro_files = [os.path.join(SRAM, name + ".v") for name in macros]
    macro_files += [os.path.join(SRAM, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
                    os.path.join(SRAM, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
    absent = [path for path in [UDP] + macro_files if not os.path.exists(path)]
    if absent:
        print("check_reset_x: missing %s" % ", ".join(absent))
        return None

    nets, gone = control_nets(bench_text, netlist_text)
    if not nets:
        print("check_reset_x: no control net of the bench is in %s" % netlist)
        return None
    print("netlist      %s: %d cell types, %d control nets in the core" % (netlist, len(used), len(nets)))
    if gone:
        print("not in the netlist under the RTL name: %s" % ", ".join(gone))
    include = ["// control nets of %s, written by scripts/check_reset_x.py" % netlist,
               "wire [%d:0] core_controls = {" % (len(nets) - 1)]
    include += ["    dut.%s%s" % (net, "," if index < len(nets) - 1 else "") for index, net in enumerate(nets)]
    include.append("};")
    open(os.path.join(out, "netlist_controls.svh"), "w").write("\n".join(include) + "\n")

    binary = os.path.join(out, top + ".vvp")
    command = (["iverilog", "-g2012", "-DFUNCTIONAL", "-DNETLIST", "-I", out, "-o", binary, "-s", top]
               + models + [netlist, os.path.join(ROOT, bench), cell_file, UDP, pad_file] + macro_files)
    open(os.path.join(out, "build.cmd"), "w").write(" ".join(command) + "\n")
    result = subprocess.run(command, capture_output=True, text=True)
    open(os.path.join(out, "build.log"), "w").write(result.stdout + result.stderr)
    if result.returncode != 0:
        print((result.stdout + result.stderr)[-3000:])
        return None
    return binary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "verif", "reset_x"))
    parser.add_argument("--drop", nargs=2, metavar=("FILE", "TEXT"))
    parser.add_argument("--netlist", metavar="FILE", help="a netlist of wre_chip to simulate in place of the RTL")
    parser.add_argument("--tie", nargs=3, metavar=("INSTANCE", "PIN", "VALUE"))
    parser.add_argument("--timeout", type=int, default=TIMEOUT, help="seconds for each run")
    arguments = parser.parse_args()
    if arguments.tie and not arguments.netlist or arguments.drop and arguments.netlist:
        parser.error("--tie goes with --netlist, --drop with the RTL")

    began = time.time()
    if arguments.netlist and not os.path.exists(arguments.netlist):
        print("check_reset_x: FAIL, missing %s" % arguments.netlist)
        return 1
    if arguments.netlist:
        binary = build_netlist(os.path.abspath(arguments.out), "scripts/check_reset_x.sv", "check_reset_x",
                               os.path.abspath(arguments.netlist), arguments.tie)
    else:
        binary = build(os.path.abspath(arguments.out), "scripts/check_reset_x.sv", "check_reset_x", arguments.drop)
    if not binary:
        print("check_reset_x: FAIL, Icarus could not build the simulation")
        return 1
    out = os.path.dirname(binary)
    if arguments.netlist:
        print("build        %.0f s" % (time.time() - began), flush=True)

    # the three runs side by side
    running = {}
    for name, plusargs in RUNS:
        log = os.path.join(out, name + ".log")
        with open(log, "w") as output:
            process = subprocess.Popen(["vvp", "-n", binary] + plusargs, stdout=output, stderr=subprocess.STDOUT)
        running[name] = (process, time.time())
    seconds = {}
    while len(seconds) < len(running):
        time.sleep(0.5)
        for name, (process, launched) in running.items():
            if name in seconds:
                continue
            if process.poll() is None and time.time() - launched > arguments.timeout:
                process.kill()
                process.wait()
                with open(os.path.join(out, name + ".log"), "a") as output:
                    output.write("timeout after %d s\n" % arguments.timeout)
            if process.poll() is not None:
                seconds[name] = time.time() - launched

    passed = True
    for name, _ in RUNS:
        output = open(os.path.join(out, name + ".log")).read()
        verdict = "RESET X PASS" in output.splitlines()[-3:] if output else False
        verdict = verdict and "RESET X FAIL" not in output and "timeout after" not in output
        summary = [line for line in output.splitlines() if "checks of" in line]
        timing = ", %.0f s" % seconds[name] if arguments.netlist else ""
        print("%-12s %s  %s%s" % (name, "pass" if verdict else "FAIL", summary[0] if summary else "no summary", timing))
        if not verdict:
            print("\n".join(line for line in output.splitlines()
                            if line.startswith(("X or Z", "  core", "ID", "timeout"))))
            passed = False
    print("check_reset_x: %s" % ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
