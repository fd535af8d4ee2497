#!/usr/bin/env bash
# Builds the top-level testbench and runs every run of it in both simulators.
#
#   tools/run_bench.sh [--verilator-only | --four-state-only] [RUN ...]
#
# Results and logs go to build/bench/. Exits non-zero when any run does not end
# with BENCH PASS. DESIGN_JSON names another design file, whose RTL and bench
# files are taken instead (eco/design.json for the ECO's patched copy).

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

simulators="verilator poppy"
case "${1:-}" in
  --verilator-only) simulators="verilator"; shift ;;
  --four-state-only) simulators="poppy"; shift ;;
esac

runs="$*"
if [ -z "$runs" ]; then
  runs="workload steady conflict clamp_edge short stalls marks maps reset_core reset_ring ring overhang"
fi

work=${BENCH_DIR:-build/bench}
mkdir -p "$work"
threads=4
period_ns=0.909

# RTL and bench files: the design file when it exists, else rtl/*.v and tb/prm_tb.sv
design=${DESIGN_JSON:-design.json}
if [ -f "$design" ]; then
  mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
  mapfile -t bench < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
elif [ -n "${DESIGN_JSON:-}" ]; then
  echo "design file $design is missing"
  exit 1
else
  rtl=(rtl/*.v)
  bench=(tb/prm_tb.sv)
fi
if [ "${#rtl[@]}" -eq 0 ] || [ "${#bench[@]}" -eq 0 ]; then
  echo "no RTL or bench files in $design"
  exit 1
fi
for file in "${rtl[@]}" "${bench[@]}"; do
  [ -f "$file" ] || { echo "source $file named by $design is missing"; exit 1; }
done

# Models of the macros and kit cells, unless the RTL list defines them already
for model in tb/macros/*.v; do
  [ -f "$model" ] || continue
  defined=0
  for name in $(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$model"); do
    if grep -qs "^module $name\b" "${rtl[@]}"; then
      defined=1
    fi
  done
  [ "$defined" = 1 ] || rtl+=("$model")
done

sources=("${rtl[@]}" "${bench[@]}")
failures=0

run_one() {
  local simulator=$1 run=$2 log=$3
  shift 3
  local start end verdict
  start=$(date +%s.%N)
  "$@" > "$log" 2>&1
  end=$(date +%s.%N)
  # the simulator's own closing report lines start with "- "
  verdict=$(grep -v -e '^\s*$' -e '^- ' "$log" | tail -n 1)
  cycles=$(sed -n 's/^FIGURE cycles \([0-9]*\)/\1/p' "$log" | tail -n 1)
  seconds=$(echo "$end - $start" | bc)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Error:' "$log"; then
    printf '%-10s %-11s PASS  %8s cycles  %6.1f s\n' "$simulator" "$run" "${cycles:-?}" "$seconds"
  else
    printf '%-10s %-11s FAIL  %8s cycles  %6.1f s  %s\n' "$simulator" "$run" "${cycles:-?}" "$seconds" \
      "$(grep -m 1 -e 'Error' -e 'BENCH FAIL' "$log" | cut -c 1-160)"
    failures=$((failures + 1))
  fi
}

# Verilator
if [[ " $simulators " == *" verilator "* ]]; then
  build=$work/verilator
  mkdir -p "$build"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module prm_tb \
      -Mdir "$build" -o prm_tb -j "$threads" "${sources[@]}" > "$work/verilator_build.log" 2>&1; then
    echo "verilator build failed, see $work/verilator_build.log"
    tail -n 20 "$work/verilator_build.log"
    exit 1
  fi
  for run in $runs; do
    run_one verilator "$run" "$work/verilator_$run.log" \
      "$build/prm_tb" "+test=$run" "+period_ns=$period_ns"
  done
fi

# Four-state simulator
if [[ " $simulators " == *" poppy "* ]]; then
  for run in $runs; do
    run_one poppy "$run" "$work/poppy_$run.log" \
      poppy sim --top prm_tb --threads "$threads" --cache "$work/poppy_cache" "${sources[@]}" \
      "+test=$run" "+period_ns=$period_ns"
  done
fi

if [ "$failures" -ne 0 ]; then
  echo "$failures run(s) failed"
  exit 1
fi
echo "all runs passed"
