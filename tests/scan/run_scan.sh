#!/usr/bin/env bash
# Scan chains of a routed netlist: traced against the stitching report, then shifted
#
#   tests/scan/run_scan.sh [NETLIST [REPORT]]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

netlist=${1:-build/flow/6_final.v}
report=${2:-$(dirname "$netlist")/reports/scan_chains.txt}
work=${SCAN_DIR:-build/scan}
mkdir -p "$work"
for input in "$netlist" "$report"; do
  if [ ! -f "$input" ]; then
    echo "SCAN FAIL: $input is missing"
    exit 1
  fi
done

# Structure
python3 tests/scan/scan_chains.py "$netlist" "$report" "$work/chains.hex"
structure=$?

# Shift simulation
bash tools/run_scan.sh "$netlist" "$work/chains.hex" "$work"
shift_result=$?

if [ "$structure" -ne 0 ] || [ "$shift_result" -ne 0 ]; then
  echo "SCAN FAIL"
  exit 1
fi
echo "SCAN PASS"
