#!/usr/bin/env bash
# Idle power check on a bad input, which it must fail: tests/checks/idle_power_bad.sh [NETLIST [SPEF]]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

netlist=${1:-build/flow/6_final.v}
spef=${2:-build/flow/6_final.spef}
good=${IDLE_ACTIVITY_DIR:-build/idle}
work=${BAD_DIR:-build/checks/bad_idle}
expected='FAIL idle-power: .* of full load, at most 15%'
mkdir -p "$work"

for input in "$good/activity.vcd" "$good/activity.log" "$netlist" "$spef"; do
  if [ ! -f "$input" ]; then
    echo "FAIL: $input is missing, so the bad input cannot be made (run make idle-power first)"
    exit 1
  fi
done

# Busy window
# The bad input is the good run's activity with the turnaround moved to the start of the load
# window, where the pipeline runs. It keeps its length and stays inside the dumped load window.
figure() {
  sed -n "s/^FIGURE $1 \([0-9.]*\)$/\1/p" "$good/activity.log" | tail -n 1
}
load_start=$(figure load_start_ns)
load_end=$(figure load_end_ns)
idle_start=$(figure idle_start_ns)
idle_end=$(figure idle_end_ns)
busy_end=$(echo "$load_start + $idle_end - $idle_start" | bc)
if [ "$(echo "$busy_end > $load_end" | bc)" = 1 ]; then
  busy_end=$load_end
fi
sed -e "s/^FIGURE idle_start_ns .*/FIGURE idle_start_ns $load_start/" \
    -e "s/^FIGURE idle_end_ns .*/FIGURE idle_end_ns $busy_end/" \
    "$good/activity.log" > "$work/activity.log"
ln -sf "$(cd "$good" && pwd)/activity.vcd" "$work/activity.vcd"

IDLE_DIR=$work IDLE_ACTIVITY_DIR=$work bash tests/checks/idle_power.sh "$netlist" "$spef" > "$work/check.log" 2>&1
status=$?
if [ "$status" -eq 0 ]; then
  echo "FAIL busy_window: the check passed on a bad input"
  exit 1
fi
if ! grep -Eq -- "$expected" "$work/check.log"; then
  echo "FAIL busy_window: the check failed (exit $status) without the expected line: $expected"
  tail -n 5 "$work/check.log"
  exit 1
fi
echo "ok   busy_window: $(grep -E -m1 -- "$expected" "$work/check.log")"
