#!/usr/bin/env bash
# The scan check must fail on a netlist with one chain cut
#
#   tests/scan/bad.sh NETLIST REPORT
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

netlist=$1
report=$2
work=${SCAN_DIR:-build/scan}/bad
mkdir -p "$work"

# Cut the chain at the first scan input in the netlist by tying it low
python3 - "$netlist" "$work/cut_chain.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
cut, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", text, count=1)
if count != 1:
    sys.exit("no scan input found to cut")
open(sys.argv[2], "w").write(cut)
PYTHON

if SCAN_DIR=$work bash tests/scan/run_scan.sh "$work/cut_chain.v" "$report" > "$work/run.log" 2>&1; then
    echo "FAIL scan check passed on a netlist with a cut chain"
    exit 1
fi
grep -m3 -E "FAIL|mismatch|missing|report has" "$work/run.log"
echo "ok   scan check fails on a cut chain"
