#!/usr/bin/env bash
# Builds the top-level testbench and runs every run of it in both simulators.
#
#   tools/run_bench.sh [--verilator-only | --four-state-only] [RUN ...]
#
# Results and logs go to build/bench/ or BENCH_DIR. Exits non-zero when any run
# does not end with BENCH PASS. DESIGN_JSON names another design file, whose RTL,
# bench files and period of clk are taken instead (eco/design.json for the ECO's
# patched copy). BENCH_PERIODS gives other periods of clk in ns, each run at every
# one of them, and BENCH_JOBS the number of runs at once.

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
jobs=${BENCH_JOBS:-1}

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
# Core clock
# Logs are named by simulator and run, and by period too when BENCH_PERIODS gives the periods.
if [ -n "${BENCH_PERIODS:-}" ]; then
  periods=$BENCH_PERIODS
elif [ -f "$design" ]; then
  periods=$(python3 -c 'import json, sys
print([c for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk"][0]["period_ns"])' "$design") ||
    { echo "design file $design gives no period of clk"; exit 1; }
else
  periods=0.909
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

# Each run prints one line and leaves its verdict in LOG.verdict, so that runs can go side by side.
run_one() {
  local simulator=$1 run=$2 period=$3 log=$4
  shift 4
  local start end verdict cycles seconds
  start=$(date +%s.%N)
  "$@" > "$log" 2>&1
  end=$(date +%s.%N)
  # the simulator's own closing report lines start with "- "
  verdict=$(grep -v -e '^\s*$' -e '^- ' "$log" | tail -n 1)
  cycles=$(sed -n 's/^FIGURE cycles \([0-9]*\)/\1/p' "$log" | tail -n 1)
  seconds=$(echo "$end - $start" | bc)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Error:' "$log"; then
    printf '%-10s %-11s %6s ns  PASS  %8s cycles  %6.1f s\n' "$simulator" "$run" "$period" "${cycles:-?}" "$seconds"
    echo PASS > "$log.verdict"
  else
    printf '%-10s %-11s %6s ns  FAIL  %8s cycles  %6.1f s  %s\n' "$simulator" "$run" "$period" "${cycles:-?}" "$seconds" \
      "$(grep -m 1 -e 'Error' -e 'BENCH FAIL' "$log" | cut -c 1-160)"
    echo FAIL > "$log.verdict"
  fi
}

# Starts a run once fewer than BENCH_JOBS are running.
start_run() {
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  run_one "$@" &
}

logs=()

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
  for period in $periods; do
    for run in $runs; do
      log=$work/verilator_$run${BENCH_PERIODS:+_$period}.log
      logs+=("$log")
      rm -f "$log.verdict"
      start_run verilator "$run" "$period" "$log" "$build/prm_tb" "+test=$run" "+period_ns=$period"
    done
  done
fi

wait

# Four-state simulator
# Its runs share one compile cache, so they go one at a time, each on several threads.
if [[ " $simulators " == *" poppy "* ]]; then
  for period in $periods; do
    for run in $runs; do
      log=$work/poppy_$run${BENCH_PERIODS:+_$period}.log
      logs+=("$log")
      rm -f "$log.verdict"
      run_one poppy "$run" "$period" "$log" \
        poppy sim --top prm_tb --threads "$threads" --cache "$work/poppy_cache" "${sources[@]}" \
        "+test=$run" "+period_ns=$period"
    done
  done
fi
wait

# A run without a verdict file ended without judging, and counts as failed.
for log in "${logs[@]}"; do
  if [ "$(cat "$log.verdict" 2>/dev/null)" != PASS ]; then
    failures=$((failures + 1))
  fi
done
if [ "$failures" -ne 0 ]; then
  echo "$failures run(s) failed"
  exit 1
fi
echo "all runs passed"
