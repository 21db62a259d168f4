#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
STDCELL = KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"
PADS = KIT / "sg13g2_io/verilog/sg13g2_io.v"
SRAM = KIT / "sg13g2_sram/verilog"
SRAM_CORES = {SRAM / "RM_IHPSG13_1P_core_behavioral_bm_bist.v": "memory",
              SRAM / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v": "mem_arr"}
# the fine line's buffer stand-in follows the delay cell's, whose package sets its delay
OWN_MODELS = [ROOT / "tb/delay_cell_model.v", ROOT / "tb/buffer_model.v", ROOT / "tb/models/sg13g2_IOPadAnalog.v",
              ROOT / "tb/models/bondpad_70x70.v"]
PROBE = ROOT / "scripts/gatesim_probe.sv"

# Verilator runs the kit's primitive tables in ways that break the bench on a
# netlist, so the copy puts plain code of the same function in their place. A
# flip-flop table is run with blocking assignments, so logic on the same edge
# may see the new value (the walk run's label glyphs came out wrong), and a mux
# table is not evaluated again when the bench's recursive program task writes
# a pin (the pad registers took host_data a cycle late).
# The flop table clears q on any event while r is high. A reset that is held
# from time zero gives no edge in a two-state start, and flops whose clock is
# idle in reset (the SPI target's) kept their start values, so the level is
# also taken once at 10 ps.
PRIMITIVES = {
    "ihp_dff_r": """module ihp_dff_r_code (output reg q, input v, input clk, input d, input r, input xcr);
    always @(posedge clk or posedge r)
        if (r) q <= 1'b0;
        else q <= d;
    initial #0.01 if (r) q <= 1'b0;
endmodule""",
    "ihp_dff_sr_1": """module ihp_dff_sr_1_code (output reg q, input v, input clk, input d, input s, input r, input xcr);
    always @(posedge clk or posedge s or posedge r)
        if (s) q <= 1'b1;
        else if (r) q <= 1'b0;
        else q <= d;
    initial #0.01 if (s) q <= 1'b1; else if (r) q <= 1'b0;
endmodule""",
    "ihp_latch": """module ihp_latch_code (output reg q, input v, input clk, input d);
    always_latch
        if (clk) q = d;
endmodule""",
    "ihp_mux2": """module ihp_mux2_code (output z, input a, input b, input s);
    assign z = s ? b : a;
endmodule""",
    "ihp_mux4": """module ihp_mux4_code (output z, input a, input b, input c, input d, input s0, input s1);
    assign z = s1 ? (s0 ? d : c) : (s0 ? b : a);
endmodule""",
}


def module_names(text):
    return set(re.findall(r"^\s*module\s+(\w+)", text, re.M))


def instantiated(text):
    found = re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+\s|[A-Za-z_]\w*)\s*\(", text, re.M)
    return set(found) - {"module"} - module_names(text)


def kit_module(library, name):
    found = re.search(rf"^module {name}\b.*?^endmodule", library, re.M | re.S)
    return found.group(0) if found else None


# Verilator ignores specify blocks, which drive the delayed_ copies of the
# inputs through the timing checks, so each one is tied to its pin.
def functional(body):
    body = body.replace("\treg notifier;", "\twire notifier = 1'b0;")
    body = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", body, flags=re.M | re.S)
    for primitive in sorted(set(re.findall(r"^\s*(ihp_\w+)\s*\(", body, re.M))):
        if primitive not in PRIMITIVES:
            sys.exit(f"gatesim: no plain form of the primitive {primitive}")
        body = re.sub(rf"^(\s*){primitive}\s*\(", rf"\1{primitive}_code u_{primitive} (", body, flags=re.M)
    ties = [f"\tassign {wire} = {wire[len('delayed_'):]};"
            for wire in sorted(set(re.findall(r"\bdelayed_\w+", body)))]
    if ties:
        body = body.replace("\nendmodule", "\n" + "\n".join(ties) + "\nendmodule")
    return body


# Verilator refuses an inout pad pin on the chip's input ports, so each pad
# pin takes the direction of the pad's function.
def one_way(body):
    if re.search(r"^\s*assign pad = ", body, re.M):
        return body.replace("\tinout pad;", "\toutput pad;")
    if re.search(r"= pad;", body):
        return body.replace("\tinout pad;", "\tinput pad;")
    return body


def write_models(used, modelled, work):
    files = []
    for library, name in [(STDCELL, "sg13g2_stdcell_functional.v"), (PADS, "sg13g2_io_functional.v")]:
        text = library.read_text()
        parts = [f"// run-time copy of {library} made by scripts/gatesim.py", "`timescale 1ns/10ps"]
        for cell in sorted(used - modelled):
            body = kit_module(text, cell)
            if body:
                parts.append(one_way(functional(body)))
        if library == STDCELL:
            parts += PRIMITIVES.values()
        copy = work / name
        copy.write_text("\n\n".join(parts) + "\n")
        files.append(copy)
        modelled = modelled | module_names(copy.read_text())

    macros = sorted(cell for cell in used if (SRAM / f"{cell}.v").exists())
    files += [SRAM / f"{macro}.v" for macro in macros]
    for core, array in SRAM_CORES.items():
        copy = work / core.name
        copy.write_text(f"// run-time copy of {core} made by scripts/gatesim.py\n" + filled(core.read_text(), array))
        files.append(copy)
    return files, sorted(used - modelled - set(macros))


# Verilator starts every word of an array from the same random value, so in
# the copy of an SRAM core each word draws its own from $urandom when a run
# asks for random memories.
def filled(text, array):
    declaration = re.search(rf"^reg \[P_DATA_WIDTH-1:0\]\s+{array} \[0:(.+?)\];.*$", text, re.M)
    if not declaration:
        sys.exit(f"gatesim: no array {array} in the SRAM core model")
    fill = f"""
initial if ($test$plusargs("random_memories"))
    for (int word = 0; word <= {declaration.group(1)}; word++)
        {array}[word] = {{$urandom, $urandom, $urandom, $urandom}};
"""
    return text[:declaration.end()] + fill + text[declaration.end():]


def swap_cell(netlist, instance, cell, copy):
    text = netlist.read_text()
    found = re.search(rf"^(\s*)(\w+)(\s+{re.escape(instance)}\s*\()", text, re.M)
    if not found:
        sys.exit(f"gatesim: instance {instance} is not in {netlist}")
    print(f"swapped {instance}: {found.group(2)} -> {cell}")
    copy.write_text(text[:found.start()] + found.group(1) + cell + found.group(3) + text[found.end():])
    return copy


def build(arguments, work, netlist, bench):
    sources = [ROOT / path for path in bench["files"]]
    absent = [str(path) for path in [netlist, STDCELL, PADS, PROBE] + list(SRAM_CORES) + OWN_MODELS + sources
              if not path.exists()]
    if absent:
        print("gatesim: missing " + ", ".join(absent))
        return None

    netlist_text = netlist.read_text()
    used = instantiated(netlist_text)
    modelled = set().union(*(module_names(path.read_text()) for path in OWN_MODELS + sources))
    models, missing = write_models(used, modelled, work)
    if missing:
        print("gatesim: no model for " + ", ".join(missing))
        return None

    objects = work / "obj"
    binary = objects / "bench"
    files = models + OWN_MODELS + sources + [netlist, PROBE]
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale") or "1ns/1ps",
               "-j", str(arguments.threads), "--build-jobs", str(arguments.threads),
               "--top-module", bench["top"], "--Mdir", str(objects), "-o", "bench",
               "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD"]
    command += [str(path) for path in files]
    (work / "build.cmd").write_text(f"cd {ROOT} && " + shlex.join(command) + "\n")

    # the build takes minutes, so an unchanged one is kept
    digest = hashlib.sha256(shlex.join(command).encode())
    for path in files:
        digest.update(path.read_bytes())
    stamp = work / "build.hash"
    if binary.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        print(f"{work.name}: build up to date, {len(used)} cell and macro types", flush=True)
        return binary
    stamp.unlink(missing_ok=True)

    start = time.time()
    with open(work / "build.log", "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                timeout=arguments.build_timeout)
    print(f"{work.name}: build {time.time() - start:.0f} s, {len(used)} cell and macro types", flush=True)
    if result.returncode != 0 or not binary.exists():
        print("\n".join((work / "build.log").read_text().splitlines()[-20:]))
        print(f"gatesim: build failed, see {work / 'build.log'}")
        return None
    stamp.write_text(digest.hexdigest())
    return binary


def verdict(output, returncode, timed_out):
    lines = output.splitlines()
    bench_lines = [line for line in lines if not line.startswith(("- ", "SCAN PORTS"))]
    if timed_out:
        return "timeout"
    if any("BENCH FAIL" in line or line.startswith("%Error") or "Assertion failed" in line for line in lines):
        return "FAIL"
    if returncode != 0:
        return f"exit {returncode}"
    if not bench_lines or bench_lines[-1].strip() != "BENCH PASS":
        return "no pass line"
    return "pass"


def report(name, output, result, seconds):
    detail = [f"{seconds:.0f} s"]
    finished = re.search(r"^run \S+ finished at (\d+) ps", output, re.M)
    if finished:
        detail.append(f"{int(finished.group(1)) / 1e6:.1f} us simulated")
    detail += re.findall(r"^FIGURE (\S+ \S+)", output, re.M)
    ports = re.search(r"^SCAN PORTS HIGH test_mode (\S+) ns scan_enable (\S+) ns", output, re.M)
    if ports:
        detail.append(f"test_mode high {ports.group(1)} ns, scan_enable high {ports.group(2)} ns")
    print(f"{name:32s} {result:8s} " + ", ".join(detail), flush=True)
    if result != "pass":
        failing = [line for line in output.splitlines() if "BENCH FAIL" in line or line.startswith("%Error")]
        for line in (failing or output.splitlines()[-5:])[:5]:
            print("    " + line, flush=True)


# a start is a seed for random flops, latches, memory words and bench
# variables, or "ones" for all of them at 1
def start_arguments(start):
    if start == "ones":
        return ["+verilator+rand+reset+1"]
    return ["+verilator+rand+reset+2", f"+verilator+seed+{int(start)}", "+random_memories"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", metavar="NAME=PATH", required=True,
                        help="a netlist to run the bench on, given once for each")
    parser.add_argument("--work", default="build/gatesim_work")
    parser.add_argument("--tests", help="runs of the bench, comma separated; default every run")
    parser.add_argument("--starts", default="1,2,3,ones", help="start states, comma separated")
    parser.add_argument("--threads", type=int, default=2, help="threads of each build")
    parser.add_argument("--jobs", type=int, default=2, help="runs side by side")
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--build-timeout", type=int, default=1800)
    parser.add_argument("--swap", nargs=3, metavar=("NAME", "INSTANCE", "CELL"),
                        help="put another cell in place of an instance of the named netlist")
    arguments = parser.parse_args()

    began = time.time()
    work = (ROOT / arguments.work).resolve()
    design = json.loads((ROOT / "design.json").read_text())
    bench = design["bench"]
    known = {re.search(r"\+test=(\S+)", entry).group(1): entry.split() for entry in bench["plusargs"]}
    tests = [name for name in (arguments.tests or ",".join(known)).split(",") if name]
    unknown = [name for name in tests if name not in known]
    starts = [start for start in arguments.starts.split(",") if start]
    wrong = [start for start in starts if start != "ones" and not start.isdigit()]
    netlists = [entry.partition("=")[::2] for entry in arguments.netlist]
    unknown += wrong + [entry for entry in arguments.netlist if "=" not in entry]
    if arguments.swap and arguments.swap[0] not in dict(netlists):
        unknown.append(f"swap in {arguments.swap[0]}")
    if unknown or not tests or not starts:
        print("gatesim: not a run of the bench, a start state or a NAME=PATH netlist: "
              + ", ".join(unknown or ["(none given)"]))
        return 1

    # builds one after the other, each with the given threads
    binaries = {}
    for name, path in netlists:
        folder = work / name
        folder.mkdir(parents=True, exist_ok=True)
        for old in folder.glob("run.*"):
            old.unlink()
        netlist = (ROOT / path).resolve()
        if arguments.swap and arguments.swap[0] == name:
            if not netlist.exists():
                print(f"gatesim: missing {netlist}")
                return 1
            netlist = swap_cell(netlist, *arguments.swap[1:], folder / "netlist_swapped.v")
        try:
            binaries[name] = build(arguments, folder, netlist, bench)
        except subprocess.TimeoutExpired:
            print(f"gatesim: build of {name} did not finish within {arguments.build_timeout} s")
            binaries[name] = None
        if not binaries[name]:
            print("gatesim: FAIL")
            return 1
        print(f"{name}: {netlist}", flush=True)

    period = design["clocks"][0]["period_ns"]
    pending = [(name, start, test) for name, _ in netlists for start in starts for test in tests]
    total = len(pending)
    running = {}
    results = {}
    while pending or running:
        while pending and len(running) < arguments.jobs:
            key = pending.pop(0)
            name, start, test = key
            command = [str(binaries[name])] + known[test] + start_arguments(start) + [f"+period_ns={period}"]
            log = work / name / f"run.{start}.{test}.log"
            (work / name / f"run.{start}.{test}.cmd").write_text(f"cd {ROOT} && " + shlex.join(command) + "\n")
            with open(log, "w") as output:
                process = subprocess.Popen(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT)
            running[key] = (process, time.time(), log)
        time.sleep(0.5)
        for key, (process, launched, log) in list(running.items()):
            timed_out = False
            if process.poll() is None:
                if time.time() - launched < arguments.timeout:
                    continue
                process.kill()
                process.wait()
                timed_out = True
            output = log.read_text(errors="replace")
            results[key] = verdict(output, process.returncode, timed_out)
            report("{} start={} test={}".format(*key), output, results[key], time.time() - launched)
            del running[key]

    for name, _ in netlists:
        for start in starts:
            passed = sum(results[(name, start, test)] == "pass" for test in tests)
            print(f"gatesim: {name} start={start}: {passed} of {len(tests)} runs pass")
    passed = sum(result == "pass" for result in results.values())
    print(f"gatesim: {passed} of {total} runs pass in {time.time() - began:.0f} s")
    print("gatesim: " + ("PASS" if passed == total else "FAIL"))
    return 0 if passed == total else 1


if __name__ == "__main__":
    sys.exit(main())
