#!/bin/bash
# Sign-off of every level from the committed sources
# Usage: scripts/signoff_all.sh THREADS LOG_DIR CORES [release]
# Levels: the tile and the subsystem that holds it in all eight places. Steps
# that need no result of each other run side by side; each runs even when an
# earlier one failed, unless it needs that step's results.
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
# At most two subsystem runs go at once: four of them and the own checks
# overran 47 GB.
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
# The memory sampler runs to the end, so it is left out.
wait_all() {
    local status=0
    for job in $(jobs -p); do
        [ "$job" = "${memory_job:-}" ] && continue
        wait "$job" || status=1
    done
    return $status
}

[ -n "$release" ] && : > "$logs/release.tsv" && rm -rf build/signoff_release

# Note the memory in use every 30 s, for the peak that the summary gives
( while sleep 30; do free -m | awk '/^Mem:/ {print $3}'; done ) > "$logs/memory_used_mb.txt" &
memory_job=$!

# The tile, then the subsystem on the tile's views
tile_built=0
top_built=0
if run_step layout-tile make THREADS="$threads" kit layout-tile views-tile; then
    tile_built=1
    run_step layout-top make THREADS="$threads" layout-top && top_built=1
else
    skip_step layout-top "the tile did not build"
fi
if [ $top_built = 1 ]; then
    run_step views make THREADS="$threads" views
else
    skip_step views "the top did not build"
fi

# Sign off the tile, with its release run beside it
run_cores=$cores
[ -n "$release" ] && run_cores=$half
if [ $tile_built = 1 ]; then
    run_step signoff-tile signoff run signoff/link_tile.toml --record -j "$run_cores" &
    [ -n "$release" ] && release_step link_tile signoff/link_tile.toml "$run_cores" &
else
    skip_step signoff-tile "the tile did not build"
fi

# The project's own checks and their broken twins meanwhile, one at a time
if [ $top_built = 1 ]; then
    for target in floorplan-check floorplan-check-broken floorplan-check-top floorplan-check-top-broken \
            scan-shift scan-shift-broken scan-shift-top scan-shift-top-broken \
            xprop xprop-broken flat-timing flat-timing-broken vt-mix vt-mix-broken \
            clock-report clock-report-broken pin-check pin-check-top pin-check-broken \
            spare-check spare-check-top spare-check-broken spare-trial spare-trial-broken \
            revision-report revision-report-broken clock-skew-tile-broken view-corners view-corners-broken; do
        run_step "$target" make THREADS=2 "$target"
    done
else
    skip_step own-checks "the layouts did not build"
fi
wait_all

# Then the subsystem, which reads its tile's run; with the release run, two at half the cores
top_cores=$cores
[ -n "$release" ] && top_cores=$half
if [ $top_built = 1 ]; then
    run_step signoff-top signoff run signoff/link_subsystem.toml --record -j "$top_cores" &
    [ -n "$release" ] && release_step link_subsystem signoff/link_subsystem.toml "$half" &
else
    skip_step signoff-top "the subsystem did not build"
fi
wait_all

# The own drop estimate reads the subsystem's run
if [ $top_built = 1 ]; then
    for target in top-drop top-drop-broken; do
        run_step "$target" make THREADS=2 "$target"
    done
fi

# Summarize
kill "$memory_job" 2>/dev/null
wait "$memory_job" 2>/dev/null
echo "signoff_all: peak memory in use $(sort -n "$logs/memory_used_mb.txt" | tail -1) MB of $(free -m | awk '/^Mem:/ {print $2}') MB; $(( SECONDS / 60 )) min in all"
summary_options=()
[ -n "$release" ] && summary_options=(--release "$logs/release.tsv")
# Both levels may stand open on the targets that signoff/pending lists
python3 scripts/signoff_summary.py --steps "$status_file" --runs build/signoff --reports build/reports \
    --known-open link_tile link_subsystem "${summary_options[@]}" --out "$logs/summary.txt"
summary_status=$?
cat "$logs/summary.txt" 2>/dev/null
failed=$(grep -c -v -P '\tPASS\t' "$status_file")
if [ "$failed" -ne 0 ] || [ $summary_status -ne 0 ]; then
    echo "signoff_all: FAIL: $failed steps failed; summary in $logs/summary.txt"
    exit 1
fi
echo "signoff_all: PASS: every step passed; summary in $logs/summary.txt"
