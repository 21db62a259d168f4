#!/usr/bin/env bash
# the whole sign-off of wre_chip: the flow to GDS, the sign-off command and
# the checks that it leaves to the project; one line per step and a count
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
passed=0
failed=0

step() {
    local name="$1"
    shift
    local log="build/signoff_steps/$name.log"
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "   pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
        tail -n 15 "$log" | sed 's/^/   | /'
    fi
}

mkdir -p build/signoff_steps

step sensor_views make check-sensor
step flow make THREADS="$threads" final
step gds make THREADS="$threads" gds
step views make THREADS="$threads" views
step signoff signoff run signoff/wre_chip.toml -j "$threads" --out build/signoff/wre_chip
step floorplan make check-floorplan-final
step taps make check-taps
step raster_window make check-raster-window
step scan_shift make scan-shift
step reset_x make check-reset-x
step latency make check-latency

report=build/signoff/wre_chip/report.json
if [ -f "$report" ]; then
    python3 -c "import json,sys; print('signoff verdict:', json.load(open(sys.argv[1])).get('verdict'))" "$report"
fi
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
