#!/usr/bin/env python3
"""Codes inside the raster window at each corner, from raster_window.tcl reports of all 64 codes."""
import argparse
import re
import sys

ROW = re.compile(r"^-\s+(\d+)/(\d)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+given$")


def ranges(codes):
    """Runs of consecutive codes as (first, last) pairs, codes being 2 t + f."""
    runs = []
    for code in sorted(codes):
        if runs and code == runs[-1][1] + 1:
            runs[-1][1] = code
        else:
            runs.append([code, code])
    return runs


def name(code):
    return "%d/%d" % (code // 2, code % 2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="CORNER=REPORT pairs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    lines = ["corner            codes inside the window (coarse/fine)   setup, hold at the edges (ns)"]
    for item in args.reports:
        corner, _, path = item.partition("=")
        slacks = {}
        with open(path) as handle:
            for line in handle:
                match = ROW.match(line.strip())
                if match:
                    code = 2 * int(match.group(1)) + int(match.group(2))
                    slacks[code] = (float(match.group(3)), float(match.group(4)))
        if sorted(slacks) != list(range(64)):
            sys.exit("raster-codes: %s holds %d of the 64 codes" % (path, len(slacks)))
        inside = [code for code, (setup, hold) in slacks.items() if setup >= 0 and hold >= 0]
        runs = ranges(inside)
        if not runs:
            lines.append("%-17s none" % corner)
            continue
        text = ", ".join("%s to %s" % (name(first), name(last)) for first, last in runs)
        edges = ", ".join("%+.3f at %s, %+.3f at %s" % (slacks[first][1], name(first), slacks[last][0], name(last))
                          for first, last in runs)
        lines.append("%-17s %-39s %s" % (corner, text, edges))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
