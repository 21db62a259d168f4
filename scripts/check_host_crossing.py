#!/usr/bin/env python3
"""Host reset against a streaming host, with the update fifo's write pointer routed later than
host_between_updates.

Simulates host_receiver, update_fifo, reset_controller, reset_sync and sync_2ff in Icarus (the same
build as check_reset_x), with RESET_REQ host requested at 401 times 1 ns apart, and the pointer 0, 1,
3 and 8 ns behind (8.0 ns is the constraints' bound on each crossing route). Fails when the core applies fewer updates than the host completed in any trial.
"""

import argparse
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_reset_x import ROOT, build  # noqa: E402

TIMEOUT = 900


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "verif", "host_crossing"))
    arguments = parser.parse_args()

    binary = build(os.path.abspath(arguments.out), "scripts/check_host_crossing.sv", "check_host_crossing")
    if not binary:
        print("check_host_crossing: FAIL, Icarus could not build the simulation")
        return 1
    try:
        run = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=TIMEOUT)
        output = run.stdout + run.stderr
    except subprocess.TimeoutExpired:
        output = "timeout after %d s\n" % TIMEOUT
    open(os.path.join(os.path.dirname(binary), "run.log"), "w").write(output)
    lines = [line for line in output.splitlines() if "$finish" not in line]
    print("\n".join(lines[-20:]))
    passed = "HOST CROSSING PASS" in output and "HOST CROSSING FAIL" not in output
    print("check_host_crossing: %s" % ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
