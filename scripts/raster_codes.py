#!/usr/bin/env python3
"""Codes inside the raster window at each corner, from raster_window.tcl reports of all 64 codes."""
import argparse
import re
import sys

from calibration_scan import window_counts
from fit_calibration import COUNTS, code, position

ROW = re.compile(r"^-\s+(\d+)/(\d)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+given$")
HEADING = re.compile(r"^(\S+): count c (\d+), position -?\d+, slope (\d+), offset (-?\d+)$")


def ranges(codes):
    """Runs of consecutive numbers as (first, last) pairs, codes being 2 t + f."""
    runs = []
    for code in sorted(codes):
        if runs and code == runs[-1][1] + 1:
            runs[-1][1] = code
        else:
            runs.append([code, code])
    return runs


# code 2 t + f of one replica count
def code_index(slope, count, offset):
    coarse, fine = code(position(slope, count, offset))
    return 2 * coarse + fine


def name(code):
    return "%d/%d" % (code // 2, code % 2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="CORNER=REPORT pairs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    lines = ["corner            codes inside the window (coarse/fine)   setup, hold at the edges (ns)"]
    counts = ["", "corner            count  S    B       counts inside the window    counts checked"]
    for item in args.reports:
        corner, _, path = item.partition("=")
        slacks = {}
        heading = None
        with open(path) as handle:
            for line in handle:
                if match := ROW.match(line.strip()):
                    index = 2 * int(match.group(1)) + int(match.group(2))
                    slacks[index] = (float(match.group(3)), float(match.group(4)))
                elif match := HEADING.match(line.strip()):
                    heading = match
        if sorted(slacks) != list(range(64)):
            sys.exit("raster-codes: %s holds %d of the 64 codes" % (path, len(slacks)))
        if heading is None or heading.group(1) != corner:
            sys.exit("raster-codes: %s has no count line of %s" % (path, corner))
        inside = [value for value, (setup, hold) in slacks.items() if setup >= 0 and hold >= 0]

        # counts whose code is inside, at the tie cells' slope and offset
        count, slope, offset = (int(heading.group(index)) for index in (2, 3, 4))
        good = [value for value in COUNTS if code_index(slope, value, offset) in inside]
        checked = window_counts(count)
        counts.append("%-17s %5d  %-4d %-7d %-27s %d to %d" % (
            corner, count, slope, offset,
            ", ".join("%d to %d" % (first, last) for first, last in ranges(good)) or "none",
            checked.start, checked.stop - 1))

        runs = ranges(inside)
        if not runs:
            lines.append("%-17s none" % corner)
            continue
        text = ", ".join("%s to %s" % (name(first), name(last)) for first, last in runs)
        edges = ", ".join("%+.3f at %s, %+.3f at %s" % (slacks[first][1], name(first), slacks[last][0], name(last))
                          for first, last in runs)
        lines.append("%-17s %-39s %s" % (corner, text, edges))
    lines += counts
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
