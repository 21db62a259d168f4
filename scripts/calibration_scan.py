#!/usr/bin/env python3
"""Slope and offset of the delay calibration against the raster window and the tap check.

Reads an ECO build's check-raster-window and check-taps reports, and for every slope S and
offset B in a range computes, at each corner:

- the tap check's residual: |S c - B - balance| / 256 of the corner's coarse step (ns);
- the worst raster window slack over the counts that the window check times (c with 5% and one
  count of drift), with the code that S c - B gives for each count.

A code's slack is the window check's own figure where the report times that code; for another
code it is the nearest timed code's slack, moved by the difference of their line delays (coarse
step and the measured fine line delays of the report's coarse tap). The counts and the balance do
not depend on S and B (chip specification, Fine delay stage as an ECO), so one build serves.

Prints the best window slack that keeps the residual within the allowed figure, and the smallest
residual that meets the window. Exits 1 if a report or a section of one is missing or unread.
"""
import argparse
import math
import re
import sys
from pathlib import Path

CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")


def fail(msg):
    print(f"calibration_scan: {msg}", file=sys.stderr)
    sys.exit(1)


def code_of(p):
    if p < 0:
        return (0, 0)
    if p >= 4096:
        return (15, 7)
    return (p >> 8, min(7, ((p % 256) * 96 + 2048) >> 12))


def read_corner(report_dir, corner):
    window = report_dir / f"raster_window_{corner}.txt"
    taps = report_dir / f"calibrated_taps_{corner}.txt"
    for f in (window, taps):
        if not f.is_file():
            fail(f"no report {f}")
    counts, slacks, fine = [], {}, {}
    count_c = step = balance = None
    for line in window.read_text().splitlines():
        m = re.match(rf"^{corner}: count c (\d+), position (-?\d+)", line)
        if m:
            count_c = int(m[1])
        m = re.match(r"^(\d+|-)\s+(\d+)/(\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+\S", line)
        if m:
            code = (int(m[2]), int(m[3]))
            slacks[code] = (float(m[4]), float(m[5]))
            if m[1] != "-":
                counts.append(int(m[1]))
        m = re.match(r"^coarse step (\d+\.\d+) ns", line)
        if m:
            step = float(m[1])
        m = re.match(r"^(\d+)/(\d+)\s+(\d+\.\d+)\s+(\d+\.\d+)\s+[+-]\d+\.\d+$", line)
        if m:
            fine[int(m[2])] = float(m[3])
    for line in taps.read_text().splitlines():
        m = re.match(r"^balance position (-?\d+(?:\.\d+)?)", line)
        if m:
            balance = float(m[1])
    if count_c is None or step is None or balance is None or not counts or len(fine) != 8:
        fail(f"{corner}: count, coarse step, balance, timed counts or fine line table missing")
    return {"c": count_c, "step": step, "balance": balance, "counts": counts, "slacks": slacks,
            "fine": [fine[i] for i in range(8)]}


def slack(cor, code):
    if code in cor["slacks"]:
        return cor["slacks"][code]

    def delay(x):
        return x[0] * cor["step"] + cor["fine"][x[1]]

    near = min(cor["slacks"], key=lambda x: abs(delay(x) - delay(code)))
    s, h = cor["slacks"][near]
    moved = delay(code) - delay(near)
    return (s - moved, h + moved)


def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("--reports", required=True, type=Path, help="folder of the window and tap reports")
    ap.add_argument("--residual", type=float, default=0.020, help="tap check's allowed residual (ns)")
    ap.add_argument("--slopes", default="24:40")
    ap.add_argument("--offsets", default="-400:400")
    args = ap.parse_args()
    corners = {c: read_corner(args.reports, c) for c in CORNERS}
    s_lo, s_hi = map(int, args.slopes.split(":"))
    b_lo, b_hi = map(int, args.offsets.split(":"))
    rows = []
    for s in range(s_lo, s_hi + 1):
        for b in range(b_lo, b_hi + 1):
            worst, residual = math.inf, 0.0
            for cor in corners.values():
                residual = max(residual, abs((s * cor["c"] - b - cor["balance"]) / 256 * cor["step"]))
                for n in cor["counts"]:
                    worst = min(worst, *slack(cor, code_of(s * n - b)))
            rows.append((worst, residual, s, b))
    for name, cor in corners.items():
        print(f"{name}: count {cor['c']}, counts timed {min(cor['counts'])} to {max(cor['counts'])}, "
              f"balance {cor['balance']}, coarse step {cor['step']:.3f} ns")
    within = [r for r in rows if r[1] <= args.residual]
    met = [r for r in rows if r[0] >= 0]
    if within:
        w = max(within)
        print(f"best window slack with residual <= {args.residual:.3f} ns: {w[0]:+.3f} ns "
              f"(S {w[2]}, B {w[3]}, residual {w[1]:.4f} ns)")
    else:
        print(f"no S and B keep the residual within {args.residual:.3f} ns")
    if met:
        m = min(met, key=lambda r: (r[1], -r[0]))
        print(f"smallest residual with the window met: {m[1]:.4f} ns (S {m[2]}, B {m[3]}, "
              f"window {m[0]:+.3f} ns)")
    else:
        print("no S and B meet the window")
    both = [r for r in within if r[0] >= 0]
    print(f"S and B that meet both: {len(both)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
