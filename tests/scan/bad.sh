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

# A spare flop copies the first flop of the design in the netlist, but is left off the chains
# with its scan pins tied, so a flop of the design is missing from them
python3 - "$netlist" "$work/unchained_spare.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
flop = re.search(r"SDFH\w+\s+(\\\S+|(?!spare_)\w+)\s+\((.*?)\);", text, re.S)
spare = re.search(r"SDFH\w+\s+(spare_\w+_sdfh_0)\s+\((.*?)\);", text, re.S)
if not flop or not spare:
    sys.exit("no design flop or spare flop found")
pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", flop.group(2)))
body = spare.group(2)
for pin in ("D", "CLK"):
    body, count = re.subn(r"\.%s\([^()]*\)" % pin, ".%s(%s)" % (pin, pins[pin]), body)
    if count != 1:
        sys.exit("spare flop has no %s pin" % pin)
open(sys.argv[2], "w").write(text[:spare.start(2)] + body + text[spare.end(2):])
PYTHON
[ $? -eq 0 ] || { echo "FAIL the netlist with an unchained spare flop could not be made"; exit 1; }

if SCAN_DIR=$work bash tests/scan/run_scan.sh "$work/unchained_spare.v" "$report" > "$work/run_spare.log" 2>&1; then
    echo "FAIL scan check passed on a netlist with a used spare flop off the chains"
    exit 1
fi
if ! grep -q "FAIL 1 scan flops are in no chain, for example spare_" "$work/run_spare.log"; then
    echo "FAIL scan check failed without naming the used spare flop off the chains"
    exit 1
fi
grep -m1 "FAIL 1 scan flops are in no chain" "$work/run_spare.log"
echo "ok   scan check fails on a used spare flop off the chains"
