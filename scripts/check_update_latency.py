#!/usr/bin/env python3
"""Core cycles from the host_clk edge that takes an update's last byte to the parameter SRAM write.

Simulates the RTL in Icarus (the same build as check_reset_x) and sends one parameter update at
a time, each at another phase of host_clk against core_clk. Fails when any update takes more than
--limit core cycles (12, the requirement); --limit 6 shows the check failing.
"""

import argparse
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_reset_x import ROOT, build  # noqa: E402

TIMEOUT = 300


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "verif", "update_latency"))
    parser.add_argument("--limit", type=int, default=12)
    parser.add_argument("--phases", type=int, default=48)
    parser.add_argument("--drop", nargs=2, metavar=("FILE", "TEXT"))
    arguments = parser.parse_args()
    if arguments.phases < 40:
        raise SystemExit("check_update_latency: at least 40 phases")

    binary = build(os.path.abspath(arguments.out), "scripts/check_update_latency.sv", "check_update_latency",
                   arguments.drop)
    if not binary:
        print("check_update_latency: FAIL, Icarus could not build the simulation")
        return 1
    command = ["vvp", "-n", binary, "+limit=%d" % arguments.limit, "+trials=%d" % arguments.phases]
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT)
        output = run.stdout + run.stderr
    except subprocess.TimeoutExpired:
        output = "timeout after %d s\n" % TIMEOUT
    open(os.path.join(os.path.dirname(binary), "run.log"), "w").write(output)
    lines = [line for line in output.splitlines() if "$finish" not in line]
    print("\n".join(lines[-20:]))
    passed = "UPDATE LATENCY PASS" in output and "UPDATE LATENCY FAIL" not in output
    print("check_update_latency: %s" % ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
