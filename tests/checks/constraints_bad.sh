#!/usr/bin/env bash
# Constraints check on bad copies of the grade's SDC, each of which it must fail
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

sdc=constraints/prm_1250_func.sdc
work=${BAD_DIR:-build/checks/bad_constraints}
export CHECK_NETLIST=${CHECK_NETLIST:-build/grade_1250/synth/prm.v}
export DESIGN_JSON=grade_1250/design.json
export CHECK_DERIVED_BOUNDS=1
rm -rf "$work/good" "$work/core_period_typed" "$work/core_period_literal"
mkdir -p "$work"
for input in "$sdc" "$CHECK_NETLIST" tests/faults/core_period_typed.patch; do
  if [ ! -f "$input" ]; then
    echo "FAIL: $input is missing, so the bad inputs cannot be made"
    exit 1
  fi
done

# Case, the line that the check must print, and a second line that it must print as well
cases=(
  "core_period_typed|FAIL bounds: from rst_n: 909.000 ps .* not equal|FAIL typed-periods: line [0-9]+: 909, the period of another grade"
  "core_period_literal|FAIL typed-periods: line [0-9]+: 800, the core period, typed outside create_clock clk|ok   bounds: "
)

# Bad copies
# The first is the sign-off fault, planted as sign-off plants it. The second types the bound
# as 800, which the timer cannot tell from the derived one.
mkdir -p "$work/core_period_typed/constraints"
cp "$sdc" "$work/core_period_typed/constraints/"
if ! patch -s -p1 -d "$work/core_period_typed" < tests/faults/core_period_typed.patch; then
  echo "FAIL core_period_typed: tests/faults/core_period_typed.patch does not apply to $sdc"
  exit 1
fi
mkdir -p "$work/core_period_literal/constraints"
sed 's/^\(set_max_delay -ignore_clock_latency \)\$core_period\( -from \[get_ports rst_n\]\)$/\1800\2/' "$sdc" \
  > "$work/core_period_literal/constraints/prm_1250_func.sdc"
for copy in core_period_typed core_period_literal; do
  if cmp -s "$sdc" "$work/$copy/constraints/prm_1250_func.sdc"; then
    echo "FAIL $copy: the bad copy equals $sdc"
    exit 1
  fi
done

# The good SDC must pass and show none of the lines expected below.
CHECK_WORK_DIR=$work/good bash tests/checks/constraints_check.sh "$sdc" > "$work/good.log" 2>&1
good=$?
failures=0
if [ "$good" -ne 0 ]; then
  echo "FAIL good: the check fails on $sdc"
  grep '^FAIL' "$work/good.log" | head -n 5
  failures=$((failures + 1))
fi

for entry in "${cases[@]}"; do
  IFS='|' read -r name expected also <<< "$entry"
  log=$work/$name.log
  CHECK_WORK_DIR=$work/$name bash tests/checks/constraints_check.sh "$work/$name/constraints/prm_1250_func.sdc" > "$log" 2>&1
  status=$?
  if [ "$status" -eq 0 ]; then
    echo "FAIL $name: the check passed on a bad input"
  elif ! grep -Eq -- "$expected" "$log"; then
    echo "FAIL $name: the check failed (exit $status) without the expected line: $expected"
  elif [ -n "$also" ] && ! grep -Eq -- "$also" "$log"; then
    echo "FAIL $name: the check failed without the line: $also"
  elif grep -Eq -- "$expected" "$work/good.log"; then
    echo "FAIL $name: the good SDC shows the expected line too"
  else
    echo "ok   $name: $(grep -E -m1 -- "$expected" "$log")"
    continue
  fi
  failures=$((failures + 1))
done

if [ "$failures" -ne 0 ]; then
  echo "$failures of the good run and ${#cases[@]} bad inputs did not end as expected"
  exit 1
fi
echo "all ${#cases[@]} bad inputs caught"
