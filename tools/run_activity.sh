#!/usr/bin/env bash
# Workload run on a gate netlist with its activity dumped: tools/run_activity.sh NETLIST VCD WORK_DIR
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

netlist=$1
vcd=$2
work=$3
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
if [ ! -f "$netlist" ]; then
  echo "activity: $netlist is missing"
  exit 1
fi
mkdir -p "$work" "$(dirname "$vcd")"
rm -f "$vcd"

# The kit models only the RVT cells, so a copy of the netlist is renamed to RVT. Net names
# are unchanged, and they are all that the dump carries.
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$work/netlist_rvt.v"
cells=("$platform"/verilog/stdcell/asap7sc7p5t_*.v)

# ACTIVITY_PERIOD_NS sets the core clock, 0.909 ns unless given.
# Registers start from random values, as in the sign-off gate runs, so that nothing is left
# unknown where the reset does not reach.
log=$work/activity_sim.log
start=$(date +%s.%N)
poppy sim --top prm_activity_tb --threads 4 --cache "$work/poppy_cache" -nospecify -initreg random:1 \
  "${cells[@]}" tb/macros/fakeram7_64x256.v tb/macros/fakeregfile_128x64.v \
  "$work/netlist_rvt.v" tb/prm_tb.sv tests/checks/activity_tb.sv \
  +test=workload "+period_ns=${ACTIVITY_PERIOD_NS:-0.909}" "+activity_vcd=$vcd" > "$log" 2>&1
code=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)

grep '^FIGURE' "$log"
verdict=$(grep -v -e '^\s*$' -e '^- ' "$log" | tail -n 1)
if [ "$code" -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && [ -s "$vcd" ]; then
  printf 'workload passed on the netlist in %.1f s, activity in %s\n' "$seconds" "$vcd"
  exit 0
fi
printf 'workload failed on the netlist (exit %s) in %.1f s, see %s\n' "$code" "$seconds" "$log"
grep -i -e 'error' -e 'FAIL' "$log" | head -n 5
exit 1
