#!/usr/bin/env bash
# Runs every landing check in turn, goes on past a failure, and ends with a pass/fail count.
# The earlier releases' sources, made from rtl/ (release 1.6) by reverse patches; the bench, coverage
# and mutants on release 1.6's RTL, and the order of its crossings; release 1.0's full outline to
# placement and its equivalence with release 1.0's RTL; the ECO on release 1.0's layout and the
# patched netlist's equivalence with release 1.1's RTL; the short outline, placed from the ECO's
# layout, to placement; the speed grade, the low-power layout and A0 to placement with their
# equivalence proofs; A0 to its routed layout, and A1's metal-only patch of release 1.4 on it, proved
# before routing and then routed; the compact outline to placement with its equivalence proof and
# early checks.
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
CONFIG=signoff/tone_extractor_compact.toml
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

verdict() {
    local log=$1
    tail -1 "$log"
    grep -q '^SIGNOFF \(PARTIAL\|OPEN\|PASS\)' "$log"
}

function_checks() {
    signoff run $CONFIG --only lock,design,bench,coverage,mutants -j 8 --out $BUILD/signoff/ci_function \
        > $BUILD/ci_function.log 2>&1
    grep -E '^(PASS|FAIL|ERROR|OPEN|N/A) ' $BUILD/ci_function.log
    verdict $BUILD/ci_function.log
}

early_checks() {
    local outline=$1
    signoff run signoff/$outline.toml --early $BUILD/$outline/place.def -j 8 --out $BUILD/signoff/ci_early_$outline \
        > $BUILD/ci_early_$outline.log 2>&1
    grep -E '^(PASS|FAIL|ERROR|OPEN|N/A) ' $BUILD/ci_early_$outline.log
    verdict $BUILD/ci_early_$outline.log
}

mkdir -p $BUILD
step model python3 -m model check
step sources make release-1.1-src release-1.0-src
step function function_checks
step crossing-order make DESIGN=tone_extractor_compact check-crossing-order
step flow make ci-flow
step equivalence make equiv EQUIV_NETLIST=$BUILD/tone_extractor/place.v EQUIV_NAME=place
step early early_checks tone_extractor
step eco make eco-final
step eco-equivalence make equiv DESIGN=tone_extractor_eco RTL_LIST=$BUILD/release_1_1/src/files.f \
    EQUIV_NETLIST=$BUILD/tone_extractor_eco/patched.v EQUIV_NAME=patched
step short-flow make short-ci-flow
step short-early early_checks tone_extractor_short
step fast-flow make DESIGN=tone_extractor_fast ci-flow
step fast-equivalence make equiv DESIGN=tone_extractor_fast EQUIV_NETLIST=$BUILD/tone_extractor_fast/place.v EQUIV_NAME=place
step fast-early early_checks tone_extractor_fast
step lp-flow make DESIGN=tone_extractor_lp ci-flow
step lp-equivalence make equiv DESIGN=tone_extractor_lp EQUIV_NETLIST=$BUILD/tone_extractor_lp/place.v EQUIV_NAME=place
step lp-early early_checks tone_extractor_lp
step a0-flow make DESIGN=tone_extractor_a0 ci-flow
step a0-equivalence make equiv DESIGN=tone_extractor_a0 EQUIV_NETLIST=$BUILD/tone_extractor_a0/place.v EQUIV_NAME=place
step a0-early early_checks tone_extractor_a0
step a1-patch make DESIGN=tone_extractor_a1 $BUILD/tone_extractor_a1/patched.proof
step a1-route make DESIGN=tone_extractor_a1 $BUILD/tone_extractor_a1/final.odb
step compact-flow make DESIGN=tone_extractor_compact ci-flow
step compact-equivalence make equiv DESIGN=tone_extractor_compact EQUIV_NETLIST=$BUILD/tone_extractor_compact/place.v \
    EQUIV_NAME=place
step compact-early early_checks tone_extractor_compact

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
