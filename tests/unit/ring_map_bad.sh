#!/usr/bin/env bash
# The ring and map bench on RTL copies that each undo one fix, each of which must fail
#   tests/unit/ring_map_bad.sh BUILD_DIR [FAULT.patch ...]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

if [ $# -lt 1 ]; then
    echo "usage: tests/unit/ring_map_bad.sh BUILD_DIR [FAULT.patch ...]"
    exit 1
fi
work=$1
shift
faults=("$@")
if [ ${#faults[@]} -eq 0 ]; then
    faults=(tests/faults/both_resets_from_handshake.patch tests/faults/no_stripe_turnaround.patch
            tests/faults/turn_wait_no_reset.patch)
fi

# The check of the bench that must catch each fault, and other checks that may also report it
declare -A own_check=(
    [both_resets_from_handshake]="MAP_STATUS reads 0x11 after a core reset|first beat after a core reset .* reads map 1"
    [no_stripe_turnaround]="next stripe's first beat reads the new map|swap taken for the next stripe"
    [turn_wait_no_reset]="next stripe's first beat accepted at the first edge after a core reset"
)
declare -A also_seen=(
    [both_resets_from_handshake]="a core reset alone changed the serving map"
    [no_stripe_turnaround]="no beat accepted in the turnaround or the core reset"
    [turn_wait_no_reset]="^$"
)

failures=0
for fault in "${faults[@]}"; do
    name=$(basename "$fault" .patch)
    if [ -z "${own_check[$name]:-}" ]; then
        echo "FAIL $name: no check of the bench is named for this fault"
        failures=$((failures + 1))
        continue
    fi

    # patched copy of the RTL and a design file that names it
    copy=$work/$name
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -r rtl "$copy/rtl"
    if ! patch -s -p1 -d "$copy" < "$fault" > "$copy/patch.log" 2>&1; then
        echo "FAIL $name: $fault does not apply to rtl/"
        failures=$((failures + 1))
        continue
    fi
    if diff -q -r rtl "$copy/rtl" > /dev/null; then
        echo "FAIL $name: the patched copy equals rtl/"
        failures=$((failures + 1))
        continue
    fi
    python3 - design.json "$copy" > "$copy/design.json" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
design["files"] = [sys.argv[2] + "/" + f if f.startswith("rtl/") else f for f in design["files"]]
print(json.dumps(design, indent=2))
EOF

    UNIT_DIR=$copy/unit DESIGN_JSON=$copy/design.json bash tools/run_unit.sh ring_map > "$copy/unit.log" 2>&1
    code=$?

    # Every run must reach the bench's summary with failures, and every failure must be the
    # fault's own check or its monitor.
    logs=("$copy"/unit/verilator_ring_map_*.log "$copy"/unit/poppy_ring_map_*.log)
    logs=($(ls "${logs[@]}" 2> /dev/null | grep -v _build.log))
    problem=""
    if [ "$code" -eq 0 ]; then
        problem="the bench passes on the patched copy"
    elif grep -q 'build of ring_map failed' "$copy/unit.log"; then
        problem="the bench does not build on the patched copy, see $copy/unit.log"
    elif [ ${#logs[@]} -ne 6 ]; then
        problem="${#logs[@]} of 6 runs have a log, see $copy/unit.log"
    fi
    for log in "${logs[@]}"; do
        [ -n "$problem" ] && break
        run=$(basename "$log" .log)
        if ! grep -q -E '^ring_map_tb: [0-9]+ passed, [1-9][0-9]* failed' "$log"; then
            problem="$run did not run to its summary with a failure, see $log"
        elif ! grep '^FAIL at' "$log" | grep -q -E "${own_check[$name]}"; then
            problem="$run failed, but not in the fault's own check: $(grep -m 1 '^FAIL at' "$log")"
        elif grep '^FAIL at' "$log" | grep -v -E "${own_check[$name]}" | grep -q -v -E "${also_seen[$name]}"; then
            problem="$run also failed elsewhere: $(grep '^FAIL at' "$log" | grep -v -E "${own_check[$name]}" | grep -m 1 -v -E "${also_seen[$name]}")"
        fi
    done
    if [ -n "$problem" ]; then
        echo "FAIL $name: $problem"
        failures=$((failures + 1))
        continue
    fi

    echo "ok   $name: caught in ${#logs[@]} of 6 runs by"
    cat "${logs[@]}" | grep '^FAIL at' | grep -E "${own_check[$name]}" | sed 's/^FAIL at [^:]*: /       /' | sort | uniq -c
done

if [ "$failures" -ne 0 ]; then
    echo "FAIL ring-map-bad: $failures of ${#faults[@]} patched copies not caught as they should be"
    exit 1
fi
echo "PASS ring-map-bad: ${#faults[@]} of ${#faults[@]} patched copies caught by their own checks"
