#!/bin/bash
# Sign-off of every level from the committed sources
# Usage: scripts/signoff_all.sh THREADS LOG_DIR
# Each step runs even when an earlier one failed, unless it needs that step's
# results; the summary at the end gives every step's status and both verdicts.
set -uo pipefail
threads=$1
logs=$2
mkdir -p "$logs"
status_file=$logs/steps.tsv
: > "$status_file"
failed=0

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
        failed=$((failed + 1))
    fi
    return $status
}

# skip_step NAME REASON: note a step that could not start
skip_step() {
    printf '%s\tFAIL\t0\t%s\n' "$1" "$2" >> "$status_file"
    echo "signoff_all: $1: FAIL, not run: $2"
    failed=$((failed + 1))
}

# Build every level to GDS and views
if run_step layout-tile make THREADS="$threads" kit layout-tile views-tile; then
    tile_built=1
else
    tile_built=0
fi
if [ $tile_built = 1 ] && run_step layout-top make THREADS="$threads" layout-top; then
    top_built=1
else
    top_built=0
    [ $tile_built = 1 ] || skip_step layout-top "the tile did not build"
fi

# Collect the hand-off views of both levels
if [ $top_built = 1 ]; then
    run_step views make THREADS="$threads" views
else
    skip_step views "the top did not build"
fi

# Sign off the tile, then the top, which reads the tile's run
if [ $tile_built = 1 ]; then
    run_step signoff-tile signoff run signoff/link_tile.toml --record -j "$threads"
else
    skip_step signoff-tile "the tile did not build"
fi
if [ $top_built = 1 ]; then
    run_step signoff-top signoff run signoff/link_subsystem.toml --record -j "$threads"
else
    skip_step signoff-top "the top did not build"
fi

# Run the project's own checks and their broken twins
if [ $top_built = 1 ]; then
    for target in floorplan-check floorplan-check-broken floorplan-check-top floorplan-check-top-broken \
            scan-shift scan-shift-broken scan-shift-top scan-shift-top-broken \
            xprop xprop-broken flat-timing flat-timing-broken vt-mix vt-mix-broken \
            clock-report clock-report-broken top-drop top-drop-broken; do
        run_step "$target" make THREADS="$threads" "$target"
    done
else
    skip_step own-checks "the layouts did not build"
fi

# Summarize
python3 scripts/signoff_summary.py --steps "$status_file" --runs build/signoff --reports build/reports \
    --out "$logs/summary.txt"
summary_status=$?
cat "$logs/summary.txt" 2>/dev/null
if [ $failed -ne 0 ] || [ $summary_status -ne 0 ]; then
    echo "signoff_all: FAIL: $failed steps failed; summary in $logs/summary.txt"
    exit 1
fi
echo "signoff_all: PASS: every step passed; summary in $logs/summary.txt"
