#!/usr/bin/env bash
# The cross check must fail on releases that do not differ, and on an ECO with a fault beside its change
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

work=${CROSS_BAD_DIR:-build/eco/cross_bad}
rm -rf "$work"
mkdir -p "$work/fault"
status=0

# Release 1.0 against itself
if CROSS_DIR=$work/same bash tests/eco/cross_check.sh design.json design.json > "$work/same.log" 2>&1; then
    echo "FAIL cross check passed on release 1.0 against itself"
    status=1
elif grep -q "expected failure missing: ID reads" "$work/same.log"; then
    grep -m 3 "FAIL" "$work/same.log"
    echo "ok   cross check fails when the two releases do not differ"
else
    echo "FAIL cross check failed on release 1.0 against itself, but not for the missing differences"
    tail -n 5 "$work/same.log"
    status=1
fi

# The ECO's RTL with the share rounding fault
cp -r build/eco/src/rtl "$work/fault/rtl" || exit 1
patch -s -p1 -d "$work/fault" < tests/faults/share_rounding.patch || exit 1
if cmp -s build/eco/src/rtl/prm_lane.v "$work/fault/rtl/prm_lane.v"; then
    echo "FAIL the faulty copy of prm_lane.v equals the ECO's"
    exit 1
fi
python3 - "$work/fault" > "$work/fault/design.json" <<'PY' || exit 1
import json, sys
design = json.load(open("eco/design.json"))
design["files"] = [path.replace("build/eco/src/rtl/", sys.argv[1] + "/rtl/") for path in design["files"]]
json.dump(design, sys.stdout, indent=2)
PY

if CROSS_DIR=$work/fault_runs bash tests/eco/cross_check.sh design.json "$work/fault/design.json" > "$work/fault.log" 2>&1; then
    echo "FAIL cross check passed on an ECO with a share rounding fault"
    status=1
elif grep -q "unexpected failure" "$work/fault.log"; then
    grep -m 3 "unexpected failure" "$work/fault.log"
    echo "ok   cross check fails when the ECO fails checks beyond the expected ones"
else
    echo "FAIL cross check failed on the faulty ECO, but reported no unexpected failure"
    tail -n 5 "$work/fault.log"
    status=1
fi

exit $status
