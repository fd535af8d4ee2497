#!/usr/bin/env bash
# The abutment check on bad copies of the portrait abstract, each of which it must fail: tests/checks/lef_abutment_bad.sh LEF
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

layout=$1
work=${LEF_BAD_DIR:-build/checks/bad_abutment}
mkdir -p "$work"

if ! output=$(python3 tests/checks/lef_abutment.py "$layout"); then
    echo "$output" | tail -n 2
    echo "FAIL lef-abutment-bad: the check fails $layout itself, so the bad copies prove nothing"
    exit 1
fi

# Case and the line that the check must print
cases=(
    "ring_out_moved   ^ring_out_addr\[5\] on the east edge does not meet ring_in_addr\[5\] on the west edge, with \(M4, y [0-9.]+ .*\) on the east alone"
    "ring_clk_west    ^ring_clk stands on the west edge, which carries only ring_in_\* pins and supply"
    "supply_stub      ^VDD on the east edge does not meet VDD on the west edge, with \(M8, .*\) on the east alone and no shape on the west alone"
    "unreadable       ^FAIL lef-abutment: cannot read"
    "no_pins          ^FAIL lef-abutment: no pin read from"
)

# Writes the bad copy of one case and fails if the abstract holds nothing to alter
make_case() {
    local name=$1 bad=$2
    case "$name" in
        ring_out_moved)
            # One M4 track (0.048 um) north of its partner
            awk '
              /^  PIN ring_out_addr\[5\]$/ { inside = 1 }
              inside && /^ *LAYER / { layer = $2 }
              inside && /^ *RECT / && !moved {
                if (layer != "M4") exit 1
                $3 = sprintf("%.3f", $3 + 0.048); $5 = sprintf("%.3f", $5 + 0.048); moved = 1
              }
              /^  END ring_out_addr\[5\]$/ { inside = 0 }
              { print }
              END { if (!moved) exit 1 }' "$layout" > "$bad"
            ;;
        ring_clk_west)
            # Halfway up the west edge on M4
            awk '
              /^  SIZE / { half = $4 / 2 }
              /^  PIN ring_clk$/ { inside = 1 }
              inside && /^ *LAYER / { $0 = "      LAYER M4 ;" }
              inside && /^ *RECT / { $0 = sprintf("        RECT  0 %.3f 0.096 %.3f ;", half, half + 0.024); moved = 1 }
              /^  END ring_clk$/ { inside = 0 }
              { print }
              END { if (!moved) exit 1 }' "$layout" > "$bad"
            ;;
        supply_stub)
            # The first VDD shape on the west edge goes.
            awk '
              /^  PIN VDD$/ { inside = 1 }
              inside && /^ *RECT / && $2 + 0 <= 0 && !dropped { dropped = 1; next }
              /^  END VDD$/ { inside = 0 }
              { print }
              END { if (!dropped) exit 1 }' "$layout" > "$bad"
            ;;
        unreadable)
            rm -f "$bad"
            ;;
        no_pins)
            awk '/^  PIN / { skip = 1 } !skip { print } /^  END / && skip { skip = 0 }' "$layout" > "$bad"
            ;;
    esac
}

failures=0
for entry in "${cases[@]}"; do
    read -r name expected <<< "$entry"
    bad=$work/$name.lef
    if ! make_case "$name" "$bad"; then
        echo "FAIL $name: $layout has nothing that this case alters"
        failures=$((failures + 1))
        continue
    fi
    output=$(python3 tests/checks/lef_abutment.py "$bad" 2>&1)
    status=$?
    if [ "$status" -eq 0 ]; then
        echo "FAIL $name: the check passed a bad abstract"
        failures=$((failures + 1))
    elif ! line=$(echo "$output" | grep -E -m1 -- "$expected"); then
        echo "FAIL $name: the check failed (exit $status) without the expected line: $expected"
        failures=$((failures + 1))
    else
        echo "ok   $name: $line"
    fi
done

if [ "$failures" -ne 0 ]; then
    echo "$failures of ${#cases[@]} bad abstracts were not caught as expected"
    exit 1
fi
echo "all ${#cases[@]} bad abstracts caught"
