#!/usr/bin/env bash
# every check of a landing; one line per check and a closing count
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${SIGNOFF_THREADS:-8}"
# mutants rerun the bench for each of 50 mutants, so make signoff runs them
# and CI does not
function_checks="${FUNCTION_CHECKS:-lock,design,bench,coverage}"

# each step leaves its verdict in build/ci/NAME.status, so steps may run
# in the background
step() {
    local name="$1"
    shift
    local log="build/ci/$name.log"
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        echo pass >"build/ci/$name.status"
        echo "== $name: $* -> pass ($((SECONDS - start)) s)"
    else
        echo fail >"build/ci/$name.status"
        echo "== $name: $* -> FAIL ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/   | /'
    fi
}

rm -rf build/ci
mkdir -p build/ci

step sensor_views make check-sensor
step pad_doc make check-pad-doc
step host_crossing make check-host-crossing

# the function checks, the SRAM reset bench and the flow share nothing, so they run side by side
step function signoff run signoff/wre_chip.toml -j "$threads" --only "$function_checks" --out build/signoff/ci_function &
step sram_reset make THREADS=2 check-sram-reset &
step flow make THREADS=4 ci-flow &
wait

step reset_paths make THREADS=4 check-reset-paths-netlist
step early signoff run signoff/wre_chip.toml -j "$threads" --early build/wre_chip/4_place.odb --out build/signoff/ci_early

for name in function early; do
    report="build/signoff/ci_$name/report.json"
    [ -f "$report" ] && python3 -c "import json,sys; r=json.load(open(sys.argv[1])); print('$name verdict:', r.get('verdict'))" "$report"
done
passed=$(grep -l '^pass$' build/ci/*.status | wc -l)
failed=$(grep -L '^pass$' build/ci/*.status | wc -l)
echo "ci: $passed passed, $failed failed"
[ "$passed" -eq 8 ] && [ "$failed" -eq 0 ]
