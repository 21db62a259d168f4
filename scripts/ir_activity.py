#!/usr/bin/env python3
"""Switching activity of the bench's workload run on the RTL, for the IR drop check.

Builds the bench with Verilator and a SAIF trace of the chip, runs one test and writes
OUT/activity.txt: one line per traced bit, with its name below the chip in the netlist's
form (u_core.u_tree_walker.node_low[5]), its toggles per core_clk period and its duty.
"""

import argparse
import json
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_reset_x import PROJECT_MODELS, ROOT, SRAM, UDP, cell_source, kit_cells, module_names  # noqa: E402

# the workload run times the raster output, so the line's buffers need their stand-in
ACTIVITY_MODELS = PROJECT_MODELS + ["tb/buffer_model.v"]

TIMEOUT = 600

# The kit's pad models declare the pad pin inout, which Verilator refuses on the chip's
# input ports, so the signal pads are plain wires here.
PAD_MODELS = """
module sg13g2_IOPadIn (output p2c, input pad);
    assign p2c = pad;
endmodule
module sg13g2_IOPadOut16mA (output pad, input c2p);
    assign pad = c2p;
endmodule
module sg13g2_IOPadOut30mA (output pad, input c2p);
    assign pad = c2p;
endmodule
module sg13g2_IOPadAnalog (inout pad, inout padres);
endmodule
module sg13g2_IOPadVdd;
endmodule
module sg13g2_IOPadVss;
endmodule
module sg13g2_IOPadIOVdd;
endmodule
module sg13g2_IOPadIOVss;
endmodule
"""

TOP = """`timescale 1ns / 1ps
module ir_activity_top;
    {bench} bench ();
    realtime start_ns = 0.0;
    initial begin
        {wait}
        start_ns = $realtime;
        $display("IR_ACTIVITY start %0.3f ns", start_ns);
        $dumpfile("{saif}");
        $dumpvars(0, bench.dut);
    end
endmodule
"""


def run(command, log, timeout=TIMEOUT):
    start = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=ROOT)
        output, status = result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired:
        output, status = "timeout after %d s\n" % timeout, 1
    open(log, "w").write(" ".join(command) + "\n" + output)
    return status, output, time.time() - start


def build(out, design, threads, start):
    modelled = set()
    for path in ACTIVITY_MODELS:
        modelled |= module_names(open(os.path.join(ROOT, path)).read())
    rtl = [path for path in design["files"]
           if not (module_names(open(os.path.join(ROOT, path)).read()) or {""}) <= modelled]
    rtl_text = "\n".join(open(os.path.join(ROOT, path)).read() for path in rtl)

    cells = os.path.join(out, "kit_cells.v")
    open(cells, "w").write(cell_source(kit_cells(rtl_text, modelled)))
    pads = os.path.join(out, "pads.v")
    open(pads, "w").write(PAD_MODELS)
    top = os.path.join(out, "ir_activity_top.sv")
    wait = "@(posedge bench.dut.%s);" % start if start else ""
    open(top, "w").write(TOP.format(bench=design["bench"]["top"], wait=wait, saif=os.path.join(out, "run.saif")))
    macros = [os.path.join(SRAM, name + ".v") for name in design["macros"]
              if os.path.exists(os.path.join(SRAM, name + ".v"))]
    macros += [os.path.join(SRAM, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
               os.path.join(SRAM, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
    missing = [path for path in [UDP] + macros if not os.path.exists(path)]
    if missing:
        raise SystemExit("ir_activity: missing %s" % ", ".join(missing))

    bench = [path for path in design["bench"]["files"] if path not in ACTIVITY_MODELS]
    command = (["verilator", "--binary", "--timing", "--trace-saif", "--timescale", "1ns/1ps",
                "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
                "-Wno-ZERODLY", "-DFUNCTIONAL", "-j", str(threads), "--Mdir", os.path.join(out, "obj"),
                "--top-module", "ir_activity_top", "-o", "activity"]
               + ACTIVITY_MODELS + rtl + bench + [top, cells, UDP, pads] + macros)
    status, output, seconds = run(command, os.path.join(out, "build.log"))
    if status:
        print(output[-3000:])
        return None, seconds
    return os.path.join(out, "obj", "activity"), seconds


def parse_saif(path, scope):
    """Toggle count and time high of every bit below scope, by dotted name."""
    duration = None
    bits = {}
    path_stack = []
    in_net = False
    net_line = re.compile(r"^\s*\((\S+)\s+\(T0\s+(\d+)\)\s*\(T1\s+(\d+)\).*\(TC\s+(\d+)\)")
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith("(DURATION"):
            duration = float(stripped.split()[1].rstrip(")"))
        elif stripped.startswith("(INSTANCE"):
            path_stack.append(stripped.split(None, 1)[1].replace("\\", ""))
        elif stripped == "(NET":
            in_net = True
        elif stripped == ")":
            if in_net:
                in_net = False
            elif path_stack:
                path_stack.pop()
        elif in_net:
            match = net_line.match(line)
            if match and path_stack[:len(scope)] == scope:
                name = ".".join(path_stack[len(scope):] + [match.group(1).replace("\\", "")])
                bits[name] = (int(match.group(4)), int(match.group(3)))
    return duration, bits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "ir", "activity"))
    parser.add_argument("--test", default="workload")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--start", default="frame_sync", help="chip input whose first rise starts the trace")
    arguments = parser.parse_args()

    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    design = json.load(open(os.path.join(ROOT, "design.json")))
    clock = design["clocks"][0]
    period_ns = float(clock["period_ns"])

    binary, build_seconds = build(out, design, arguments.threads, arguments.start)
    if not binary:
        print("ir_activity: FAIL, Verilator could not build the bench")
        return 1
    saif = os.path.join(out, "run.saif")
    if os.path.exists(saif):
        os.remove(saif)
    status, output, run_seconds = run([binary, "+test=%s" % arguments.test, "+period_ns=%s" % clock["period_ns"]],
                                      os.path.join(out, "run.log"))
    if status or "BENCH PASS" not in output or "BENCH FAIL" in output or not os.path.exists(saif):
        print("\n".join(output.splitlines()[-10:]))
        print("ir_activity: FAIL, the %s run did not pass or left no SAIF" % arguments.test)
        return 1

    duration, bits = parse_saif(saif, ["ir_activity_top", "bench", "dut"])
    start = re.search(r"^IR_ACTIVITY start ([0-9.]+) ns", output, re.M)
    if not duration or not bits or not start:
        print("ir_activity: FAIL, %s holds no activity of the chip" % saif)
        return 1

    # the SAIF counts time low from 0 but toggles and time high only from the start of the trace
    start_ps = float(start.group(1)) * 1000.0
    window = duration - start_ps
    periods = window / 1000.0 / period_ns
    with open(os.path.join(out, "activity.txt"), "w") as handle:
        handle.write("# clock %s period_ns %.4f test %s from_us %.3f to_us %.3f\n"
                     % (clock["port"], period_ns, arguments.test, start_ps / 1e6, duration / 1e6))
        for name in sorted(bits):
            toggles, high = bits[name]
            handle.write("%s %.6g %.4f\n" % (name, toggles / periods, high / window))
    print("ir_activity: test=%s traced from %.1f us to %.1f us, %d bits; build %.0f s, run %.0f s"
          % (arguments.test, start_ps / 1e6, duration / 1e6, len(bits), build_seconds, run_seconds))
    return 0


if __name__ == "__main__":
    sys.exit(main())
