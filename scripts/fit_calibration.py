#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
COUNT = re.compile(r"^replica count (\d+)$", re.MULTILINE)
SETTING = re.compile(r"^calibration slope (\d+), offset (-?\d+)$", re.MULTILINE)
BALANCE = re.compile(r"^balance position (-?\d+\.\d+), coarse step (\d+\.\d+) ns$", re.MULTILINE)
SLOPES = range(0, 256)
OFFSET_LOW = -8192
OFFSET_HIGH = 8191

# the count is the index of the first sampled tap still low, 64 to 240
REPLICA_CELLS = 240
SAMPLE_FIRST = 64
COUNTS = range(SAMPLE_FIRST, REPLICA_CELLS + 1)


class InputError(Exception):
    pass


def read_one(path, pattern, what):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    found = pattern.findall(path.read_text())
    if len(found) != 1:
        raise InputError(f"{path}: expected one {what} line, found {len(found)}")
    return found[0]


def position(slope, count, offset):
    return slope * count - offset


def residuals(slope, offset, corners):
    return [position(slope, corner["count"], offset) - corner["balance"] for corner in corners]


# Residuals are weighed in ns, as the window budget counts them, so that a
# slow corner's coarse step counts for more than a fast one's.
def score(slope, offset, corners):
    values = residuals(slope, offset, corners)
    return (max(abs(value) / 256 * corner["step"] for value, corner in zip(values, corners)),
            max(abs(value) for value in values))


# the offsets worth trying for one slope; the best lies between the lowest
# and the highest S c - balance, or at the end of the range nearest them
def offsets(slope, corners):
    targets = [slope * corner["count"] - corner["balance"] for corner in corners]
    low = max(OFFSET_LOW, min(OFFSET_HIGH, math.floor(min(targets))))
    high = min(OFFSET_HIGH, max(OFFSET_LOW, math.ceil(max(targets))))
    return range(low, high + 1)


# the code that the calibration logic derives from a position, rounded to
# half a coarse step
def code(position):
    if position < 0:
        return 0, 0
    if position >= 8128:
        return 31, 1
    half_steps = (position + 64) >> 7
    return half_steps >> 1, half_steps & 1


def report(title, slope, offset, corners):
    print(f"{title}: S = {slope}, B = {offset}")
    print(f"  {'corner':<18}{'count':>6}{'balance':>9}{'S c - B':>9}{'code':>6}{'residual':>10}{'ns':>9}"
          f"{'step ns':>9}")
    for corner, value in zip(corners, residuals(slope, offset, corners)):
        place = position(slope, corner["count"], offset)
        coarse, fine = code(place)
        print(f"  {corner['name']:<18}{corner['count']:>6}{corner['balance']:>9.1f}{place:>9}"
              f"{f'{coarse}/{fine}':>6}{value:>+10.1f}{value / 256 * corner['step']:>+9.4f}{corner['step']:>9.4f}")


# count, balance and coarse step of each corner, from the reports of make
# check-taps and make raster-budget in one folder
def read_corners(folder):
    corners = []
    settings = set()
    for name in CORNERS:
        taps = folder / f"calibrated_taps_{name}.txt"
        budget = folder / f"raster_budget_{name}.txt"
        count = int(read_one(taps, COUNT, "replica count"))
        if count not in COUNTS:
            raise InputError(f"{taps.name}: count {count} lies outside the replica count's range "
                             f"{COUNTS.start} to {COUNTS.stop - 1}")
        settings.add(tuple(int(value) for value in read_one(taps, SETTING, "calibration slope")))
        balance, step = (float(value) for value in read_one(budget, BALANCE, "balance position"))
        corners.append({"name": name, "count": count, "balance": balance, "step": step})
    if len(settings) != 1:
        raise InputError(f"the reports were made with different tie cells: {sorted(settings)}")
    return corners, settings.pop()


def fit(corners):
    return min(((slope, offset) for slope in SLOPES for offset in offsets(slope, corners)),
               key=lambda pair: score(*pair, corners))


def main():
    parser = argparse.ArgumentParser(
        description="Fit the calibration's slope S and offset B to the balance of setup and hold, "
                    "from the reports of make check-taps and make raster-budget.")
    parser.add_argument("--reports", type=Path, required=True,
                        help="folder with calibrated_taps_CORNER.txt and raster_budget_CORNER.txt")
    options = parser.parse_args()

    corners, setting = read_corners(options.reports)
    slope, offset = fit(corners)
    report("tie cells of the layout", *setting, corners)
    report("fitted", slope, offset, corners)
    print(f"S {slope}")
    print(f"B {offset}")
    print(f"largest residual {score(slope, offset, corners)[0]:.4f} ns")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as problem:
        print(f"FAIL: {problem}", file=sys.stderr)
        sys.exit(1)
