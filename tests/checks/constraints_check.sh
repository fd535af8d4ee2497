#!/usr/bin/env bash
# Reset and crossing bounds of a functional SDC: tests/checks/constraints_check.sh [SDC [PERIOD_PS]]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# The SDC and the core period default to those of the design file, which DESIGN_JSON may
# name (grade_1250/design.json for the 1,250 MHz grade). The periods of the other grades come
# from their own design files, so that none of them is typed here.
design=${DESIGN_JSON:-design.json}
if [ ! -f "$design" ]; then
  echo "FAIL constraints: design file $design is missing"
  exit 1
fi
core_period() {
  python3 -c 'import json, sys
clock = [c for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk"][0]
print(format(clock["period_ns"] * 1000, "g"))' "$1"
}
sdc=${1:-$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["flow"]["sdc"][0])' "$design")}
period=${2:-$(core_period "$design")}
if ! [[ "$period" =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
  echo "FAIL constraints: no core period in ps was given or found in $design"
  exit 1
fi
others=""
for file in design.json eco/design.json grade_1250/design.json; do
  [ -f "$file" ] || continue
  other=$(core_period "$file")
  if [ -z "$other" ]; then
    echo "FAIL constraints: $file gives no period of clk"
    exit 1
  fi
  if [ "$other" != "$period" ] && [[ " $others " != *" $other "* ]]; then
    others="$others $other"
  fi
done

# Any netlist of the block serves, since the bounds name only its ports and clocks, and every
# grade has the same ports.
work=${CHECK_WORK_DIR:-build/checks/constraints}
netlist=${CHECK_NETLIST:-build/synth/prm.v}
mkdir -p "$work"
for input in "$sdc" "$netlist"; do
  if [ ! -f "$input" ]; then
    echo "FAIL constraints: $input is missing"
    exit 1
  fi
done

# CHECK_DERIVED_BOUNDS=1, passed on, also has the SDC's text searched for typed periods.
CHECK_SDC=$sdc CHECK_CORE_PERIOD_PS=$period CHECK_OTHER_PERIODS_PS=${others# } CHECK_WORK_DIR=$work \
  CHECK_NETLIST=$netlist openroad -no_splash -exit -threads 4 tests/checks/constraints_check.tcl > "$work/check.log" 2>&1
status=$?
grep -E '^(design|bound|note|ok |FAIL |[0-9]+ violations|no violations)' "$work/check.log"
if [ "$status" -eq 0 ] && ! grep -q '^no violations$' "$work/check.log"; then
  status=1
fi
if [ "$status" -ne 0 ] && ! grep -q '^FAIL ' "$work/check.log"; then
  tail -n 5 "$work/check.log"
  echo "FAIL constraints: the check ended with exit $status"
fi
exit "$status"
