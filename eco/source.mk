# The ECO's sources are a copy of the release's design files with every
# eco/*.patch applied, which leaves the frozen RTL and scripts as they are.
ECO_SOURCE := build/eco/source
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_TRACKED := rtl tb tests model views constraints scripts flow design.json Makefile

# The copy's design file names the copy's files, and adds the output path run
# with the slope and offset that the patched output_link holds as parameter
# defaults, so that the bench reads them from the RTL alone. It names them
# from the project's root, so a link from the copy's build folder to the
# root's lets the copy's own scripts, which run inside the copy, find them.
define eco_design
import json, re, sys

source = sys.argv[1]
path = source + "/design.json"
design = json.load(open(path))
rtl = open(source + "/rtl/output_link.sv").read()


def default(name):
    match = re.search(r"parameter\s+int\s+" + name + r"\s*=\s*(-?\d+)", rtl)
    if not match:
        sys.exit("eco-source: rtl/output_link.sv sets no default for " + name)
    return match.group(1)


def inside(names):
    return [source + "/" + name for name in names or []]


design["files"] = inside(design["files"])
design["inc"] = inside(design["inc"])
design["model"] = source + "/" + design["model"]
design["flow"]["config"] = source + "/" + design["flow"]["config"]
design["flow"]["sdc"] = inside(design["flow"]["sdc"])
bench = design["bench"]
bench["files"] = inside(bench["files"])
bench["inc"] = inside(bench["inc"])
bench["data"] = inside(bench["data"])
bench["defines"] = {"CASE_FOLDER": json.dumps(bench["data"][0])}
bench["plusargs"].append("+test=output_path +calibration_slope=%s +calibration_offset=%s"
                         % (default("CALIBRATION_SLOPE"), default("CALIBRATION_OFFSET")))
with open(path, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
endef

# reruns when the content of a tracked file, a patch or this file changes
.PHONY: eco-source
eco-source: export ECO_DESIGN = $(eco_design)
eco-source:
	@files=$$(git ls-files $(ECO_TRACKED)) && [ -n "$$files" ] || { echo "eco-source: git lists no design files"; exit 1; }; \
	inputs=$$(sha256sum $$files $(ECO_PATCHES) eco/source.mk eco/eco.mk) || { echo "eco-source: missing input"; exit 1; }; \
	hash=$$(printf '%s\n' "$$inputs" | sha256sum | cut -c1-64); \
	if [ -f $(ECO_SOURCE)/design.json ] && [ "$$(cat $(ECO_SOURCE).hash 2>/dev/null)" = "$$hash" ]; then \
		echo "eco-source: up to date"; \
	else \
		echo "eco-source: copying and patching"; \
		rm -rf $(ECO_SOURCE) $(ECO_SOURCE).hash; \
		mkdir -p $(ECO_SOURCE); \
		printf '%s\n' $$files eco/source.mk eco/eco.mk | tar -cf - -T - | tar -xf - -C $(ECO_SOURCE) || exit 1; \
		for patch in $(ECO_PATCHES); do \
			echo "eco-source: $$patch"; \
			patch -p1 -s -d $(ECO_SOURCE) --batch --fuzz=0 --no-backup-if-mismatch < $$patch \
				|| { echo "eco-source: $$patch does not apply"; exit 1; }; \
		done; \
		python3 -c "$$ECO_DESIGN" $(ECO_SOURCE) || exit 1; \
		ln -s ../.. $(ECO_SOURCE)/build || exit 1; \
		echo "$$hash" > $(ECO_SOURCE).hash; \
	fi
