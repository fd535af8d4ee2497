#!/usr/bin/env bash
# Checks run on every landing, in chains that run side by side, with a count of passes and failures at the end.
set -u
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build}
logs=$build/ci
state=$logs/chains
rm -rf "$state"
mkdir -p "$state"

# One step
# Its line is printed as it ends and kept in its chain's results, together with the log's tail
# of a failure, which the summary prints because the chains' output interleaves. A chain whose
# shared prerequisites failed runs none of its steps, because they would make them again side
# by side with the other chains.
chain=shared
blocked=

step() {
    local name=$1
    shift
    local log=$logs/$name.log
    local start=$SECONDS
    local status=FAIL
    local line
    if [ -n "$blocked" ]; then
        status=SKIP
        line=$(printf 'SKIP  %-24s     -    (not run, since %s failed)' "$name" "$blocked")
    else
        echo "$name" > "$state/$chain.running"
        if "$@" > "$log" 2>&1; then
            status=PASS
        fi
        line=$(printf '%s  %-24s %5d s  (log %s)' "$status" "$name" $((SECONDS - start)) "$log")
    fi
    echo "$status" > "$state/$name.status"
    echo "$line"
    echo "$line" >> "$state/$chain.results"
    if [ "$status" = FAIL ]; then
        tail -15 "$log" | sed 's/^/      /' >> "$state/$chain.results"
    fi
}

# Chains
# Each runs its steps in turn, in a subshell of its own with a fixed number of cores. A chain
# whose subshell ends in error has died, and the summary names the step that it was in.
chains=()
declare -A chain_cores chain_pid chain_status

# start_chain NAME CORES FUNCTION [SHARED_STEP ...]
start_chain() {
    local name=$1
    chain_cores[$name]=$2
    local body=$3
    shift 3
    local missing=""
    local prerequisite
    for prerequisite in "$@"; do
        [ "$(cat "$state/$prerequisite.status" 2>/dev/null)" = PASS ] || missing+=" $prerequisite"
    done
    chains+=("$name")
    echo "start $name on ${chain_cores[$name]} cores"
    (
        chain=$name
        cores=${chain_cores[$name]}
        blocked=${missing# }
        export NUM_CORES=$cores
        started=$SECONDS
        "$body"
        echo $((SECONDS - started)) > "$state/$name.seconds"
        rm -f "$state/$name.running"
    ) &
    chain_pid[$name]=$!
}

finish_chain() {
    wait "${chain_pid[$1]}"
    chain_status[$1]=$?
}

# A constraint that names nothing only warns in the timer, so the layout logs are searched for it.
constraints_match() {
    local logs=$1
    local hits
    hits=$(grep -h -E '\[WARNING STA-(036[0-9]|0471)\]' "$logs"/*.log | sort -u)
    if [ -n "$hits" ]; then
        echo "$hits"
        return 1
    fi
    ls "$logs"/3_3_place.log > /dev/null
}

docs_parse() {
    python3 - <<'PY'
import glob, sys
import docutils.core
bad = 0
for name in sorted(glob.glob("doc/*.rst")) + ["tools/README.rst"]:
    try:
        docutils.core.publish_doctree(open(name).read(), settings_overrides={"report_level": 2, "halt_level": 2})
        print("ok", name)
    except Exception as error:
        print("FAIL", name, error)
        bad += 1
sys.exit(1 if bad else 0)
PY
}

# Release 1.0 on RTL
release_checks() {
    # Reference model and its cases
    step model-selftest python3 model/test_model.py
    step model-cases python3 model/prm_model.py tests/cases/*
    step docs docs_parse

    # Unit benches
    step unit make unit
    step unit-bad make unit-bad BUILD_DIR="$build"

    # Function: lock, design, bench and mutants of the sign-off command
    step signoff-function signoff run signoff/prm.toml --only lock,design,bench,mutants,coverage \
        --out "$build/signoff/ci-function" -j "$cores"

    # Control outputs after reset, and the bad RTL that must fail
    step reset-rtl env XCHECK_DIR="$build/xcheck" bash tests/reset/run_xcheck.sh
    step reset-bad make xcheck-bad BUILD_DIR="$build"
}

# Release 1.1: its configuration's lock, design and bench on the patched copy, each release's
# bench on the other's RTL, the formal proof of the low-power build's RTL against release 1.1's,
# with the build's faults that it must show not equivalent, and release 1.1's flow through
# placement with the same checks as release 1.0's
eco_checks() {
    step eco-model python3 "$build/eco/src/model/test_model.py"
    step eco-model-cases sh -c "python3 $build/eco/src/model/prm_model.py $build/eco/src/tests/cases/*"
    step eco-function signoff run signoff/prm_eco1.toml --only lock,design,bench \
        --out "$build/signoff/ci-eco-function" -j "$cores"
    step eco-cross bash tests/eco/cross_check.sh
    step eco-cross-bad bash tests/eco/cross_bad.sh
    step lp-proof make lp-proof BUILD_DIR="$build"
    step lp-proof-bad make lp-proof-bad BUILD_DIR="$build"
    step eco-place make place-eco1 BUILD_DIR="$build" NUM_CORES="$cores"
    step eco-constraints-match constraints_match "$build/eco/flow/logs"
    step eco-equivalence make equiv-eco1 BUILD_DIR="$build" NUM_CORES="$cores"
    step eco-signoff-early signoff run signoff/prm_eco1.toml -D build="$build" \
        --early "$build/eco/flow/3_3_place.def" --out "$build/signoff/ci-eco-early" -j "$cores"
    step eco-floorplan make check-floorplan-eco1 BUILD_DIR="$build"
}

# Release 1.0's layout
# The constraints are matched before the routed stages write their logs beside the placement's.
# The routed layout holds the pins of both builds.
release_layout() {
    # Flow through placement, which stops on an unconstrained endpoint, an illegal macro or an
    # unconnected supply
    step place make place BUILD_DIR="$build" NUM_CORES="$cores"
    step constraints-match constraints_match "$build/flow/logs"

    step pin-reference make "$build/flow/6_final.def" BUILD_DIR="$build" NUM_CORES="$cores"
}

# Checks on release 1.0's placed layout
release_layout_checks() {
    # Placed netlist against the RTL
    step equivalence make equiv BUILD_DIR="$build" NUM_CORES="$cores"

    # Constraints and taps on the placed layout
    step signoff-early signoff run signoff/prm.toml -D build="$build" --early "$build/flow/3_3_place.def" \
        --out "$build/signoff/ci-early" -j "$cores"

    # Floorplan, scan and netlist targets, and the bad inputs that each must fail
    step floorplan make check-floorplan BUILD_DIR="$build"
    step netlist make check-netlist BUILD_DIR="$build"
    step bad-inputs make check-bad BUILD_DIR="$build"
}

# The 1,250 MHz grade: lock, design and bench, then its flow through placement, and the early
# sign-off and own checks on it
grade_checks() {
    step grade-src make grade-src BUILD_DIR="$build"
    step grade-function signoff run signoff/prm_1250.toml --only lock,design,bench \
        --out "$build/signoff/ci-grade-function" -j "$cores"
    step grade-place make place-1250 BUILD_DIR="$build" NUM_CORES="$cores"
    step grade-constraints-match constraints_match "$build/grade_1250/flow/logs"
    step grade-equivalence make equiv-1250 BUILD_DIR="$build" NUM_CORES="$cores"
    step grade-signoff-early signoff run signoff/prm_1250.toml -D build="$build" \
        --early "$build/grade_1250/flow/3_3_place.def" --out "$build/signoff/ci-grade-early" -j "$cores"
    step grade-floorplan make check-floorplan-1250 BUILD_DIR="$build"
    step grade-constraints make check-constraints-1250 BUILD_DIR="$build"
    step grade-constraints-bad make check-constraints-bad-1250 BUILD_DIR="$build"
}

# The low-power build, release 1.3: the same steps as the grade's
low_power_checks() {
    step lp-function signoff run signoff/prm_lp.toml --only lock,design,bench \
        --out "$build/signoff/ci-lp-function" -j "$cores"
    step lp-place make place-lp BUILD_DIR="$build" NUM_CORES="$cores"
    step lp-constraints-match constraints_match "$build/lp/flow/logs"
    step lp-equivalence make equiv-lp BUILD_DIR="$build" NUM_CORES="$cores"
    step lp-signoff-early signoff run signoff/prm_lp.toml -D build="$build" \
        --early "$build/lp/flow/3_3_place.def" --out "$build/signoff/ci-lp-early" -j "$cores"
    step lp-floorplan make check-floorplan-lp BUILD_DIR="$build"
    step lp-constraints make check-constraints-lp BUILD_DIR="$build"
}

# Shared prerequisites
# Release 1.1's patched copy feeds its own checks and the sources of both builds, the
# low-power build's sources feed its proof and its own chain, and the timing-only macro views
# feed every placement. They are made first, one at a time, so that no two chains make them
# at once.
portrait_checks() {
    step portrait-place make place-portrait BUILD_DIR="$build" NUM_CORES="$cores"
    step portrait-constraints-match constraints_match "$build/portrait/flow/logs"
    step portrait-equivalence make equiv-portrait BUILD_DIR="$build" NUM_CORES="$cores"
    step portrait-signoff-early signoff run signoff/prm_portrait.toml -D build="$build" \
        --early "$build/portrait/flow/3_3_place.def" --out "$build/signoff/ci-portrait-early" -j "$cores"
    step portrait-floorplan make check-floorplan-portrait BUILD_DIR="$build"
    step portrait-floorplan-bad make floorplan-bad-portrait BUILD_DIR="$build"
}

step eco-src make eco-src BUILD_DIR="$build"
step lp-src make lp-src BUILD_DIR="$build"
step macro-views make "$build/macros/fakeregfile_128x64.lib" "$build/macros/fakeram7_64x256.lib" BUILD_DIR="$build"
shared_seconds=$SECONDS

# Cores
# The machine has 15. The first four chains take 3, 4, 8 and 4, and the three that wait for
# release 1.0's layout then take 4 each, some of them beside release 1.1's placement. The unit
# benches, equivalence and the bad inputs take four threads of their own whatever the chain
# has. The counts are fixed, so that every run builds alike.
start_chain release-1.0 3 release_checks
start_chain release-1.1 4 eco_checks eco-src lp-src macro-views
start_chain layout-1.0 8 release_layout macro-views
start_chain portrait 4 portrait_checks eco-src lp-src macro-views
finish_chain layout-1.0

# Chains on release 1.0's layout
start_chain layout-checks-1.0 4 release_layout_checks
start_chain grade-1250 4 grade_checks eco-src macro-views
start_chain low-power 4 low_power_checks eco-src lp-src macro-views

# Every chain's end
for name in "${chains[@]}"; do
    [ -n "${chain_status[$name]:-}" ] || finish_chain "$name"
done

# Summary by chain
echo
echo "Results by chain"
passed=0
skipped=0
failures=()
for name in shared "${chains[@]}"; do
    results=$state/$name.results
    if [ "$name" = shared ]; then
        echo "$name, one step at a time, $shared_seconds s"
    elif [ -f "$state/$name.seconds" ]; then
        echo "$name, ${chain_cores[$name]} cores, $(cat "$state/$name.seconds") s"
    else
        echo "$name, ${chain_cores[$name]} cores"
    fi
    if [ -f "$results" ]; then
        cat "$results"
        passed=$((passed + $(grep -c '^PASS ' "$results")))
        skipped=$((skipped + $(grep -c '^SKIP ' "$results")))
        mapfile -t failed_steps < <(grep '^FAIL ' "$results" | awk '{print $2}')
        failures+=("${failed_steps[@]}")
    fi
    if [ "${chain_status[$name]:-0}" -ne 0 ]; then
        running=$(cat "$state/$name.running" 2>/dev/null || echo unknown)
        printf 'FAIL  chain %s died (exit %d) in step %s (log %s), so its later steps did not run\n' \
            "$name" "${chain_status[$name]}" "$running" "$logs/$running.log"
        tail -15 "$logs/$running.log" 2>/dev/null | sed 's/^/      /'
        failures+=("$name")
    fi
done

echo
if [ "${#failures[@]}" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, ${#failures[@]} failed, $skipped not run, in $SECONDS s"
[ "${#failures[@]}" -eq 0 ] && [ "$skipped" -eq 0 ]
