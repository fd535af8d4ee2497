#!/usr/bin/env bash
# Idle power target on the final netlist: tests/checks/idle_power.sh [NETLIST [SPEF]]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

netlist=${1:-build/flow/6_final.v}
spef=${2:-build/flow/6_final.spef}
work=${IDLE_DIR:-build/idle}
activity=${IDLE_ACTIVITY_DIR:-$work}
mkdir -p "$work"

for input in "$netlist" "$spef"; do
  if [ ! -f "$input" ]; then
    echo "FAIL idle-power: $input is missing, so the power cannot be measured"
    exit 1
  fi
done

# Core clock
# IDLE_PERIOD_NS, or else the period of clk in the functional SDC of the settings, which is
# the last SDC_FILE of the files that CHECK_CONFIG names. The SDC is in ps.
if [ -z "${IDLE_PERIOD_NS:-}" ]; then
  sdc=$(sed -n -E 's/^\s*(export\s+)?SDC_FILE\s*[:?]?=\s*(\S+)\s*$/\2/p' ${CHECK_CONFIG:-flow/config.mk} | tail -n 1)
  if [ -z "$sdc" ] || [ ! -f "$sdc" ]; then
    echo "FAIL idle-power: the settings name no functional SDC, so the clock period is not known"
    exit 1
  fi
  IDLE_PERIOD_NS=$(awk '$1 == "create_clock" {
      name = ""; period = ""
      for (i = 2; i < NF; i++) { if ($i == "-name") name = $(i + 1); if ($i == "-period") period = $(i + 1) }
      if (name == "clk") print period / 1000 }' "$sdc")
fi
if ! [[ "$IDLE_PERIOD_NS" =~ ^[0-9]*\.?[0-9]+$ ]]; then
  echo "FAIL idle-power: no period of clk was given or found (${IDLE_PERIOD_NS:-none})"
  exit 1
fi
export IDLE_PERIOD_NS
echo "core clock $IDLE_PERIOD_NS ns"

# Workload on the netlist
# IDLE_ACTIVITY_DIR may name the folder of an earlier run, whose dump and log then stand in
# for a new simulation. The power check holds the dump's clock to the period above.
if [ -z "${IDLE_ACTIVITY_DIR:-}" ]; then
  if ! ACTIVITY_PERIOD_NS=$IDLE_PERIOD_NS bash tools/run_activity.sh "$netlist" "$work/activity.vcd" "$work" > "$work/activity.log" 2>&1; then
    tail -n 5 "$work/activity.log"
    echo "FAIL idle-power: the workload did not pass on $netlist"
    exit 1
  fi
fi
for input in "$activity/activity.vcd" "$activity/activity.log"; do
  if [ ! -f "$input" ]; then
    echo "FAIL idle-power: $input is missing"
    exit 1
  fi
done

# Windows that the bench reports
figure() {
  sed -n "s/^FIGURE $1 \([0-9.]*\)$/\1/p" "$activity/activity.log" | tail -n 1
}
load_start=$(figure load_start_ns)
load_end=$(figure load_end_ns)
idle_start=$(figure idle_start_ns)
idle_end=$(figure idle_end_ns)
for value in "$load_start" "$load_end" "$idle_start" "$idle_end"; do
  if [ -z "$value" ]; then
    echo "FAIL idle-power: $activity/activity.log lacks a window figure"
    exit 1
  fi
done
echo "load window $load_start to $load_end ns, turnaround $idle_start to $idle_end ns"

# Activity of each window
if ! python3 tests/checks/vcd_activity.py "$activity/activity.vcd" \
    "load:$load_start:$load_end:$work/load.tsv" \
    "turnaround:$idle_start:$idle_end:$work/turnaround.tsv"; then
  echo "FAIL idle-power: the windows could not be cut from $activity/activity.vcd"
  exit 1
fi

# Power at the sign-off corner
IDLE_WORK_DIR=$work IDLE_NETLIST=$netlist IDLE_SPEF=$spef IDLE_LOAD_ACTIVITY=$work/load.tsv \
  IDLE_TURNAROUND_ACTIVITY=$work/turnaround.tsv \
  openroad -no_splash -exit -threads 4 tests/checks/idle_power.tcl > "$work/power.log" 2>&1
status=$?
grep -E '^(netlist|spare cells|gated flops|(load|turnaround) window [0-9]|clock in the|ok |FAIL |[0-9]+ violations|no violations)' "$work/power.log"
if [ "$status" -ne 0 ] && ! grep -q '^FAIL ' "$work/power.log"; then
  tail -n 5 "$work/power.log"
  echo "FAIL idle-power: the power run ended with exit $status"
fi
exit "$status"
