#!/usr/bin/env bash
# The low-power build's proof on each fault of the build, which it must show not equivalent:
# tests/formal/lp_proof_bad.sh GOLD_RTL BUILD_RTL WORK_DIR
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

gold=$1
build=$2
work=$3
faults=(tests/faults/lp_*.patch)
if [ ! -e "${faults[0]}" ]; then
    echo "FAIL lp-proof-bad: no fault of the build in tests/faults"
    exit 1
fi
rm -rf "$work"
mkdir -p "$work"

# Each fault patches lp/rtl, as sign-off plants it, and the patched modules then replace the
# build's own in a copy of its sources.
failures=0
for fault in "${faults[@]}"; do
    name=$(basename "$fault" .patch)
    copy=$work/$name
    mkdir -p "$copy/lp"
    cp -r "$build" "$copy/rtl"
    cp -r lp/rtl "$copy/lp/rtl"
    if ! patch -s -p1 -d "$copy" < "$fault"; then
        echo "FAIL $name: $fault does not apply to lp/rtl"
        failures=$((failures + 1))
        continue
    fi
    cp "$copy"/lp/rtl/*.v "$copy/rtl/"
    if diff -q -r "$build" "$copy/rtl" > /dev/null; then
        echo "FAIL $name: the bad copy equals the build's sources"
        failures=$((failures + 1))
        continue
    fi

    bash tests/formal/lp_proof.sh "$gold" "$copy/rtl" "$copy/proof" > "$copy/proof.log" 2>&1
    verdict=$(grep -E '^(PASS|FAIL) lp-proof' "$copy/proof.log" | tail -1)
    if [[ "$verdict" == "FAIL lp-proof: not equivalent"* ]]; then
        echo "ok   $name: caught, ${verdict#FAIL lp-proof: }"
    else
        echo "FAIL $name: ${verdict:-no verdict} (log $copy/proof.log)"
        failures=$((failures + 1))
    fi
done

if [ "$failures" -ne 0 ]; then
    echo "FAIL lp-proof-bad: $failures of ${#faults[@]} bad copies not shown to differ"
    exit 1
fi
echo "PASS lp-proof-bad: ${#faults[@]} of ${#faults[@]} bad copies shown not equivalent"
