#!/usr/bin/env bash
# Unit benches of tests/unit/ in Verilator and Poppy, logs in build/unit/ or UNIT_DIR
#   tools/run_unit.sh [--verilator-only | --four-state-only] [BENCH ...]

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

simulators="verilator poppy"
case "${1:-}" in
  --verilator-only) simulators="verilator"; shift ;;
  --four-state-only) simulators="poppy"; shift ;;
esac

benches="$*"
if [ -z "$benches" ]; then
  benches="front merge_bank ring_map latency probe"
fi

work=${UNIT_DIR:-build/unit}
mkdir -p "$work"
threads=4

# The ring and map bench starts the ring clock at three phases against the core clock.
runs_of() {
  case "$1" in
    ring_map) echo "+phase_ps=3217 +phase_ps=1000 +phase_ps=7777" ;;
    *) echo "-" ;;
  esac
}

# RTL files: the design file when it exists, else rtl/*.v. DESIGN_JSON names another design
# file, such as grade_1250/design.json for the 1,250 MHz grade's patched copy.
design=${DESIGN_JSON:-design.json}
if [ -f "$design" ]; then
  mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
elif [ -n "${DESIGN_JSON:-}" ]; then
  echo "design file $design is missing"
  exit 1
else
  rtl=(rtl/*.v)
fi
for file in "${rtl[@]}"; do
  [ -f "$file" ] || { echo "source $file named by $design is missing"; exit 1; }
done
models=(tb/macros/*.v)

# Core clock
# A bench that reads +period_ns gets the period of clk from another design file. The others
# keep their own clock, which is said below when it is not the design's.
period_ns=""
if [ -n "${DESIGN_JSON:-}" ]; then
  period_ns=$(python3 -c 'import json, sys
print([c for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk"][0]["period_ns"])' "$design") ||
    { echo "design file $design gives no period of clk"; exit 1; }
fi
period_of() {
  if [ -n "$period_ns" ] && grep -q '"period_ns=%' "tests/unit/$1_tb.sv"; then
    echo "+period_ns=$period_ns"
  elif [ -n "$period_ns" ]; then
    echo "note: $1_tb reads no +period_ns and runs on its own core clock, not the $period_ns ns of $design" >&2
  fi
}

# UNIT_PLUSARGS go to every run, such as the ID of the release under test.
failures=0

judge() {
  local simulator=$1 name=$2 log=$3 code=$4 seconds=$5
  local verdict
  # the simulators' own closing report lines start with "- "
  verdict=$(grep -v -e '^\s*$' -e '^- ' "$log" | tail -n 1)
  if [ "$code" -eq 0 ] && [ "$verdict" = "BENCH PASS" ] &&
     ! grep -q -e 'BENCH FAIL' -e '%Error' -e '^ERROR' -e '^FAIL' "$log"; then
    printf '%-10s %-24s PASS  %6.1f s\n' "$simulator" "$name" "$seconds"
  else
    printf '%-10s %-24s FAIL  %6.1f s  %s\n' "$simulator" "$name" "$seconds" \
      "$(grep -m 1 -e 'Error' -e 'ERROR' -e 'FAIL' "$log" | cut -c 1-160)"
    failures=$((failures + 1))
  fi
}

run_one() {
  local simulator=$1 name=$2 log=$3
  shift 3
  local start end code
  start=$(date +%s.%N)
  "$@" > "$log" 2>&1
  code=$?
  end=$(date +%s.%N)
  judge "$simulator" "$name" "$log" "$code" "$(echo "$end - $start" | bc)"
}

for bench in $benches; do
  source_file=tests/unit/${bench}_tb.sv
  if [ ! -f "$source_file" ]; then
    echo "no unit bench $source_file"
    failures=$((failures + 1))
    continue
  fi

  clock=$(period_of "$bench")

  # Verilator
  if [[ " $simulators " == *" verilator "* ]]; then
    build=$work/verilator_$bench
    mkdir -p "$build"
    if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module "${bench}_tb" \
        -Mdir "$build" -o "${bench}_tb" -j "$threads" "${rtl[@]}" "${models[@]}" "$source_file" \
        > "$work/verilator_${bench}_build.log" 2>&1; then
      for plusarg in $(runs_of "$bench"); do
        name=$bench${plusarg#-}
        [ "$plusarg" = "-" ] && plusarg=""
        run_one verilator "$name" "$work/verilator_${name//[+=]/_}.log" "$build/${bench}_tb" $plusarg $clock ${UNIT_PLUSARGS:-}
      done
    else
      echo "verilator build of $bench failed, see $work/verilator_${bench}_build.log"
      tail -n 10 "$work/verilator_${bench}_build.log"
      failures=$((failures + 1))
    fi
  fi

  # Four-state simulator
  if [[ " $simulators " == *" poppy "* ]]; then
    for plusarg in $(runs_of "$bench"); do
      name=$bench${plusarg#-}
      [ "$plusarg" = "-" ] && plusarg=""
      run_one poppy "$name" "$work/poppy_${name//[+=]/_}.log" \
        poppy sim --top "${bench}_tb" --threads "$threads" --cache "$work/poppy_cache" \
        "${rtl[@]}" "${models[@]}" "$source_file" $plusarg $clock ${UNIT_PLUSARGS:-}
    done
  fi
done

if [ "$failures" -ne 0 ]; then
  echo "$failures unit run(s) failed"
  exit 1
fi
echo "all unit runs passed"
