#!/usr/bin/env bash
# the whole sign-off of wre_chip: the flow to GDS, the sign-off command and
# the checks that it leaves to the project; one line per step and a count
set -uo pipefail
cd "$(dirname "$0")/.."

# every make gets its flow's thread count, which is part of the stages'
# hashes, so that no check rebuilds a stage
threads="${THREADS:-8}"
build="${BUILD:-build/wre_chip}"

# each step leaves its verdict in build/signoff_steps/NAME.status
step() {
    local name="$1"
    shift
    local log="build/signoff_steps/$name.log"
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        echo pass >"build/signoff_steps/$name.status"
        echo "== $name: $* -> pass ($((SECONDS - start)) s)"
    else
        echo fail >"build/signoff_steps/$name.status"
        echo "== $name: $* -> FAIL ($((SECONDS - start)) s), last lines of $log:"
        tail -n 15 "$log" | sed 's/^/   | /'
    fi
}

rm -rf build/signoff_steps
mkdir -p build/signoff_steps

step sensor_views make check-sensor
step flow make BUILD="$build" THREADS="$threads" final

# the gate-level runs and the netlist checks need no sign-off extraction, so
# they run beside the sign-off command on cores of their own. output_path and
# reset_cycles took 334 to 423 s a run on the routed netlist of release 1.2
# (gatesim-02), and the release 2.0 line has three times the stand-in cells.
{
    step gatesim make BUILD="$build" THREADS="$threads" check-gatesim GATESIM_JOBS=3 GATESIM_THREADS=2 \
        GATESIM_ARGS="--timeout 1800"
    step scan_shift make BUILD="$build" THREADS="$threads" scan-shift
    step reset_x make BUILD="$build" THREADS="$threads" check-reset-x
    step reset_x_netlist make BUILD="$build" THREADS="$threads" check-reset-x-netlist
    step latency make BUILD="$build" THREADS="$threads" check-latency
    step host_crossing make BUILD="$build" THREADS="$threads" check-host-crossing
    step sram_reset make BUILD="$build" THREADS="$threads" check-sram-reset
} &

step gds make BUILD="$build" THREADS="$threads" gds
step topmetal2 make BUILD="$build" THREADS="$threads" check-topmetal2
step views make BUILD="$build" THREADS="$threads" views
step check_views make BUILD="$build" THREADS="$threads" check-views
step spares make BUILD="$build" THREADS="$threads" check-spares
step pad_doc make check-pad-doc
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures
step signoff signoff run signoff/wre_chip.toml -D build="$build" -j "$threads" --out build/signoff/wre_chip ${SIGNOFF_ARGS:-}
step floorplan make BUILD="$build" THREADS="$threads" check-floorplan-final
step columns make BUILD="$build" THREADS="$threads" check-columns
step taps make BUILD="$build" THREADS="$threads" check-taps
step raster_window make BUILD="$build" THREADS="$threads" check-raster-window
step raster_codes make BUILD="$build" THREADS="$threads" raster-codes
step sensor_arcs make BUILD="$build" THREADS="$threads" sensor-arcs
step io_timing make BUILD="$build" THREADS="$threads" io-timing
step reset_paths make BUILD="$build" THREADS="$threads" check-reset-paths
step ir make BUILD="$build" THREADS="$threads" check-ir
step power make BUILD="$build" THREADS="$threads" power
wait

report=build/signoff/wre_chip/report.json
if [ -f "$report" ]; then
    python3 -c "import json,sys; print('wre_chip verdict:', json.load(open(sys.argv[1])).get('verdict'))" "$report"
fi
passed=$(grep -l '^pass$' build/signoff_steps/*.status | wc -l)
failed=$(grep -L '^pass$' build/signoff_steps/*.status | wc -l)
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
