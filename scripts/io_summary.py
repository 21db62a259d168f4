#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

GROUP_ROW = re.compile(r"^(?P<group>[a-z][a-z ]*?)\s+(?P<ports>\d+)\s+(?P<setup_count>\d+)\s+(?P<hold_count>\d+)"
                       r"\s+(?P<setup>-?\d+\.\d+|-)\s+(?P<hold>-?\d+\.\d+|-)$")
CODE_HEADER = re.compile(r"^count\s+code\s+setup_ns\s+hold_ns\s+case$")
CODE_ROW = re.compile(r"^(?P<count>\d+|-)\s+(?P<code>\d+/\d)\s+(?P<setup>-?\d+\.\d+)\s+(?P<hold>-?\d+\.\d+)"
                      r"\s+(?P<case>\S.*)$")
SLACK_MISS = re.compile(r"^(?P<port>\S+) (?P<side>setup|hold) slack (?P<slack>-\d+\.\d+) ns$")


class ReportError(Exception):
    pass


def read_groups(path):
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    lines = path.read_text().splitlines()
    try:
        start = lines.index("groups") + 2
    except ValueError:
        raise ReportError(f"{path.name}: no groups section")
    groups = {}
    for line in lines[start:]:
        if not line.strip():
            break
        match = GROUP_ROW.match(line)
        if not match:
            raise ReportError(f"{path.name}: cannot read group row '{line}'")
        groups[match["group"]] = (match["setup"], match["hold"])
    if not groups:
        raise ReportError(f"{path.name}: the groups section is empty")
    misses = [line[6:] for line in lines if line.startswith("FAIL: ")]
    if not misses and not any(line.startswith("ok: ") for line in lines):
        raise ReportError(f"{path.name}: no verdict line")
    return groups, misses


def read_codes(path):
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    lines = [line.strip() for line in path.read_text().splitlines()]
    headers = [number for number, line in enumerate(lines) if CODE_HEADER.match(line)]
    if len(headers) != 1:
        raise ReportError(f"{path.name}: no code table")
    codes = []
    for line in lines[headers[0] + 1:]:
        match = CODE_ROW.match(line)
        if not match:
            break
        codes.append((match["count"], match["code"], float(match["setup"]), float(match["hold"]), match["case"]))
    if not codes:
        raise ReportError(f"{path.name}: the code table is empty")
    if not any(case == "fine tap" for *_, case in codes):
        raise ReportError(f"{path.name}: the code table has no fine tap row")
    failed = [line[6:] for line in lines if line.startswith("FAIL: ")]
    if not failed and "ok: every code meets the raster window" not in lines:
        raise ReportError(f"{path.name}: no verdict line")
    return codes, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", type=Path, required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    options = parser.parse_args()

    columns = [(mode, corner) for mode in options.modes for corner in options.corners]
    results = {}
    misses = []
    for mode, corner in columns:
        name = f"{mode}_{corner}.rpt"
        groups, failed = read_groups(options.dir / name)
        results[(mode, corner)] = groups
        slacks = [match for match in map(SLACK_MISS.match, failed) if match]
        misses += [f"{name}: {text}" for text in failed if not SLACK_MISS.match(text)]
        if slacks:
            worst = min(slacks, key=lambda match: float(match["slack"]))
            misses.append(f"{name}: {len(slacks)} port sides miss, worst {worst['port']} {worst['side']} "
                          f"{worst['slack']} ns")
    windows = {}
    for corner in options.corners:
        codes, failed = read_codes(options.dir / f"raster_window_{corner}.log")
        windows[corner] = codes
        for count, code, setup, hold, case in codes:
            if setup < 0 or hold < 0:
                misses.append(f"raster window {corner}: count {count}, code {code} ({case}) setup {setup:.3f} ns, "
                              f"hold {hold:.3f} ns")
        if failed and not any(setup < 0 or hold < 0 for _, _, setup, hold, _ in codes):
            misses += [f"raster window {corner}: {text}" for text in failed]

    order = []
    for groups in results.values():
        order += [group for group in groups if group not in order]
    lines = ["worst slack in ns of each port group, setup / hold; a dash marks a side that the constraints",
             "leave untimed, and each mode's report gives the reason", ""]
    width = 17
    lines.append(f"{'group':<20}" + "".join(f"{mode + ' ' + corner.split('_')[0]:>{width}}" for mode, corner in columns))
    for group in order:
        cells = []
        for column in columns:
            if group not in results[column]:
                cells.append("n/a")
                continue
            setup, hold = results[column][group]
            cells.append("untimed" if setup == hold == "-" else f"{setup} / {hold}")
        lines.append(f"{group:<20}" + "".join(f"{cell:>{width}}" for cell in cells))

    lines += ["", "raster window at the codes of the counts around each calibrated count and at both fine taps",
              "of its coarse tap, func mode", ""]
    lines.append(f"{'corner':<18}{'count':>6}{'code':>6}{'setup':>9}{'hold':>9}  case")
    for corner, codes in windows.items():
        for count, code, setup, hold, case in codes:
            lines.append(f"{corner:<18}{count:>6}{code:>6}{setup:>9.3f}{hold:>9.3f}  {case}")

    lines.append("")
    if misses:
        lines += [f"FAIL: {text}" for text in misses]
    else:
        lines.append("ok: every port meets its budget in every mode at every corner")
    text = "\n".join(lines) + "\n"
    (options.dir / "summary.rpt").write_text(text)
    print(text, end="")
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ReportError as problem:
        print(f"FAIL: {problem}", file=sys.stderr)
        sys.exit(1)
