#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

import fit_calibration
from fit_calibration import InputError

NUMBER = r"(-?\d+\.\d+)"
COUNT_LINE = re.compile(r"^(\S+): count c (\d+), position (-?\d+), slope (\d+), offset (-?\d+)$")
CODE_ROW = re.compile(rf"^(\d+|-)\s+(\d+)/(\d)\s+{NUMBER}\s+{NUMBER}\s+\S")
STEP_LINE = re.compile(rf"^coarse step {NUMBER} ns, fine step {NUMBER} ns, ")


# slacks of the codes that the window check timed, and its steps on the line
def read_window(folder, corner, setting):
    path = folder / f"raster_window_{corner['name']}.txt"
    if not path.is_file():
        raise InputError(f"{path} is missing")
    heading = steps = None
    slacks = {}
    for line in path.read_text().splitlines():
        if match := COUNT_LINE.match(line):
            heading = match
        elif match := CODE_ROW.match(line):
            slacks[(int(match[2]), int(match[3]))] = (float(match[4]), float(match[5]))
        elif match := STEP_LINE.match(line):
            steps = (float(match[1]), float(match[2]))
    if heading is None or steps is None or not slacks:
        raise InputError(f"{path.name}: no count line, step line or code rows")
    if heading[1] != corner["name"] or (int(heading[4]), int(heading[5])) != setting:
        raise InputError(f"{path.name} is a report of {heading[1]} with S {heading[4]} and B {heading[5]}")
    if int(heading[2]) != corner["count"]:
        print(f"note: {path.name} times count {heading[2]}, the replica counts {corner['count']}")
    corner.update(slacks=slacks, line_coarse=steps[0], line_fine=steps[1])


# A code that the window check did not time takes the slacks of the nearest
# timed code, moved by the difference of their line delays.
def code_slacks(corner, code):
    if code in corner["slacks"]:
        return corner["slacks"][code]

    def delay(pair):
        return pair[0] * corner["line_coarse"] + pair[1] * corner["line_fine"]

    nearest = min(corner["slacks"], key=lambda pair: abs(delay(pair) - delay(code)))
    setup, hold = corner["slacks"][nearest]
    moved = delay(code) - delay(nearest)
    return setup - moved, hold + moved


# the counts of the window check: 5% either side of the replica count and
# one count of drift beyond, within the count's own range
def window_counts(count):
    counts = fit_calibration.COUNTS
    first = max(counts.start, math.floor(0.95 * count) - 1)
    last = min(counts.stop - 1, math.ceil(1.05 * count) + 1)
    return range(first, last + 1)


def judge(slope, offset, corners):
    worst = math.inf
    for corner in corners:
        for count in window_counts(corner["count"]):
            code = fit_calibration.code(fit_calibration.position(slope, count, offset))
            worst = min(worst, *code_slacks(corner, code))
    return worst, fit_calibration.score(slope, offset, corners)[0]


def span(text, low, high):
    first, last = (int(value) for value in text.split(":"))
    return range(max(low, first), min(high, last) + 1)


def main():
    parser = argparse.ArgumentParser(
        description="Slope and offset of the delay calibration against the raster window and the tap check, "
                    "from the reports of make check-raster-window, make check-taps and make raster-budget.")
    parser.add_argument("--reports", required=True, type=Path, help="folder of the window, tap and budget reports")
    parser.add_argument("--residual", type=float, default=0.020, help="the tap check's allowed residual in ns")
    parser.add_argument("--slopes", help="first:last, by default 16 either side of the fit")
    parser.add_argument("--offsets", help="first:last, by default 512 either side of the fit")
    options = parser.parse_args()

    corners, setting = fit_calibration.read_corners(options.reports)
    for corner in corners:
        read_window(options.reports, corner, setting)
    fit = fit_calibration.fit(corners)
    slopes = span(options.slopes or f"{fit[0] - 16}:{fit[0] + 16}", 0, 255)
    offsets = span(options.offsets or f"{fit[1] - 512}:{fit[1] + 512}", fit_calibration.OFFSET_LOW,
                   fit_calibration.OFFSET_HIGH)

    for corner in corners:
        counts = window_counts(corner["count"])
        print(f"{corner['name']}: count {corner['count']}, counts {counts.start} to {counts.stop - 1}, "
              f"balance {corner['balance']}, coarse step {corner['step']:.4f} ns, "
              f"fine step {corner['line_fine']:.3f} ns")
    print(f"S {slopes.start} to {slopes.stop - 1}, B {offsets.start} to {offsets.stop - 1}")
    for title, (slope, offset) in (("tie cells", setting), ("fit", fit)):
        worst, residual = judge(slope, offset, corners)
        print(f"{title}: S {slope}, B {offset}, window {worst:+.3f} ns, residual {residual:.4f} ns")

    rows = [(*judge(slope, offset, corners), slope, offset) for slope in slopes for offset in offsets]
    within = [row for row in rows if row[1] <= options.residual]
    met = [row for row in rows if row[0] >= 0]
    if within:
        worst, residual, slope, offset = max(within)
        print(f"best window slack with residual <= {options.residual:.3f} ns: {worst:+.3f} ns "
              f"(S {slope}, B {offset}, residual {residual:.4f} ns)")
    else:
        print(f"no S and B keep the residual within {options.residual:.3f} ns")
    if met:
        worst, residual, slope, offset = min(met, key=lambda row: (row[1], -row[0]))
        print(f"smallest residual with the window met: {residual:.4f} ns (S {slope}, B {offset}, "
              f"window {worst:+.3f} ns)")
    else:
        print("no S and B meet the window")
    print(f"S and B that meet both: {sum(1 for row in within if row[0] >= 0)}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as problem:
        print(f"FAIL: {problem}", file=sys.stderr)
        sys.exit(1)
