#!/usr/bin/env bash
# every check of a landing, in order; one line per check and a closing count
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${SIGNOFF_THREADS:-8}"
function_checks="${FUNCTION_CHECKS:-lock,design,bench,mutants}"
passed=0
failed=0
failures=()

step() {
    local name="$1"
    shift
    local log="build/ci/$name.log"
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "   pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/   | /'
    fi
}

mkdir -p build/ci

step sensor_views make check-sensor
step function signoff run signoff/wre_chip.toml -j "$threads" --only "$function_checks" --out build/signoff/ci_function
step flow make THREADS=4 ci-flow
step early signoff run signoff/wre_chip.toml -j "$threads" --early build/wre_chip/4_place.odb --out build/signoff/ci_early

for name in function early; do
    report="build/signoff/ci_$name/report.json"
    [ -f "$report" ] && python3 -c "import json,sys; r=json.load(open(sys.argv[1])); print('$name verdict:', r.get('verdict'))" "$report"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
