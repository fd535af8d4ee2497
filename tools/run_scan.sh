#!/usr/bin/env bash
# Scan shift testbench on a gate netlist: tools/run_scan.sh NETLIST CHAIN_TABLE WORK_DIR
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

netlist=$1
table=$2
work=$3
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
for input in "$netlist" "$table"; do
  if [ ! -f "$input" ]; then
    echo "scan shift: $input is missing"
    exit 1
  fi
done
mkdir -p "$work"

# The kit models only the RVT cells, and the other flavours share their function, so a
# copy of the netlist is renamed to RVT before it is read.
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$work/netlist_rvt.v"
cells=("$platform"/verilog/stdcell/asap7sc7p5t_*.v)

log=$work/scan_sim.log
start=$(date +%s.%N)
poppy sim --top scan_tb --threads 4 --cache "$work/poppy_cache" -nospecify \
  "${cells[@]}" tb/macros/fakeram7_64x256.v tb/macros/fakeregfile_128x64.v \
  "$work/netlist_rvt.v" tests/scan/scan_tb.sv "+chains=$table" > "$log" 2>&1
code=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)

grep -e '^scan shift' -e '^chain ' "$log"
verdict=$(grep -v -e '^\s*$' -e '^- ' "$log" | tail -n 1)
if [ "$code" -eq 0 ] && [ "$verdict" = "SCAN PASS" ]; then
  printf 'scan shift passed in %.1f s\n' "$seconds"
  exit 0
fi
printf 'scan shift failed (exit %s) in %.1f s, see %s\n' "$code" "$seconds" "$log"
grep -i -e 'error' -e 'mismatch' "$log" | grep -v ' 0 mismatches' | head -n 5
exit 1
