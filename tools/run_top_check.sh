#!/usr/bin/env bash
# Hand-off views read as the chip top reads them, with the layout tool, outside CI
#   tools/run_top_check.sh             the views of HANDOFF_DIR against the routed block
#   tools/run_top_check.sh --bad       altered copies of the views, each of which must fail
#   tools/run_top_check.sh --abutted   either of the above, and two channels abutted through
#                                      the register ring

set -u

run_bad=0
abutted=0
for argument in "$@"; do
    case "$argument" in
        --bad) run_bad=1 ;;
        --abutted) abutted=1 ;;
        *) echo "usage: $0 [--bad] [--abutted]"; exit 2 ;;
    esac
done

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${BUILD_DIR:-build}
export DESIGN_NAME=${DESIGN_NAME:-prm}
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
export RESULTS_DIR=${RESULTS_DIR:-$build/flow}
export REPORTS_DIR=${REPORTS_DIR:-$build/flow/reports}
export SDC_FILE=${SDC_FILE:-constraints/prm_func.sdc}
handoff=${HANDOFF_DIR:-$build/handoff}
work=${TOP_DIR:-$build/top}
cores=${NUM_CORES:-4}
mkdir -p "$work"

# Each session gets two threads, so the two corners run side by side.
export NUM_CORES=$(( cores > 2 ? cores / 2 : 1 ))
layout() {
    local script=$1 log=$2
    shift 2
    env "$@" laypnr -threads "$NUM_CORES" -no_splash -exit "$script" > "$log" 2>&1
}

failures=0
step() {
    local name=$1 log=$2 code=$3
    if [ "$code" -eq 0 ]; then
        printf 'PASS  %-14s %s\n' "$name" "$log"
    else
        printf 'FAIL  %-14s %s (exit %s)\n' "$name" "$log" "$code"
        grep -E '^(FAIL|Error|ERROR|\[ERROR)' "$log" | head -20 | sed 's/^/      /'
        failures=$((failures + 1))
    fi
}

for input in "$RESULTS_DIR/6_final.odb" "$RESULTS_DIR/6_final.def" "$handoff/$DESIGN_NAME.lef" "$handoff/$DESIGN_NAME.v" \
        "$handoff/${DESIGN_NAME}_SS.lib" "$handoff/${DESIGN_NAME}_FF.lib" \
        "$handoff/${DESIGN_NAME}_SS.spef" "$handoff/${DESIGN_NAME}_FF.spef"; do
    if [ ! -f "$input" ]; then
        echo "FAIL  $input is missing, so the views cannot be checked"
        exit 1
    fi
done

# The flat block at SS and FF
flat() {
    local corner=$1
    layout tests/top/flat.tcl "$work/flat_$corner.log" TOP_CORNER="$corner" \
        TOP_DATABASE="$RESULTS_DIR/6_final.odb" TOP_SPEF="$handoff/${DESIGN_NAME}_$corner.spef" \
        TOP_NETLIST="$handoff/$DESIGN_NAME.v" TOP_RESULT="$work/flat_$corner.result"
}

# The top with one corner's model, whose LEF and Liberty may be altered copies
top() {
    local corner=$1 lef=$2 liberty=$3 name=$4
    layout tests/top/top.tcl "$work/$name.log" TOP_CORNER="$corner" TOP_LEF="$lef" TOP_LIBERTY="$liberty" \
        TOP_NETLIST="$handoff/$DESIGN_NAME.v" TOP_FLAT_RESULT="$work/flat_$corner.result" \
        TOP_WORK="$work" TOP_RESULT="$work/$name.result"
}

# The views against each other
views() {
    local lef=$1 ss=$2 ff=$3 log=$4
    layout tests/top/views.tcl "$log" TOP_LEF="$lef" TOP_DEF="$RESULTS_DIR/6_final.def" \
        TOP_NETLIST="$handoff/$DESIGN_NAME.v" TOP_LIBERTY_SS="$ss" TOP_LIBERTY_FF="$ff"
}

# The two sessions' results side by side, and the table by port group
compare() {
    local top_ss=$1 top_ff=$2 log=$3
    TOP_FLAT_SS="$work/flat_SS.result" TOP_FLAT_FF="$work/flat_FF.result" TOP_MODEL_SS="$top_ss" \
        TOP_MODEL_FF="$top_ff" TOP_TABLE="${log%.log}.table" tclsh tests/top/compare.tcl > "$log" 2>&1
}

# Two abutted channels
# The west channel's ring_out pins meet the east channel's ring_in pins at the seam, and the
# frame path across it is timed with ring_clk at each channel's pin up to RING_SKEW_PS apart,
# the east channel's clock early and late. Hold at FF bounds how late the east clock may be,
# and the default stays well under that bound while a chip top's 100 MHz ring clock can be
# held to it between neighbours one channel width apart.
skew=${RING_SKEW_PS:-50}
tech_lef=$PLATFORM_DIR/lef/asap7_tech_1x_201209.lef

seam_pins() {
    local lef=$1 log=$2
    layout tests/top/seam_geometry.tcl "$log" TOP_LEF="$lef" TOP_NETLIST="$handoff/$DESIGN_NAME.v"
}

# The seam at one corner, through the timing models of a LEF and Liberty or through both
# channels' netlists and parasitics
seam() {
    local corner=$1 view=$2 liberty=$3 name=$4
    layout tests/top/seam.tcl "$work/$name.log" TOP_CORNER="$corner" TOP_SEAM_VIEW="$view" TOP_SEAM_SKEW="$skew" \
        TOP_NETLIST="$handoff/$DESIGN_NAME.v" TOP_LEF="$handoff/$DESIGN_NAME.lef" TOP_LIBERTY="$liberty" \
        TOP_SPEF="$handoff/${DESIGN_NAME}_$corner.spef" TOP_FLAT_RESULT="$work/flat_$corner.result" \
        TOP_WORK="$work" TOP_RESULT="$work/$name.result"
}

seam_compare() {
    local log=$1
    TOP_SEAM_MODEL_SS="$work/seam_model_SS.result" TOP_SEAM_MODEL_FF="$work/seam_model_FF.result" \
        TOP_SEAM_FLAT_SS="$work/seam_flat_SS.result" TOP_SEAM_FLAT_FF="$work/seam_flat_FF.result" \
        TOP_TABLE="$work/seam.table" tclsh tests/top/seam_compare.tcl > "$log" 2>&1
}

rm -f "$work"/*.result "$work/seam.table"
if [ "$run_bad" -eq 0 ]; then
    flat SS & ss=$!
    flat FF & ff=$!
    wait $ss; step flat-SS "$work/flat_SS.log" $?
    wait $ff; step flat-FF "$work/flat_FF.log" $?

    top SS "$handoff/$DESIGN_NAME.lef" "$handoff/${DESIGN_NAME}_SS.lib" top_SS & ss=$!
    top FF "$handoff/$DESIGN_NAME.lef" "$handoff/${DESIGN_NAME}_FF.lib" top_FF & ff=$!
    views "$handoff/$DESIGN_NAME.lef" "$handoff/${DESIGN_NAME}_SS.lib" "$handoff/${DESIGN_NAME}_FF.lib" "$work/views.log" & vw=$!
    wait $ss; step top-SS "$work/top_SS.log" $?
    wait $ff; step top-FF "$work/top_FF.log" $?
    wait $vw; step views "$work/views.log" $?
    grep -E '^(ok|FAIL) ' "$work/views.log"

    if [ -f "$work/top_SS.result" ] && [ -f "$work/top_FF.result" ]; then
        compare "$work/top_SS.result" "$work/top_FF.result" "$work/compare.log"
        step compare "$work/compare.log" $?
        grep -v '^FAIL' "$work/compare.log"
    else
        step compare "$work/compare.log" 1
    fi

    if [ "$abutted" -eq 1 ]; then
        seam_pins "$handoff/$DESIGN_NAME.lef" "$work/seam_pins.log"
        step seam-pins "$work/seam_pins.log" $?
        grep -E '^ok ' "$work/seam_pins.log"
        for view in model flat; do
            seam SS $view "$handoff/${DESIGN_NAME}_SS.lib" seam_${view}_SS & ss=$!
            seam FF $view "$handoff/${DESIGN_NAME}_FF.lib" seam_${view}_FF & ff=$!
            wait $ss; step seam-$view-SS "$work/seam_${view}_SS.log" $?
            wait $ff; step seam-$view-FF "$work/seam_${view}_FF.log" $?
        done
        if ls "$work"/seam_{model,flat}_{SS,FF}.result > /dev/null 2>&1; then
            seam_compare "$work/seam_compare.log"
            step seam-compare "$work/seam_compare.log" $?
            grep -v '^FAIL' "$work/seam_compare.log"
        else
            step seam-compare "$work/seam_compare.log" 1
        fi
    fi

    if [ "$failures" -ne 0 ]; then
        echo "top check: $failures step(s) failed"
        exit 1
    fi
    echo "top check passed"
    exit 0
fi

# Altered copies of the views
# Each copy differs from a good view in one place, and its part of the check must fail with
# the line given here. The good sessions run first, since the altered ones are compared with them.
for corner in SS FF; do
    flat "$corner"
    step flat-$corner "$work/flat_$corner.log" $?
    top "$corner" "$handoff/$DESIGN_NAME.lef" "$handoff/${DESIGN_NAME}_$corner.lib" "top_$corner"
    step top-$corner "$work/top_$corner.log" $?
done
seam_arguments=()
if [ "$abutted" -eq 1 ]; then
    seam_pins "$handoff/$DESIGN_NAME.lef" "$work/seam_pins.log"
    step seam-pins "$work/seam_pins.log" $?
    seam FF model "$handoff/${DESIGN_NAME}_FF.lib" seam_model_FF
    step seam-model-FF "$work/seam_model_FF.log" $?
    seam_arguments=("$tech_lef" "$work/seam_model_FF.result")
fi
bad=$work/bad
mkdir -p "$bad"
if ! tclsh tests/top/make_bad.tcl "$handoff" "$DESIGN_NAME" "$bad" "${seam_arguments[@]}" > "$bad/make_bad.log" 2>&1; then
    echo "FAIL  the altered views could not be made (see $bad/make_bad.log)"
    tail -5 "$bad/make_bad.log"
    exit 1
fi

# The layers, edges and seam bit that the altered views name depend on the layout.
altered() {
    local pattern=$1 found
    found=$(sed -n "s/^altered $pattern\$/\1/p" "$bad/make_bad.log")
    if [ -z "$found" ]; then
        echo "FAIL  $bad/make_bad.log has no line for $pattern" >&2
        exit 1
    fi
    printf '%s\n' "$found" | sed 's/[][]/\\&/g'
}
layer_from=$(altered 'pix_valid: \(\S*\) to \S*') || exit 1
layer_to=$(altered 'pix_valid: \S* to \(\S*\)') || exit 1
edge_from=$(altered 'out_valid: \(\S*\) edge to \S* edge') || exit 1
edge_to=$(altered 'out_valid: \S* edge to \(\S*\) edge') || exit 1

lef=$handoff/$DESIGN_NAME.lef
ss=$handoff/${DESIGN_NAME}_SS.lib
ff=$handoff/${DESIGN_NAME}_FF.lib
cases=(
    "lef_layer    views    FAIL lef-pins: pix_valid is on $layer_to in the abstract and on $layer_from in the layout"
    "lef_side     views    FAIL lef-pins: out_valid is on the $edge_to edge in the abstract and on the $edge_from edge in the layout"
    "lib_width    views    FAIL liberty-pins: .*SS model: bus out_dose is 79 bits wide, the netlist's 80"
    "lib_direction views   FAIL liberty-pins: .*FF model: out_ready is an output, the netlist's input"
    "arc_missing  views    FAIL arcs: pix_valid hold_rising from clk is in the SS model only"
    "kinder       compare  FAIL kinder: out_valid setup at SS"
    "scan_arcs    compare  FAIL untimed: scan_out\\[0\\] setup at SS: the model times it"
    "ff_from_ss   compare  FAIL clock-to-output: .* the FF model gives the SS corner's"
)
if [ "$abutted" -eq 1 ]; then
    hold_bit=$(altered '\(ring_in_\S*\): hold requirement .*') || exit 1
    cases+=(
        "seam_track   seam-pins FAIL seam-pins: ring_out_data\\[7\\] of the west channel, .* meets no shape of ring_in_data\\[7\\] of the east channel"
        "seam_stray   seam-pins FAIL seam-pins: ring_rst_n of the west channel touches the seam"
        "seam_hold    seam     FAIL seam-hold: $hold_bit at FF with the east channel's ring_clk $skew ps late"
        "seam_clock_to_output seam FAIL seam-hold: ring_in_valid at FF with the east channel's ring_clk $skew ps late"
    )
fi
results=()
for entry in "${cases[@]}"; do
    read -r name part expected <<< "$entry"
    log=$bad/$name.log
    case "$name" in
        lef_*) views "$bad/$name.lef" "$ss" "$ff" "$log" ;;
        lib_width) views "$lef" "$bad/$name.lib" "$ff" "$log" ;;
        lib_direction|arc_missing) views "$lef" "$ss" "$bad/$name.lib" "$log" ;;
        kinder|scan_arcs)
            top SS "$lef" "$bad/$name.lib" "bad/top_$name" &&
                compare "$work/bad/top_$name.result" "$work/top_FF.result" "$log" ;;
        ff_from_ss)
            top FF "$lef" "$bad/$name.lib" "bad/top_$name" &&
                compare "$work/top_SS.result" "$work/bad/top_$name.result" "$log" ;;
        seam_track|seam_stray) seam_pins "$bad/$name.lef" "$log" ;;
        seam_hold|seam_clock_to_output) seam FF model "$bad/$name.lib" "bad/$name" ;;
    esac
    code=$?
    if [ "$code" -eq 0 ]; then
        results+=("FAIL  $name: the $part part passed on an altered view")
    elif ! grep -Eq -- "$expected" "$log"; then
        results+=("FAIL  $name: the $part part failed (exit $code) without the line: $expected")
    else
        results+=("ok    $name: $(grep -E -m1 -- "$expected" "$log")")
    fi
done
printf '%s\n' "${results[@]}"
caught=$(printf '%s\n' "${results[@]}" | grep -c '^ok ')
if [ "$caught" -ne "${#cases[@]}" ] || [ "$failures" -ne 0 ]; then
    echo "top check on altered views: $caught of ${#cases[@]} caught"
    exit 1
fi
echo "top check on altered views: all ${#cases[@]} caught"
