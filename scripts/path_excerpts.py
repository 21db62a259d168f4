import os
import re
import sys

# worst path of each setup and hold report of the sign-off command, one file
# a mode, corner and check
source = os.environ["EXCERPT_SIGNOFF"]
target = os.environ["EXCERPT_OUT"]
run = os.environ["EXCERPT_RUN"]
os.makedirs(target, exist_ok=True)
summary = []
for mode in ("func", "scan"):
    for corner in ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"):
        for check in ("setup", "hold"):
            report = os.path.join(source, "timing", mode, corner, f"{check}.rpt")
            if not os.path.isfile(report):
                sys.exit(f"path_excerpts: {report} is missing")
            text = open(report).read()
            paths = re.findall(r"^(Startpoint:.*?^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)\n)", text,
                               re.M | re.S)
            if not paths or len(paths) != text.count("Startpoint:"):
                sys.exit(f"path_excerpts: paths of {report} not read")
            blocks = [block for block, _ in paths]
            slacks = [float(slack) for _, slack in paths]
            worst = slacks.index(min(slacks))
            name = f"{mode}_{corner}_{check}.txt"
            with open(os.path.join(target, name), "w") as handle:
                handle.write(f"worst {check} path of {run}, {mode} mode, {corner}; written by "
                             f"scripts/path_excerpts.py from the sign-off command's {check}.rpt\n\n")
                handle.write(blocks[worst])
            endpoint = re.search(r"^Endpoint: (\S+)", blocks[worst], re.M).group(1)
            summary.append(f"{mode:5s} {corner:16s} {check:5s} {slacks[worst]:+.3f}  {endpoint}")
with open(os.path.join(target, "summary.txt"), "w") as handle:
    handle.write(f"worst path by mode, corner and check, {run} (ns); written by scripts/path_excerpts.py\n\n")
    handle.write("\n".join(summary) + "\n")
print("\n".join(summary))
