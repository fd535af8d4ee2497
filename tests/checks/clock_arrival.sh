#!/usr/bin/env bash
# Mean clock arrival of the 1,250 MHz layout against the 1.1 GHz one at SS and FF
# Layouts by ARRIVAL_REFERENCE_DEF, _SPEF, _SDC (1.1 GHz) and ARRIVAL_GRADE_DEF, _SPEF, _SDC
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export ARRIVAL_MACRO_DIR=${ARRIVAL_MACRO_DIR:-build/macros}
work=${ARRIVAL_DIR:-build/checks/clock_arrival}
threads=${ARRIVAL_THREADS:-4}

# One session a corner, since with several corners loaded the delays mix. The kit has one
# set of extraction rules, so each layout's SPEF serves both corners.
status=0
for corner in SS FF; do
  mkdir -p "$work/$corner"
  log=$work/$corner.log
  start=$(date +%s)
  ARRIVAL_CORNER=$corner ARRIVAL_WORK_DIR=$work/$corner \
    openroad -no_splash -exit -threads "$threads" tests/checks/clock_arrival.tcl > "$log" 2>&1
  code=$?
  grep -E '^(layout +corner|1\.1 GHz|1,250 MHz|ok |FAIL |clock arrival at )' "$log"
  echo "$corner took $(( $(date +%s) - start )) s"
  if [ "$code" -ne 0 ] || ! grep -q "^clock arrival at $corner: PASS$" "$log"; then
    if ! grep -q '^FAIL ' "$log"; then
      tail -n 5 "$log"
      echo "FAIL clock-arrival: the $corner session ended with exit $code and no verdict"
    fi
    status=1
  fi
done
exit "$status"
