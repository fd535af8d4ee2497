#!/usr/bin/env bash
# Control outputs after the power-up reset, on the RTL and on a gate netlist
#
#   tests/reset/run_xcheck.sh [NETLIST]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

work=${XCHECK_DIR:-build/xcheck}
netlist=${1:-}
levels=rtl
if [ -n "$netlist" ]; then
  levels="rtl netlist"
fi
failures=0

# The first edge where a trace disagrees with a reference trace, in which x matches anything
disagreement() {
  python3 - "$1" "$2" <<'PYTHON'
import sys

def edges(path):
    return [line.split()[1:] for line in open(path) if line.strip()]

reference, trace = edges(sys.argv[1]), edges(sys.argv[2])
for (time, clock, expected), (seen_time, seen_clock, seen) in zip(reference, trace):
    if (time, clock) != (seen_time, seen_clock) or any(e not in ("x", s) for e, s in zip(expected, seen)):
        print(f"at the {seen_clock} edge of {seen_time} ns: {seen} against {expected}")
        break
else:
    if len(reference) != len(trace):
        print(f"in length: {len(trace)} edges against {len(reference)}")
PYTHON
}

# Another design's RTL
# DESIGN_JSON names another design file, such as grade_1250/design.json. Its files stand in
# for those of design.json by name, through a folder of links, over which the files of
# XCHECK_RTL_DIR, if given, still take their place.
if [ -n "${DESIGN_JSON:-}" ]; then
  if [ ! -f "$DESIGN_JSON" ]; then
    echo "design file $DESIGN_JSON is missing"
    echo "XCHECK FAIL"
    exit 1
  fi
  names() {
    python3 -c 'import json, os, sys; print("\n".join(sorted(os.path.basename(f) for f in json.load(open(sys.argv[1]))["files"])))' "$1"
  }
  if [ "$(names "$DESIGN_JSON")" != "$(names design.json)" ]; then
    echo "the files of $DESIGN_JSON do not match those of design.json by name, so they cannot stand in for them"
    echo "XCHECK FAIL"
    exit 1
  fi
  links=$work/design_rtl
  rm -rf "$links"
  mkdir -p "$links"
  mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$DESIGN_JSON")
  for file in "${files[@]}"; do
    if [ ! -f "$file" ]; then
      echo "source $file named by $DESIGN_JSON is missing"
      echo "XCHECK FAIL"
      exit 1
    fi
    case "$file" in
      /*) ln -s "$file" "$links/" ;;
      *) ln -s "$root/$file" "$links/" ;;
    esac
  done
  if [ -n "${XCHECK_RTL_DIR:-}" ]; then
    for file in "$XCHECK_RTL_DIR"/*; do
      [ -f "$file" ] && ln -sf "$(cd "$(dirname "$file")" && pwd)/$(basename "$file")" "$links/"
    done
  fi
  export XCHECK_RTL_DIR=$links
  echo "RTL of $DESIGN_JSON"
fi

echo "bits: pix_ready trace_ready out_valid out_row_last out_stripe_last ring_out_valid ring_out_ack ring_out_write"
for level in $levels; do
  bash tools/run_xcheck.sh "$level" "$work/$level" $([ "$level" = netlist ] && echo "$netlist") || failures=$((failures + 1))

  # Starts of known values show no X, so a flop that the reset misses shows as a difference
  # between them, or from the start of unknown values where that one is known.
  reference=$work/$level/unknown.trace
  if [ ! -s "$reference" ]; then
    echo "$level: the start of unknown values left no trace"
    failures=$((failures + 1))
    continue
  fi
  first=""
  for trace in "$work/$level"/*.trace; do
    [ "$trace" = "$reference" ] && continue
    start=$(basename "$trace" .trace)
    difference=$(disagreement "$reference" "$trace")
    if [ -n "$difference" ]; then
      echo "$level: start $start differs from start unknown $difference"
      failures=$((failures + 1))
    elif [ -n "$first" ]; then
      difference=$(disagreement "$work/$level/$first.trace" "$trace")
      if [ -n "$difference" ]; then
        echo "$level: start $start differs from start $first $difference"
        failures=$((failures + 1))
      fi
    fi
    [ -n "$first" ] || first=$start
  done
  if [ -z "$first" ]; then
    echo "$level: no start of known values left a trace"
    failures=$((failures + 1))
  fi
done

if [ -z "$netlist" ]; then
  echo "no netlist given, so only the RTL was checked"
fi
if [ "$failures" -ne 0 ]; then
  echo "XCHECK FAIL"
  exit 1
fi
echo "XCHECK PASS"
