#!/usr/bin/env bash
# Each release's bench on the other release's RTL, in the four-state simulator
#
#   tests/eco/cross_check.sh [RELEASE_DESIGN ECO_DESIGN]
#
# Both must fail, and only on the MARK_ERRORS count of the marks run and on the ID reads.
# The ECO's copy must be made first (make eco-src).
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

release=${1:-design.json}
eco=${2:-eco/design.json}
work=${CROSS_DIR:-build/eco/cross}

rm -rf "$work"
mkdir -p "$work"

# Mixed design files and the failures expected of each
if ! python3 tests/eco/cross_compare.py prepare "$release" "$eco" "$work" > "$work/sides.txt" 2> "$work/prepare.log"; then
    tail -n 3 "$work/prepare.log"
    echo "CROSS CHECK FAIL: the design files or the marks cases could not be read"
    exit 1
fi

# The runs fail by design, so their exit status is left to the comparison.
while read -r side design runs; do
    BENCH_DIR=$work/$side DESIGN_JSON=$design bash tools/run_bench.sh --four-state-only $runs \
        > "$work/$side.txt" 2>&1
    echo "$side: $(grep -c ' PASS ' "$work/$side.txt") runs passed, $(grep -c ' FAIL ' "$work/$side.txt") failed"
done < "$work/sides.txt"

python3 tests/eco/cross_compare.py compare "$work"
