#!/usr/bin/env bash
# Release 1.1's RTL against the low-power build's, cycle by cycle: tests/formal/lp_proof.sh GOLD_RTL BUILD_RTL WORK_DIR
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

gold=$(realpath "$1")
build=$(realpath "$2")
work=$3
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
budget=${PROOF_WALL_S:-600}
jobs=${PROOF_JOBS:-4}
export TMPDIR=/tmp

# Units outside the change are boxes, compared at their pins. Their text, and that of every
# module under them, must be the same in both builds.
boxes=(prm_reset_sync prm_trace prm_map prm_bank prm_retire prm_ring)
boxed_files=(prm_reset_sync prm_sync prm_trace prm_map prm_map_ram prm_bank prm_bank_ram prm_retire prm_ring)

for file in "${boxed_files[@]}"; do
    if ! cmp -s "$gold/$file.v" "$build/$file.v"; then
        echo "FAIL lp-proof: $file.v differs between $gold and $build, so it cannot be a box"
        exit 1
    fi
done
if [ "$(cd "$gold" && ls ./*.v)" != "$(cd "$build" && ls ./*.v)" ]; then
    echo "FAIL lp-proof: $gold and $build hold different files"
    exit 1
fi

rm -rf "$work"
mkdir -p "$work/parts"
box_list=$(printf '%s$* ' "${boxes[@]}")
box_patterns=$(printf '%s\\$.* ' "${boxes[@]}")

# Each build flat, with its clock gates as cells of the kit and its boxes as black boxes
for side in gold build; do
    if [ "$side" = gold ]; then rtl=$gold; else rtl=$build; fi
    cat > "$work/$side.ys" <<EOF
read_liberty -lib $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $platform/lib/NLDM/fakeregfile_128x64.lib $platform/lib/NLDM/fakeram7_64x256.lib
read_slang --best-effort-hierarchy --ignore-assertions --allow-use-before-declare --top prm $(ls "$rtl"/*.v | tr '\n' ' ')
blackbox $box_list
hierarchy -top prm
proc
flatten
memory_map
opt_clean
write_json $work/$side.flat.json
EOF
    yosys -q -l "$work/$side.log" "$work/$side.ys" > /dev/null || { tail -20 "$work/$side.log"; exit 1; }
    # shellcheck disable=SC2086
    python3 tests/formal/unit.py cut "$work/$side.flat.json" "$work/$side.json" "${side}_prm" $box_patterns
done

python3 tests/formal/unit.py miters "$work/gold.json" "$work/build.json" "$work/parts" > "$work/parts/names.txt"
read -r -a parts < "$work/parts/names.txt"
if [ "${#parts[@]}" -lt 3 ] || [ "${parts[0]}" != base ]; then
    echo "FAIL lp-proof: the parts of the proof were not written"
    exit 1
fi

# One job for each part: the first cycles as a bounded run, and the induction step in parts,
# each of which takes every check of the cycle before as given. The solver starts afresh for
# every query, because in its incremental mode it does not use the equalities among the checks.
for part in "${parts[@]}"; do
    if [ "$part" = base ]; then
        options=$'mode bmc\ndepth 2'
        engine='smtbmc yices -- --noincr'
    else
        options=$'mode prove\ndepth 1'
        engine='smtbmc --induction yices -- --noincr'
    fi
    cat > "$work/parts/$part.sby" <<EOF
[options]
$options

[engines]
$engine

[script]
read_json gold.json
read_json build.json
read_verilog -formal miter.sv
prep -flatten -top miter
setundef -anyseq

[files]
$work/gold.json
$work/build.json
miter.sv $work/parts/$part.sv
EOF
done

run_part() {
    local part=$1
    local begin=$SECONDS
    local status=0
    timeout "$PROOF_WALL_S" sby -f "$PROOF_DIR/$part.sby" > "$PROOF_DIR/$part.log" 2>&1 || status=$?
    local result=open
    if grep -q -e 'DONE (PASS' -e 'returned pass for induction' "$PROOF_DIR/$part.log"; then
        result=pass
    elif grep -q -e 'DONE (FAIL' -e 'returned FAIL for induction' "$PROOF_DIR/$part.log"; then
        result=fail
    elif [ "$status" -eq 124 ]; then
        result=timeout
    fi
    printf '%-22s %-8s %4d s\n' "$part" "$result" $((SECONDS - begin))
}
export -f run_part
export PROOF_DIR=$work/parts PROOF_WALL_S=$budget

printf '%s\n' "${parts[@]}" | xargs -P "$jobs" -I{} bash -c 'run_part {}' | tee "$work/parts.txt"

if [ "$(wc -l < "$work/parts.txt")" -ne "${#parts[@]}" ]; then
    echo "FAIL lp-proof: $(wc -l < "$work/parts.txt") of ${#parts[@]} parts ran"
    exit 1
fi

# A reach part asserts what fails wherever the assumptions of its step can all hold, so it
# must fail.
reach=$(awk '$1 ~ /reach$/' "$work/parts.txt" | wc -l)
reached=$(awk '$1 ~ /reach$/ && $2 == "fail"' "$work/parts.txt" | wc -l)
total=$(awk '$1 !~ /reach$/' "$work/parts.txt" | wc -l)
passed=$(awk '$1 !~ /reach$/ && $2 == "pass"' "$work/parts.txt" | wc -l)
if [ "$reached" -ne "$reach" ]; then
    echo "FAIL lp-proof: the assumptions of $((reach - reached)) of $reach steps were not shown to hold together"
    exit 1
fi
if [ "$passed" -eq "$total" ] && [ "$total" -eq $((${#parts[@]} - reach)) ]; then
    echo "PASS lp-proof: release 1.1 and the build agree at every output and box pin in every cycle after a core reset ($total of $total parts)"
    exit 0
fi
for part in $(awk '$1 !~ /reach$/ && $2 == "fail" {print $1}' "$work/parts.txt"); do
    grep -o 'failed assertion.*' "$work/parts/$part.log" | head -3 | sed "s|^|$part: |"
done

# Where a part fails, a bounded run of both builds on one fixed stimulus looks for a cycle in
# which an output or box pin differs. Only such a cycle shows that they are not equivalent.
cat > "$work/parts/difference.sby" <<EOF
[options]
mode bmc
depth 24

[engines]
smtbmc yices

[script]
read_json gold.json
read_json build.json
read_verilog -formal miter.sv
prep -flatten -top miter
setundef -anyseq

[files]
$work/gold.json
$work/build.json
miter.sv $work/parts/difference.sv
EOF
timeout "$budget" sby -f "$work/parts/difference.sby" > "$work/parts/difference.log" 2>&1 || true
if grep -q 'DONE (FAIL' "$work/parts/difference.log"; then
    cycle=$(grep -o 'failed assertion .* step [0-9]*' "$work/parts/difference.log" | head -1 | awk '{print $NF}')
    pins=$(grep -o 'failed assertion .*miter.sv:[0-9]*' "$work/parts/difference.log" | sed 's/.*miter.sv://' | sort -un |
        while read -r line; do sed -n "${line}p" "$work/parts/difference.sv" | sed 's/^[^\\]*\\g\.\([^ ]*\) .*/\1/'; done | sort -u | tr '\n' ' ')
    echo "FAIL lp-proof: not equivalent: ${pins% } differ in cycle $cycle after the core reset (trace in $work/parts/difference)"
    exit 1
fi
echo "FAIL lp-proof: not proved ($passed of $total parts), and no difference within 24 cycles of the fixed stimulus"
exit 1
