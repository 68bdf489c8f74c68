#!/bin/bash
# Sign-off of every level from the committed sources
# Usage: scripts/signoff_all.sh THREADS LOG_DIR CORES [release]
# Levels: the frozen tile and subsystem, and the ECO tile and the subsystem
# that holds it. Steps that need no result of each other run side by side; each
# runs even when an earlier one failed, unless it needs that step's results.
# With 'release', every level also gets a run with the release bars, into
# build/signoff_release/NAME; its verdict is recorded, and it fails no step.
# The summary at the end gives every step's status and every verdict.
# Every layout runs at THREADS, so that it repeats exactly; the sign-off runs
# share CORES.
set -uo pipefail
threads=$1
logs=$2
cores=$3
release=${4:-}
mkdir -p "$logs"
status_file=$logs/steps.tsv
: > "$status_file"
# Half the cores for each of two runs side by side, a quarter for four
half=$(( cores > 1 ? cores / 2 : 1 ))
quarter=$(( cores > 3 ? cores / 4 : 1 ))

# run_step NAME COMMAND...: run one step, log it and note its status
run_step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "signoff_all: $name: $*"
    "$@" > "$logs/$name.log" 2>&1
    local status=$?
    local minutes=$(( (SECONDS - start + 30) / 60 ))
    if [ $status -eq 0 ]; then
        printf '%s\tPASS\t%s\n' "$name" "$minutes" >> "$status_file"
        echo "signoff_all: $name: PASS ($minutes min)"
    else
        printf '%s\tFAIL\t%s\n' "$name" "$minutes" >> "$status_file"
        echo "signoff_all: $name: FAIL ($minutes min), log $logs/$name.log"
        tail -5 "$logs/$name.log" | sed 's/^/    /'
    fi
    return $status
}

# release_step NAME CONFIG CORES: a run with the release bars; its verdict is only recorded
release_step() {
    local name=$1 config=$2 cores=$3
    local start=$SECONDS
    echo "signoff_all: release-$name: signoff run $config --release"
    signoff run "$config" --release -j "$cores" --out "build/signoff_release/$name" > "$logs/release-$name.log" 2>&1
    local status=$?
    local minutes=$(( (SECONDS - start + 30) / 60 ))
    local verdict
    verdict=$(grep -o "^SIGNOFF [A-Z]*" "$logs/release-$name.log" | tail -1)
    printf '%s\t%s\t%s\t%s\n' "$name" "${verdict:-no verdict}" "$status" "$minutes" >> "$logs/release.tsv"
    echo "signoff_all: release-$name: ${verdict:-no verdict} ($minutes min)"
}

# skip_step NAME REASON: note a step that could not start
skip_step() {
    printf '%s\tFAIL\t0\t%s\n' "$1" "$2" >> "$status_file"
    echo "signoff_all: $1: FAIL, not run: $2"
}

# wait_all: wait for every background step and report whether all passed
wait_all() {
    local status=0
    for job in $(jobs -p); do
        wait "$job" || status=1
    done
    return $status
}

[ -n "$release" ] && : > "$logs/release.tsv" && rm -rf build/signoff_release

# The frozen tile, then the frozen top and the ECO tile side by side
tile_built=0
top_built=0
eco_built=0
if run_step layout-tile make THREADS="$threads" kit layout-tile views-tile; then
    tile_built=1
    run_step layout-top make THREADS="$threads" layout-top &
    top_job=$!
    run_step layout-tile-eco make THREADS="$threads" eco-src layout-tile-eco views-tile-eco &
    eco_job=$!
    wait $top_job && top_built=1
    wait $eco_job && eco_built=1
else
    skip_step layout-top "the tile did not build"
    skip_step layout-tile-eco "the tile did not build"
fi

# The subsystem with the ECO tile, and the hand-off views of every level
top_eco_built=0
if [ $top_built = 1 ] && [ $eco_built = 1 ]; then
    run_step layout-top-eco make THREADS="$threads" layout-top-eco && top_eco_built=1
else
    skip_step layout-top-eco "the top or the ECO tile did not build"
fi
if [ $top_built = 1 ]; then
    run_step views make THREADS="$threads" views
else
    skip_step views "the top did not build"
fi

# Sign off both tiles side by side (with release runs, four at once)
run_cores=$half
[ -n "$release" ] && run_cores=$quarter
if [ $tile_built = 1 ]; then
    run_step signoff-tile signoff run signoff/link_tile.toml --record -j "$run_cores" &
    [ -n "$release" ] && release_step link_tile signoff/link_tile.toml "$run_cores" &
else
    skip_step signoff-tile "the tile did not build"
fi
if [ $eco_built = 1 ]; then
    run_step signoff-tile-eco signoff run signoff/link_tile_eco.toml --record -j "$run_cores" &
    [ -n "$release" ] && release_step link_tile_eco signoff/link_tile_eco.toml "$run_cores" &
else
    skip_step signoff-tile-eco "the ECO tile did not build"
fi
wait_all

# Then both subsystems, which read their tile's run
if [ $top_built = 1 ]; then
    run_step signoff-top signoff run signoff/link_subsystem.toml --record -j "$run_cores" &
    [ -n "$release" ] && release_step link_subsystem signoff/link_subsystem.toml "$run_cores" &
else
    skip_step signoff-top "the top did not build"
fi
if [ $top_eco_built = 1 ]; then
    run_step signoff-top-eco signoff run signoff/link_subsystem_eco.toml --record -j "$run_cores" &
    [ -n "$release" ] && release_step link_subsystem_eco signoff/link_subsystem_eco.toml "$run_cores" &
else
    skip_step signoff-top-eco "the subsystem with the ECO tile did not build"
fi

# The project's own checks and their broken twins meanwhile, one at a time
if [ $top_built = 1 ]; then
    for target in floorplan-check floorplan-check-broken floorplan-check-top floorplan-check-top-broken \
            scan-shift scan-shift-broken scan-shift-top scan-shift-top-broken \
            xprop xprop-broken flat-timing flat-timing-broken vt-mix vt-mix-broken \
            clock-report clock-report-broken; do
        run_step "$target" make THREADS=2 "$target"
    done
else
    skip_step own-checks "the layouts did not build"
fi
if [ $top_eco_built = 1 ]; then
    for target in eco-equiv-broken eco-lef-check-broken eco-lane-check-broken eco-top-chains-broken flat-timing-eco scan-shift-eco scan-shift-top-eco xprop-eco; do
        run_step "$target" make THREADS=2 "$target"
    done
else
    skip_step own-checks-eco "the ECO levels did not build"
fi
wait_all

# The own drop estimates read the subsystems' runs
if [ $top_built = 1 ]; then
    for target in top-drop top-drop-broken; do
        run_step "$target" make THREADS=2 "$target"
    done
fi
[ $top_eco_built = 1 ] && run_step top-drop-eco make THREADS=2 top-drop-eco

# Summarize
summary_options=()
[ -n "$release" ] && summary_options=(--release "$logs/release.tsv")
python3 scripts/signoff_summary.py --steps "$status_file" --runs build/signoff --reports build/reports \
    "${summary_options[@]}" --out "$logs/summary.txt"
summary_status=$?
cat "$logs/summary.txt" 2>/dev/null
failed=$(grep -c -v -P '\tPASS\t' "$status_file")
if [ "$failed" -ne 0 ] || [ $summary_status -ne 0 ]; then
    echo "signoff_all: FAIL: $failed steps failed; summary in $logs/summary.txt"
    exit 1
fi
echo "signoff_all: PASS: every step passed; summary in $logs/summary.txt"
