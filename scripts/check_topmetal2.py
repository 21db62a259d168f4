"""The kit's TopMetal2 rules, the recommended TM2.bR among them, on a GDS.

Runs the kit's KLayout deck (ihp-sg13g2.drc) with its TopMetal2 table alone,
recommended rules on, in the deck's default deep mode, and then TM2.bR as the
kit's rule table states it (scripts/topmetal2_bR.drc), since the deck's
separation check passes two wide lines side by side: on release 3.1's GDS,
whose ring rails ran 4 um apart, the deck gives no marker in deep or flat mode. It fails on any marker of either, and
when either run does not reach its end, the deck does not log each of TM2.a,
TM2.b and TM2.bR, or a report can't be read, so a rule that did not run is
never a pass.

    python3 scripts/check_topmetal2.py --gds build/wre_chip/6_final.gds --top wre_chip --out DIR

With --boxes FILE (lines of net x0 y0 x1 y1 in um, from scripts/grid_topmetal2.py)
it first writes those boxes as TopMetal2 of a cell named by --top into
--gds, so the power grid of a placed database can be checked.
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET
from pathlib import Path

RULES = ("TM2.a", "TM2.b", "TM2.bR")


def marker_boxes(value):
    """Corner points of an edge-pair or polygon marker in um: (x0, y0, x1, y1)."""
    numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", value.split(":", 1)[-1])]
    xs, ys = numbers[0::2], numbers[1::2]
    if not xs or len(xs) != len(ys):
        raise ValueError(f"marker value not read: {value!r}")
    return min(xs), min(ys), max(xs), max(ys)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--boxes")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--deck", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                       "ihp-sg13g2/libs.tech/klayout/tech/drc/ihp-sg13g2.drc"))
    args = parser.parse_args()

    # KLayout writes a relative report path below the GDS's folder, so every path is made absolute
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    args.gds = str(Path(args.gds).resolve())
    report, log = out / "topmetal2.lyrdb", out / "topmetal2.log"
    for stale in (report, log):
        stale.unlink(missing_ok=True)
    if args.boxes:
        import klayout.db as kdb
        layout = kdb.Layout()
        layout.dbu = 0.001
        cell = layout.create_cell(args.top)
        layer = layout.layer(134, 0)
        count = 0
        for line in Path(args.boxes).read_text().splitlines():
            fields = line.split()
            if len(fields) != 5:
                print(f"check-topmetal2: FAIL, line not read in {args.boxes}: {line!r}")
                return 1
            cell.shapes(layer).insert(kdb.DBox(*map(float, fields[1:])))
            count += 1
        if not count:
            print(f"check-topmetal2: FAIL, {args.boxes} holds no box")
            return 1
        layout.write(args.gds)
    if not Path(args.gds).is_file():
        print(f"check-topmetal2: FAIL, {args.gds} is missing")
        return 1
    if not Path(args.deck).is_file():
        print(f"check-topmetal2: FAIL, the kit's deck {args.deck} is missing")
        return 1

    switches = {"input": args.gds, "topcell": args.top, "report": report, "log": log, "run_mode": "deep",
                "tables": "topmetal2", "no_feol": "true", "no_beol": "true", "no_offgrid": "true",
                "no_angle": "true", "no_pin": "true", "no_forbidden": "true", "no_recommended": "false",
                "precheck_drc": "false", "threads": "1"}
    command = ["klayout", "-b", "-r", args.deck]
    for name, value in switches.items():
        command += ["-rd", f"{name}={value}"]
    run = subprocess.run(command, capture_output=True, text=True)
    (out / "klayout.out").write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        print(f"check-topmetal2: FAIL, the deck stopped with exit {run.returncode}; see {out}/klayout.out")
        return 1

    text = log.read_text() if log.is_file() else ""
    missing = [rule for rule in RULES if f"Executing rule {rule}" not in text]
    if missing or "tables 'topmetal2' completed" not in text:
        print(f"check-topmetal2: FAIL, the deck did not run {', '.join(missing) or 'to its end'}; see {log}")
        return 1

    statement_report, statement_log = out / "statement.lyrdb", out / "statement.log"
    statement_report.unlink(missing_ok=True)
    own = subprocess.run(["klayout", "-b", "-r", str(Path(__file__).with_name("topmetal2_bR.drc")),
                          "-rd", f"input={args.gds}", "-rd", f"topcell={args.top}", "-rd", f"report={statement_report}"],
                         capture_output=True, text=True)
    statement_log.write_text(own.stdout + own.stderr)
    if own.returncode != 0 or "statement TM2.bR: completed" not in own.stdout:
        print(f"check-topmetal2: FAIL, the statement's run did not reach its end; see {statement_log}")
        return 1

    found = {}
    for source, path in (("kit deck", report), ("statement", statement_report)):
        try:
            root = ET.parse(path).getroot()
        except (OSError, ET.ParseError) as problem:
            print(f"check-topmetal2: FAIL, report not read: {problem}")
            return 1
        for item in root.iter("item"):
            category = (item.findtext("category") or "").strip().strip("'")
            values = [value.text or "" for value in item.iter("value")]
            if not category or not values:
                print(f"check-topmetal2: FAIL, an item of {path} has no category or value")
                return 1
            try:
                x0, y0, x1, y1 = marker_boxes(values[0])
            except ValueError as problem:
                print(f"check-topmetal2: FAIL, {problem}")
                return 1
            found.setdefault(f"{category} ({source})", []).append(((x0 + x1) / 2, (y0 + y1) / 2, x1 - x0, y1 - y0))

    print(f"check-topmetal2: {args.gds}, top {args.top}, rules {', '.join(RULES)} (recommended rules on), and TM2.bR by its statement")
    if not found:
        print("check-topmetal2: PASS, no marker")
        return 0
    for category, markers in sorted(found.items()):
        print(f"  {category}: {len(markers)} marker(s)")
        for x, y, width, height in markers[:20]:
            print(f"    at ({x:.2f}, {y:.2f}), {width:.2f} x {height:.2f} um")
    print(f"check-topmetal2: FAIL, {sum(len(m) for m in found.values())} marker(s); see {report} and {statement_report}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
