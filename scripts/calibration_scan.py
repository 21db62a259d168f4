#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

import fit_calibration

CORNERS = fit_calibration.CORNERS
NUMBER = r"(-?\d+\.\d+)"
COUNT_LINE = re.compile(r"^(\S+): count c (\d+), position (-?\d+), slope (\d+), offset (-?\d+)$")
CODE_ROW = re.compile(rf"^(\d+|-)\s+(\d+)/(\d)\s+{NUMBER}\s+{NUMBER}\s+\S")
STEP_LINE = re.compile(rf"^coarse step {NUMBER} ns, fine step {NUMBER} ns, ")
BALANCE_LINE = re.compile(rf"^balance position {NUMBER}, ")


class ReportError(Exception):
    pass


def read_corner(folder, corner):
    window = folder / f"raster_window_{corner}.txt"
    taps = folder / f"calibrated_taps_{corner}.txt"
    for path in (window, taps):
        if not path.is_file():
            raise ReportError(f"{path} is missing")
    count = steps = balance = setting = None
    counts, slacks = [], {}
    for line in window.read_text().splitlines():
        if match := COUNT_LINE.match(line):
            if match[1] != corner:
                raise ReportError(f"{window.name} is a report of {match[1]}")
            count = int(match[2])
            setting = (int(match[4]), int(match[5]))
        elif match := CODE_ROW.match(line):
            slacks[(int(match[2]), int(match[3]))] = (float(match[4]), float(match[5]))
            if match[1] != "-":
                counts.append(int(match[1]))
        elif match := STEP_LINE.match(line):
            steps = (float(match[1]), float(match[2]))
    for line in taps.read_text().splitlines():
        if match := BALANCE_LINE.match(line):
            balance = float(match[1])
    missing = [name for name, value in (("count line", count), ("step line", steps), ("code rows", counts or None),
                                        ("balance position", balance)) if value is None]
    if missing:
        raise ReportError(f"{corner}: no {', '.join(missing)}")
    return {"name": corner, "count": count, "step": steps[0], "fine_step": steps[1],
            "balance": balance, "counts": counts, "slacks": slacks, "setting": setting}


# A code that the report did not time takes the slacks of the nearest timed
# code, moved by the difference of their line delays.
def code_slacks(corner, code):
    if code in corner["slacks"]:
        return corner["slacks"][code]

    def delay(pair):
        return pair[0] * corner["step"] + pair[1] * corner["fine_step"]

    nearest = min(corner["slacks"], key=lambda pair: abs(delay(pair) - delay(code)))
    setup, hold = corner["slacks"][nearest]
    moved = delay(code) - delay(nearest)
    return setup - moved, hold + moved


def judge(slope, offset, corners):
    worst = math.inf
    residual = 0.0
    for corner in corners:
        position = slope * corner["count"] - offset
        residual = max(residual, abs(position - corner["balance"]) / 256 * corner["step"])
        for count in corner["counts"]:
            worst = min(worst, *code_slacks(corner, fit_calibration.code(slope * count - offset)))
    return worst, residual


def span(text, low, high):
    first, last = (int(value) for value in text.split(":"))
    return range(max(low, first), min(high, last) + 1)


def main():
    parser = argparse.ArgumentParser(
        description="Slope and offset of the delay calibration against the raster window and the tap check, "
                    "from the reports of make check-raster-window and make check-taps.")
    parser.add_argument("--reports", required=True, type=Path, help="folder of the window and tap reports")
    parser.add_argument("--residual", type=float, default=0.020, help="the tap check's allowed residual in ns")
    parser.add_argument("--slopes", help="first:last, by default 16 either side of the fit")
    parser.add_argument("--offsets", help="first:last, by default 512 either side of the fit")
    options = parser.parse_args()

    corners = [read_corner(options.reports, name) for name in CORNERS]
    settings = {corner["setting"] for corner in corners}
    if len(settings) != 1:
        raise ReportError(f"the reports were made with different tie cells: {sorted(settings)}")
    fit = min(((slope, offset) for slope in fit_calibration.SLOPES
               for offset in fit_calibration.offsets(slope, corners)),
              key=lambda pair: fit_calibration.score(*pair, corners))
    slopes = span(options.slopes or f"{fit[0] - 16}:{fit[0] + 16}", 0, 255)
    offsets = span(options.offsets or f"{fit[1] - 512}:{fit[1] + 512}", fit_calibration.OFFSET_LOW,
                   fit_calibration.OFFSET_HIGH)

    for corner in corners:
        print(f"{corner['name']}: count {corner['count']}, counts timed {min(corner['counts'])} to "
              f"{max(corner['counts'])}, balance {corner['balance']}, coarse step {corner['step']:.3f} ns, "
              f"fine step {corner['fine_step']:.3f} ns")
    print(f"S {slopes.start} to {slopes.stop - 1}, B {offsets.start} to {offsets.stop - 1}")
    for title, (slope, offset) in (("tie cells", settings.pop()), ("fit", fit)):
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
    except ReportError as problem:
        print(f"FAIL: {problem}", file=sys.stderr)
        sys.exit(1)
