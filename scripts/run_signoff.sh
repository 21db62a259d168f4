#!/usr/bin/env bash
# the whole sign-off of wre_chip and of its fine delay stage ECO: the flow to
# GDS, the ECO on its routed database, the sign-off command on both
# configurations and the checks that it leaves to the project; one line per
# step and a count
set -uo pipefail
cd "$(dirname "$0")/.."

# every make gets its flow's thread count, which is part of the stages'
# hashes, so that no check rebuilds a stage. The release's sign-off and the
# ECO run side by side, each at its own count.
threads="${THREADS:-8}"
eco_threads="${ECO_THREADS:-8}"
build="${BUILD:-build/wre_chip}"
eco_build="${ECO_BUILD:-build/wre_chip_eco1}"
eco_source=build/eco/source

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

# the ECO, from the release's routed database
# The copy's own Makefile and scripts run the checks that the patches change.
# Stages of the release are taken as made, so that no check rebuilds them.
eco_check() {
    make -C "$eco_source" -o final -o place -o synth THREADS="$eco_threads" BUILD="$(realpath -m "$eco_build")" \
        SIGNOFF_OUT="$(realpath -m build/signoff/wre_chip_eco1)" "$@"
}
eco() {
    step eco_flow make BUILD="$build" ECO_BUILD="$eco_build" THREADS="$eco_threads" -o final eco1
    step eco_frozen_table bash -c "make ECO_BUILD=$eco_build eco1-frozen-table && git diff --exit-code signoff/wre_chip_eco1.frozen.toml"
    step eco_signoff signoff run signoff/wre_chip_eco1.toml -D build="$eco_build" -D base="$build" -j "$eco_threads" \
        --out build/signoff/wre_chip_eco1
    step eco_taps eco_check check-taps REPORT_DIR="$(realpath -m "$eco_build")/checks"
    step eco_raster_window eco_check check-raster-window REPORT_DIR="$(realpath -m "$eco_build")/checks"
    step eco_floorplan eco_check check-floorplan-final
    step eco_io_timing eco_check io-timing
    step eco_scan_shift eco_check scan-shift SCAN_ODB="$(realpath -m "$eco_build")/6_final.odb"
    step eco_reset_x bash -c "cd $eco_source && python3 scripts/check_reset_x.py --out $(realpath -m "$eco_build")/verif/reset_x"
    # output_path and reset_cycles take 334 to 423 s a run on the ECO's routed netlist with eight side
    # by side (gatesim-02), over the default limit of 300 s
    step eco_gatesim eco_check check-gatesim GATESIM_WORK="$(realpath -m "$eco_build")/gatesim_work" \
        GATESIM_ARGS="--timeout 900"
    step eco_check_views eco_check check-views
    step eco_sensor_arcs eco_check sensor-arcs SENSOR_ARCS_DIR="$(realpath -m "$eco_build")/reports/sensor_arcs"
    step eco_latency bash -c "cd $eco_source && python3 scripts/check_update_latency.py --out $(realpath -m "$eco_build")/verif/update_latency"
    # the copy has no signoff/ folder, so the IR limit comes from here
    step eco_ir eco_check check-ir IR_OUT="$(realpath -m "$eco_build")/ir" \
        IR_LIMIT_PCT="$(sed -n 's/^ir_drop_pct *= *//p' signoff/wre_chip.limits.toml)"
    step eco_power eco_check power POWER_OUT="$(realpath -m "$eco_build")/power"
}
eco &

step gds make BUILD="$build" THREADS="$threads" gds
step views make BUILD="$build" THREADS="$threads" views
step check_views make BUILD="$build" THREADS="$threads" check-views
step pad_doc make check-pad-doc
step signoff signoff run signoff/wre_chip.toml -D build="$build" -j "$threads" --out build/signoff/wre_chip
step floorplan make BUILD="$build" THREADS="$threads" check-floorplan-final
step taps make BUILD="$build" THREADS="$threads" check-taps
step raster_window make BUILD="$build" THREADS="$threads" check-raster-window
step sensor_arcs make BUILD="$build" THREADS="$threads" sensor-arcs
step io_timing make BUILD="$build" THREADS="$threads" io-timing
step scan_shift make BUILD="$build" THREADS="$threads" scan-shift
step reset_x make BUILD="$build" THREADS="$threads" check-reset-x
step latency make BUILD="$build" THREADS="$threads" check-latency
step ir make BUILD="$build" THREADS="$threads" check-ir
step power make BUILD="$build" THREADS="$threads" power
step gatesim make BUILD="$build" THREADS="$threads" check-gatesim
wait

for name in wre_chip wre_chip_eco1; do
    report="build/signoff/$name/report.json"
    if [ -f "$report" ]; then
        python3 -c "import json,sys; print('$name verdict:', json.load(open(sys.argv[1])).get('verdict'))" "$report"
    fi
done
passed=$(grep -l '^pass$' build/signoff_steps/*.status | wc -l)
failed=$(grep -L '^pass$' build/signoff_steps/*.status | wc -l)
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
