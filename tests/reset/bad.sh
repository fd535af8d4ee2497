#!/usr/bin/env bash
# The reset check must fail on RTL whose output marks have lost their reset
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

work=${XCHECK_DIR:-build/xcheck}/bad
mkdir -p "$work/rtl"

sed "s/out_row_last_q <= 1'b0;/out_row_last_q <= out_row_last_q;/" rtl/prm_retire.v > "$work/rtl/prm_retire.v"
if cmp -s rtl/prm_retire.v "$work/rtl/prm_retire.v"; then
    echo "FAIL the bad copy of prm_retire.v equals the RTL"
    exit 1
fi

if XCHECK_RTL_DIR=$work/rtl XCHECK_DIR=$work bash tests/reset/run_xcheck.sh > "$work/run.log" 2>&1; then
    echo "FAIL reset check passed on RTL without the reset of out_row_last"
    exit 1
fi
grep -m3 -E "FAIL|unknown at" "$work/run.log"
echo "ok   reset check fails when out_row_last loses its reset"
