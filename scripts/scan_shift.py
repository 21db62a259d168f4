#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

INPUTS = ["core_clk", "out_clk", "host_clk", "spi_sclk", "rst_n", "frame_sync", "spi_cs_n",
          "spi_mosi", "test_mode", "scan_enable", "host_strobe", "raster_credit"]


def read_chains(path):
    chains = []
    declared = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "chains":
            declared = int(fields[1])
        elif fields[0] == "chain":
            entry = dict(zip(fields[0::2], fields[1::2]))
            chains.append({"index": int(entry["chain"]), "domain": entry["domain"],
                           "length": int(entry["length"]), "scan_in": entry["scan_in"],
                           "scan_out": entry["scan_out"], "flops": []})
        else:
            chain, position, edge, name = fields
            if not chains or int(chain) != chains[-1]["index"] or int(position) != len(chains[-1]["flops"]):
                sys.exit(f"{path}:{number}: flop out of sequence")
            chains[-1]["flops"].append(name)
    if declared is None or declared != len(chains):
        sys.exit(f"{path}: header gives {declared} chains, the list has {len(chains)}")
    return chains


def port_bit(name, port):
    found = re.fullmatch(rf"{port}\[(\d+)\]", name)
    if not found:
        sys.exit(f"chain end {name} is not a bit of {port}")
    return int(found.group(1))


def write_netlist(odb, netlist, work, threads):
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {odb}\nwrite_verilog {netlist}\n")
    subprocess.run(["openroad", "-exit", "-no_init", "-threads", str(threads), str(script)],
                   check=True, stdout=open(work / "write_netlist.log", "w"), stderr=subprocess.STDOUT)


# IHP's flop models change Q in the same time step as the clock, so a flop
# behind a clock inverter or gate takes its neighbour's new value. A run-time
# copy of the models gives every flop output 100 ps instead.
def cell_models(work, netlist):
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    text = (kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v").read_text()
    text, count = re.subn(r"\bbuf \((Q, int_fwire_IQ)\)", r"buf #(0.1) (\1)", text)
    if count == 0:
        sys.exit("no flop output found in the cell models")
    delayed = work / "sg13g2_stdcell_delayed_q.v"
    delayed.write_text(text)
    sram = kit / "sg13g2_sram/verilog"
    files = [delayed, kit / "sg13g2_stdcell/verilog/sg13g2_udp.v", kit / "sg13g2_io/verilog/sg13g2_io.v",
             sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    used = set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", netlist.read_text(), re.M))
    files += [sram / f"{name}.v" for name in sorted(used)]
    return files


def write_bench(chains, cycles, bench, stimulus):
    # the bond pads are physical only
    lines = ["`timescale 1ns/10ps", "module bondpad_70x70 (inout pad);", "endmodule", "", "module scan_shift_tb;"]
    for name in INPUTS:
        lines.append(f"    reg {name} = 0;")
    lines += ["    reg [7:0] host_data = 0;", "    wire [15:0] raster_data;",
              "    wire raster_valid, raster_clk, host_busy, spi_miso, alarm;",
              f"    reg [7:0] stimulus [0:{cycles - 1}];", "    integer cycle, out;", ""]
    # the netlist leaves out the analog supply ports
    ports = INPUTS + ["host_data", "raster_data", "raster_valid", "raster_clk", "host_busy", "spi_miso", "alarm"]
    lines.append("    wre_chip dut (" + ", ".join(f".{port}({port})" for port in ports) + ");")
    lines += ["", "    task pulse;", "    begin",
              "        #10 {core_clk, out_clk, host_clk, spi_sclk} = 4'b1111;",
              "        #20 {core_clk, out_clk, host_clk, spi_sclk} = 4'b0000;",
              "        #8;", "    end", "    endtask", ""]
    lines += ["    initial begin", f'        $readmemb("{stimulus}", stimulus);',
              '        out = $fopen("shift.out", "w");',
              "        test_mode = 1; scan_enable = 1; rst_n = 1; spi_cs_n = 1;",
              f"        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "            host_data = stimulus[cycle];", "            pulse;",
              '            $fdisplay(out, "O %0d %b", cycle, raster_data[7:0]);']
    # flop states once the longest chain is full
    longest = max(chain["length"] for chain in chains)
    lines.append(f"            if (cycle == {longest - 1}) begin")
    for chain in chains:
        for position, name in enumerate(chain["flops"]):
            lines.append(f'                $fdisplay(out, "S {chain["index"]} {position} %b", dut.\\{name} .Q);')
    lines += ["            end", "            #2;", "        end", "        $fclose(out);", "        $finish;",
              "    end", "endmodule", ""]
    bench.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--sensor", default="views/temp_supply_sensor.v")
    parser.add_argument("--seed", type=int, default=661)
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    chains = read_chains(args.chains)
    for chain in chains:
        if chain["length"] != len(chain["flops"]):
            sys.exit(f"chain {chain['index']}: length {chain['length']} but {len(chain['flops'])} flops listed")
        chain["head"] = port_bit(chain["scan_in"], "host_data")
        chain["tail"] = port_bit(chain["scan_out"], "raster_data")

    # load, then unload with a second pattern
    longest = max(chain["length"] for chain in chains)
    cycles = 2 * longest + 8
    generator = random.Random(args.seed)
    pattern = [[generator.randint(0, 1) for _ in range(8)] for _ in range(cycles)]
    stimulus = work / "stimulus.txt"
    stimulus.write_text("".join("".join(str(bits[7 - bit]) for bit in range(8)) + "\n" for bits in pattern))

    netlist = work / "netlist.v"
    write_netlist(Path(args.odb).resolve(), netlist, work, args.threads)
    bench = work / "scan_shift_tb.v"
    write_bench(chains, cycles, bench, stimulus)
    sources = [str(path) for path in cell_models(work, netlist)] + [str(Path(args.sensor).resolve()), str(netlist), str(bench)]
    compiled = work / "scan_shift.vvp"
    subprocess.run(["iverilog", "-g2012", "-o", str(compiled), "-s", "scan_shift_tb"] + sources,
                   check=True, cwd=work, stdout=open(work / "iverilog.log", "w"), stderr=subprocess.STDOUT)
    subprocess.run(["vvp", "-n", str(compiled)], check=True, cwd=work,
                   stdout=open(work / "vvp.log", "w"), stderr=subprocess.STDOUT)

    outputs = {}
    states = {}
    for line in (work / "shift.out").read_text().splitlines():
        fields = line.split()
        if fields[0] == "O":
            outputs[int(fields[1])] = fields[2]
        elif fields[0] == "S":
            states[(int(fields[1]), int(fields[2]))] = fields[3]
    if len(outputs) != cycles:
        sys.exit(f"simulation stopped after {len(outputs)} of {cycles} cycles")

    failed = 0
    for chain in chains:
        length, head, tail = chain["length"], chain["head"], chain["tail"]
        # a bit applied in cycle t is at the tail once cycle t + length - 1 has ended
        stream = [outputs[cycle][7 - tail] for cycle in range(cycles)]
        misses = [cycle for cycle in range(length - 1, cycles)
                  if stream[cycle] != str(pattern[cycle - length + 1][head])]
        wrong = [position for position in range(length)
                 if states.get((chain["index"], position)) != str(pattern[longest - 1 - position][head])]
        verdict = "pass" if not misses and not wrong else "FAIL"
        failed += verdict == "FAIL"
        detail = ""
        if misses:
            detail += f", tail differs in {len(misses)} cycles from cycle {misses[0]}"
        if wrong:
            detail += f", {len(wrong)} flops hold the wrong bit, first at position {wrong[0]} ({chain['flops'][wrong[0]]})"
        print(f"chain {chain['index']} {chain['domain']:9s} length {length:5d} "
              f"host_data[{head}] -> raster_data[{tail}]: {verdict}{detail}")
    print(f"{len(chains) - failed} of {len(chains)} chains shift correctly over {cycles} cycles")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
