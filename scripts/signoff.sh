#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
OUTLINES=${OUTLINES:?}
TRIALS=${TRIALS:-}
RELEASE_OUTLINE=${RELEASE_OUTLINE:-}
LAYOUT_CHAINS=${LAYOUT_CHAINS:?}
LAYOUT_GOALS=${LAYOUT_GOALS:-final views}
LAYOUT_FINAL_ONLY=${LAYOUT_FINAL_ONLY:-}
CHAIN_JOBS=${CHAIN_JOBS:-3}
LOG_DIR=$BUILD/logs
STEPS_LOG=$LOG_DIR/steps.log
FAILED_LIST=$LOG_DIR/failed.txt

# TIMED STEPS
# Chains run in subshells, so a failed step is written to a file rather than kept in a variable.
stamp() {
    echo "== $(date '+%Y-%m-%d %H:%M:%S') $*" | tee -a "$STEPS_LOG"
}

step() {
    local name=$1 start=$SECONDS
    shift
    stamp "start $name"
    if "$@"; then
        stamp "end $name: pass ($((SECONDS - start)) s)"
    else
        stamp "end $name: FAIL ($((SECONDS - start)) s)"
        echo "$name" >> "$FAILED_LIST"
        return 1
    fi
}

# LAYOUTS
# Each layout's make output goes to its own log, since chains run side by side. A chain stops at its
# first failure, because every later layout in it starts from the failed one.
build_layout() {
    local layout=$1 goals=$LAYOUT_GOALS
    [[ " $LAYOUT_FINAL_ONLY " == *" $layout "* ]] && goals=final
    make DESIGN="$layout" $goals > "$LOG_DIR/$layout.log" 2>&1 \
        || { tail -30 "$LOG_DIR/$layout.log" | sed "s/^/$layout: /"; return 1; }
}

run_chain() {
    while [ $# -gt 0 ]; do
        if ! step "layout $1" build_layout "$1"; then
            [ $# -gt 1 ] && stamp "not built after $1 failed: ${*:2}"
            return 1
        fi
        shift
    done
}

layouts() {
    local jobs=$1 chain running=0 status=0
    for chain in $LAYOUT_CHAINS; do
        if [ "$running" -ge "$jobs" ]; then
            wait -n || status=1
            running=$((running - 1))
        fi
        run_chain ${chain//,/ } &
        running=$((running + 1))
    done
    while [ "$running" -gt 0 ]; do
        wait -n || status=1
        running=$((running - 1))
    done
    return $status
}

# SIGN-OFF RUNS
frozen_check() {
    signoff run "signoff/$1.toml" --only frozen --out "$BUILD/signoff/$1"
}

# RUN
mode=${1:-signoff}
case $mode in
signoff|layouts) ;;
*) echo "unknown mode $mode (signoff or layouts)"; exit 2 ;;
esac

mkdir -p "$LOG_DIR"
: > "$STEPS_LOG"
: > "$FAILED_LIST"
start=$SECONDS
stamp "start make $mode"

case $mode in
layouts)
    step layouts layouts "$CHAIN_JOBS"
    ;;
signoff)
    # A copy that could not be made would be tried again by every layout that reads it, so after a
    # failure here the chains go one at a time.
    chain_jobs=$CHAIN_JOBS
    step sources make release-src || chain_jobs=1
    step layouts layouts "$chain_jobs"
    step digests make digests
    for trial in $TRIALS; do
        step "frozen check of $trial" frozen_check "$trial"
    done
    for outline in $OUTLINES; do
        step "sign-off of $outline" signoff run "signoff/$outline.toml" --record
    done
    for outline in $OUTLINES; do
        step "checks of $outline" make DESIGN="$outline" checks
    done
    if [ -n "$RELEASE_OUTLINE" ]; then
        step "release sign-off of $RELEASE_OUTLINE" signoff run "signoff/$RELEASE_OUTLINE.toml" --release
    fi
    ;;
esac

if [ -s "$FAILED_LIST" ]; then
    stamp "end make $mode: FAIL ($((SECONDS - start)) s), failed steps:"
    sed 's/^/  /' "$FAILED_LIST"
    exit 1
fi
stamp "end make $mode: pass ($((SECONDS - start)) s)"
