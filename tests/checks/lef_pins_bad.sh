#!/usr/bin/env bash
# The abstract pin check on a bad input, which it must fail: tests/checks/lef_pins_bad.sh REFERENCE_LEF LEF
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

reference=$1
layout=$2
work=${LEF_BAD_DIR:-build/checks/bad_lef}
mkdir -p "$work"

# The clock pin one M5 track east
bad=$work/clk_moved.lef
awk '
  /^  PIN clk$/ { in_clk = 1 }
  in_clk && /^ *RECT / && !moved { $2 = sprintf("%.3f", $2 + 0.08); $4 = sprintf("%.3f", $4 + 0.08); moved = 1 }
  /^  END clk$/ { in_clk = 0 }
  { print }
  END { if (!moved) exit 1 }' "$layout" > "$bad" || { echo "FAIL lef-pins-bad: no clk pin shape in $layout"; exit 1; }

output=$(python3 tests/checks/lef_pins.py "$reference" "$bad")
code=$?
echo "$output" | tail -n 2
if [ "$code" -ne 0 ] && echo "$output" | grep -q '^FAIL lef-pins: 1 of '; then
  echo "ok   clk_moved: caught"
else
  echo "FAIL lef-pins-bad: the check passed an abstract whose clk pin moved"
  exit 1
fi
