#!/usr/bin/env bash
# Checks run on every landing, each step in turn, with a count of passes and failures at the end.
set -u
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build}
cores=${NUM_CORES:-8}
logs=$build/ci
mkdir -p "$logs"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        printf 'PASS  %-22s %5d s\n' "$name" $((SECONDS - start))
    else
        failed=$((failed + 1))
        failures+=("$name")
        printf 'FAIL  %-22s %5d s  (log %s)\n' "$name" $((SECONDS - start)) "$logs/$name.log"
        tail -15 "$logs/$name.log" | sed 's/^/      /'
    fi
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

# Reference model and its cases
step model-selftest python3 model/test_model.py
step model-cases python3 model/prm_model.py tests/cases/*
step docs docs_parse

# Unit benches
step unit make unit

# Function: lock, design, bench and mutants of the sign-off command
step signoff-function signoff run signoff/prm.toml --only lock,design,bench,mutants,coverage \
    --out "$build/signoff/ci-function" -j "$cores"

# Release 1.1: the patched copy, the ECO configuration's lock, design and bench, and each
# release's bench on the other's RTL
step eco-src make eco-src BUILD_DIR="$build"
step eco-model python3 "$build/eco/src/model/test_model.py"
step eco-model-cases sh -c "python3 $build/eco/src/model/prm_model.py $build/eco/src/tests/cases/*"
step eco-function signoff run signoff/prm_eco1.toml --only lock,design,bench \
    --out "$build/signoff/ci-eco-function" -j "$cores"
step eco-cross bash tests/eco/cross_check.sh
step eco-cross-bad bash tests/eco/cross_bad.sh

# Flow through placement, which stops on an unconstrained endpoint, an illegal macro or an
# unconnected supply
step place make place BUILD_DIR="$build" NUM_CORES="$cores"
step constraints-match constraints_match "$build/flow/logs"

# Placed netlist against the RTL
step equivalence make equiv BUILD_DIR="$build" NUM_CORES="$cores"

# Constraints and taps on the placed layout
step signoff-early signoff run signoff/prm.toml -D build="$build" --early "$build/flow/3_3_place.def" \
    --out "$build/signoff/ci-early" -j "$cores"

# Floorplan, scan and netlist targets, and the bad inputs that each must fail
step floorplan make check-floorplan BUILD_DIR="$build"
step netlist make check-netlist BUILD_DIR="$build"
step bad-inputs make check-bad BUILD_DIR="$build"
step reset-rtl env XCHECK_DIR="$build/xcheck" bash tests/reset/run_xcheck.sh
step reset-bad make xcheck-bad BUILD_DIR="$build"

# The 1,250 MHz grade: lock, design and bench, then its flow through placement, which takes
# its pins from release 1.0's routed layout, and the early sign-off and own checks on it
step grade-src make grade-src BUILD_DIR="$build"
step grade-function signoff run signoff/prm_1250.toml --only lock,design,bench \
    --out "$build/signoff/ci-grade-function" -j "$cores"
step grade-reference make "$build/flow/6_final.def" BUILD_DIR="$build" NUM_CORES="$cores"
step grade-place make place-1250 BUILD_DIR="$build" NUM_CORES="$cores"
step grade-constraints-match constraints_match "$build/grade_1250/flow/logs"
step grade-equivalence make equiv-1250 BUILD_DIR="$build" NUM_CORES="$cores"
step grade-signoff-early signoff run signoff/prm_1250.toml -D build="$build" \
    --early "$build/grade_1250/flow/3_3_place.def" --out "$build/signoff/ci-grade-early" -j "$cores"
step grade-floorplan make check-floorplan-1250 BUILD_DIR="$build"
step grade-constraints make check-constraints-1250 BUILD_DIR="$build"
step grade-constraints-bad make check-constraints-bad-1250 BUILD_DIR="$build"

if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
