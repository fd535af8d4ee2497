#!/usr/bin/env bash
# Clock arrival check on a bad input, which it must fail: the same inputs as tests/checks/clock_arrival.sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

work=${ARRIVAL_BAD_DIR:-build/checks/bad_clock_arrival}
root_cell=${ARRIVAL_BAD_ROOT_CELL:-BUFx4_ASAP7_75t_L}
layout=${ARRIVAL_GRADE_DEF:-}
mkdir -p "$work"

if [ -z "$layout" ] || [ ! -f "$layout" ]; then
  echo "FAIL late_root: ARRIVAL_GRADE_DEF ('$layout') is missing, so the bad input cannot be made"
  exit 1
fi

# Late clock root
# The bad layout is the grade's with the root of the tree, the cell that the clk port drives or,
# where a buffer stands at the pin (clkbuf_pin_clk), the cell that the buffer drives, swapped
# for a leaf buffer. On release 1.1's tree that delays the registers by 32 ps at SS and 13 ps at
# FF. Nets and pins stay as they are, so the grade's SPEF still fits the copy.
loads() {
  awk -v net="$1" '
    /^NETS / { nets = 1 }
    /^END NETS/ { nets = 0 }
    nets && $1 == "-" && $2 == net { open = 1 }
    open {
      line = $0
      last = match(line, /(^| )[+;]/)
      if (last) line = substr(line, 1, RSTART)
      while (match(line, /\( [^ ]+ [^ ]+ \)/)) {
        split(substr(line, RSTART + 2, RLENGTH - 4), pair, " ")
        if (pair[1] != "PIN" && !(pair[1] == driver && pair[2] == "Y")) print pair[1]
        line = substr(line, RSTART + RLENGTH)
      }
      if (last) exit
    }' driver="$2" "$layout"
}
root_instance=$(loads clk "")
if [ "$root_instance" = "clkbuf_pin_clk" ]; then
  root_instance=$(loads clknet_pin_clk clkbuf_pin_clk)
fi
if [ "$(echo "$root_instance" | grep -c .)" -ne 1 ]; then
  echo "FAIL late_root: the clk tree has '$root_instance' where its root should be"
  exit 1
fi

bad=$work/late_root.def
awk -v name="$root_instance" -v cell="$root_cell" '
  /^COMPONENTS / { components = 1 }
  /^END COMPONENTS/ { components = 0 }
  components && $1 == "-" && $2 == name {
    if ($3 == cell) { print "the root is already " cell > "/dev/stderr"; exit 1 }
    old = $3
    at = index($0, " " old " ")
    $0 = substr($0, 1, at) cell substr($0, at + length(old) + 1)
    swapped++
  }
  { print }
  END {
    if (swapped != 1) exit 1
    print name ": " old " swapped for " cell > "/dev/stderr"
  }' "$layout" > "$bad" 2> "$work/late_root.txt"
if [ $? -ne 0 ]; then
  echo "FAIL late_root: the root $root_instance could not be swapped ($(cat "$work/late_root.txt"))"
  exit 1
fi
cat "$work/late_root.txt"

# The check must fail on the mean, and on nothing else. A root behind a stage, as the low-power
# build's, moves the mean less where the stage alone is swapped, so one corner may stay within
# the window, and that corner must then pass.
ARRIVAL_DIR=$work ARRIVAL_GRADE_DEF=$bad bash tests/checks/clock_arrival.sh > "$work/check.log" 2>&1
status=$?
if [ "$status" -eq 0 ]; then
  echo "FAIL late_root: the check passed on a bad input"
  exit 1
fi
result=0
failed=""
for corner in SS FF; do
  if grep -Eq -- "^FAIL mean: $corner mean .* apart, at most 5$" "$work/check.log"; then
    failed="$failed $corner"
  elif ! grep -Eq -- "^ok   mean: $corner mean " "$work/check.log"; then
    echo "FAIL late_root: the check failed (exit $status) with no verdict on the mean at $corner"
    result=1
  fi
done
if [ -z "$failed" ]; then
  echo "FAIL late_root: the check failed (exit $status) on no corner's mean"
  result=1
fi
if grep -E '^FAIL ' "$work/check.log" | grep -Ev '^FAIL mean: (SS|FF) mean '; then
  echo "FAIL late_root: the check also failed for another reason"
  result=1
fi
if [ "$result" -ne 0 ]; then
  tail -n 20 "$work/check.log"
  exit 1
fi
grep -E '^(FAIL mean|1,250 MHz)' "$work/check.log" | sed 's/^/     /'
echo "ok   late_root: the check fails on the mean at$failed"
