#!/usr/bin/env bash
# Reset check in the four-state simulator from several start states, each leaving its
# checked outputs in WORK_DIR/START.trace
#
#   tools/run_xcheck.sh rtl WORK_DIR
#   tools/run_xcheck.sh netlist WORK_DIR NETLIST
#
# XCHECK_RTL_DIR names a folder whose files replace the RTL files of the same name.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

level=$1
work=$2
seeds=${XCHECK_SEEDS:-1 2}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
mkdir -p "$work"
rm -f "$work"/*.trace

# Sources and the option that sets each start state
case "$level" in
  rtl)
    mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
    if [ -n "${XCHECK_RTL_DIR:-}" ]; then
      for i in "${!sources[@]}"; do
        replacement=$XCHECK_RTL_DIR/$(basename "${sources[$i]}")
        [ -f "$replacement" ] && sources[$i]=$replacement
      done
    fi
    sources+=(tb/macros/*.v)
    # A start of known values runs the design in two states.
    options=()
    starts=(unknown)
    declare -A start_options=([unknown]="")
    for seed in $seeds; do
      starts+=(random$seed)
      start_options[random$seed]="--two-state=random:$seed --two-state-module prm"
    done
    starts+=(ones)
    start_options[ones]="--two-state=1 --two-state-module prm"
    ;;
  netlist)
    netlist=${3:-}
    if [ ! -f "$netlist" ]; then
      echo "reset check: netlist '$netlist' is missing"
      exit 1
    fi
    # The kit models only the RVT cells, so a copy of the netlist is renamed to RVT.
    sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$work/netlist_rvt.v"
    sources=("$platform"/verilog/stdcell/asap7sc7p5t_*.v tb/macros/fakeram7_64x256.v
             tb/macros/fakeregfile_128x64.v "$work/netlist_rvt.v")
    # The kit's flops keep QN, so the start of zeros puts ones into the RTL's registers.
    options=(-nospecify)
    starts=(unknown)
    declare -A start_options=([unknown]="")
    for seed in $seeds; do
      starts+=(random$seed)
      start_options[random$seed]="-initreg random:$seed"
    done
    starts+=(ones zeros)
    start_options[ones]="-initreg 1"
    start_options[zeros]="-initreg 0"
    ;;
  *)
    echo "reset check: level must be rtl or netlist"
    exit 1
    ;;
esac
sources+=(tests/reset/xcheck_tb.sv)

failures=0
for start in "${starts[@]}"; do
  log=$work/$start.log
  begin=$(date +%s.%N)
  poppy sim --top xcheck_tb --threads 4 --cache "$work/poppy_cache" "${options[@]}" ${start_options[$start]} \
    "${sources[@]}" > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $begin" | bc)
  grep '^TRACE ' "$log" > "$work/$start.trace"
  verdict=$(grep -v -e '^\s*$' -e '^- ' "$log" | tail -n 1)
  result=PASS
  if [ "$code" -ne 0 ] || [ "$verdict" != "XCHECK PASS" ]; then
    result=FAIL
  fi
  if [ ! -s "$work/$start.trace" ]; then
    result=FAIL
    echo "  $start: no edge was checked"
  fi
  printf '%-8s %-9s %s  %5d edges  %5.1f s\n' "$level" "$start" "$result" "$(wc -l < "$work/$start.trace")" "$seconds"
  grep -e ' unknown at ' -e '^ERROR' -e 'rror:' "$log" | head -n 8 | sed 's/^/  /'
  [ "$result" = PASS ] || failures=$((failures + 1))
done

exit $((failures != 0))
