#!/usr/bin/env bash
# Runs the checks on bad inputs, each of which must fail
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export CHECK_DEF=${CHECK_DEF:-build/flow/3_3_place.def}
export CHECK_SYNTH_NETLIST=${CHECK_SYNTH_NETLIST:-build/synth/prm.v}
placed_netlist=${CHECK_PLACED_NETLIST:-build/flow/3_3_place.v}
work=${BAD_DIR:-build/checks/bad}
config=${CHECK_CONFIG:-flow/config.mk}
mkdir -p "$work"

# BAD_SET=portrait takes the portrait derivative's floorplan cases alone, which need only
# its layout and synthesized netlist.
set_name=${BAD_SET:-release}
inputs=("$CHECK_DEF" "$CHECK_SYNTH_NETLIST")
[ "$set_name" = portrait ] || inputs+=("$placed_netlist")
for input in "${inputs[@]}"; do
    if [ ! -f "$input" ]; then
        echo "FAIL: $input is missing, so the bad inputs cannot be made"
        exit 1
    fi
done

# Case, input kind, and the violation that the check must report
portrait_cases=(
    "ring_offset   layout   FAIL pins: ring_out_addr\\[5\\] \\(M[0-9], y [0-9.]+ to .* does not match its partner ring_in_addr\\[5\\]"
    "ring_clk_west layout   FAIL pins: ring_clk at \\(0\\.00, [0-9.]+\\) is on the west edge, not on the south edge"
    "map_turned    layout   FAIL orientation: .*u_macro is R180, which turns the macro upside down"
    "map_mirrored  layout   FAIL orientation: .*u_macro \\(MY\\) has its pins on the east edge, the floorplan faces them west"
    "ring_node_east layout  FAIL pins: ring_node_id\\[0\\] reaches x [0-9.]+, east of .* so the ring clock, reset and node number are not the west end"
    "pix_over_map  layout   FAIL pins: pix_valid at x [0-9.]+ is not between the map macros"
    "width_off_grid layout  FAIL outline: die width [0-9.]+ um is no multiple of 1\\.728 um"
    "aspect_off    layout   FAIL outline: die .* is [0-9.]+ um off 1\\.5 times its width in height, more than a row"
    "core_short    layout   FAIL utilization: the [0-9]+ instances of the linked netlist fill 5[2-9]\\.[0-9]+% of the core, outside 51\\.5 to 52%"
)
cases=(
    "utilization   layout   FAIL utilization: .* over 60%"
    "low_start     config   FAIL utilization: CORE_UTILIZATION is 60"
    "outline       layout   FAIL outline: die .* not 1.5:1"
    "pins          layout   FAIL pins: pix_valid .* on the east edge, not on the west edge"
    "macros        layout   FAIL macros: bank 0 is not north of bank 4"
    "orientation   layout   FAIL orientation: u_map.u_map0.u_macro \(R0\) has its pins on the west edge"
    "halo          layout   FAIL keepout: .*s13_word.* stands in the halo of g_bank"
    "strip         layout   FAIL keepout: no placement blockage covers the pin edge of g_bank\\\\\[0\\\\\]"
    "chain_break   layout   FAIL chains: chain 3 breaks at"
    "chain_domain  layout   FAIL chain-domain: chain 0 mixes"
    "chain_balance layout   FAIL chain-balance: chains on clk run from [0-9]+ to [0-9]+ flops, more than one apart"
    "ring_longer   layout   FAIL chain-balance: a ring chain of .* is longer than the shortest core chain"
    "chain_end     layout   FAIL chain-end: chain .* ends on u_ring.u_sync_req.meta"
    "spare_group   layout   FAIL spares: group bank3 is missing"
    "spare_cells   layout   FAIL spares: group merge0 has 3 of 4 NAND2x1_ASAP7_75t_R"
    "spare_chain   layout   FAIL chains: spare_lanes0_sdfh_0 is excluded by SCAN_EXCLUDE but stands on chain 3"
    "spare_open    layout   FAIL spares: spare_ring_nand2_0/B of a used spare is on no net"
    "spare_no_load layout   FAIL spares: spare_ring_nor2_0 is used but drives nothing"
    "spare_nodrive layout   FAIL spares: spare_ring_xor2_0/A of a used spare is on spare_ring_xor2_0_a, which nothing drives"
    "spare_clock   layout   FAIL spares: spare_ring_icg_0/CLK of a used spare is on the tie net, so it takes no clock"
    "spare_nochain layout   FAIL chains: spare_ring_sdfh_1 is on no chain"
    "wire          layout   FAIL layers: net pix_valid is routed up to level 8"
    "top_layer     config   FAIL layers: MAX_ROUTING_LAYER is M8"
    "slvt_heavy    netlist  FAIL slvt: SLVT 4 of 10 cells"
    "ungated       netlist  FAIL gating: 8 of 10 flops"
    "ungated_data  netlist  FAIL ungated: g_lane.3..u_lane.dose5.0.* has no clock gate"
    "spare_slvt    netlist  FAIL slvt: SLVT 4 of 11 cells"
    "spare_ungated netlist  FAIL ungated: spare_input_sdfh_0 has no clock gate"
    "equiv_mutant  equivalence  Verdict: NOT-EQUIVALENT"
)
case "$set_name" in
    release) ;;
    portrait) cases=("${portrait_cases[@]}") ;;
    *) echo "FAIL: BAD_SET is $set_name, neither release nor portrait"; exit 1 ;;
esac

# Runs one case and leaves a line of result in WORK/NAME.result
run_case() {
    local name=$1 kind=$2 expected=$3
    local log="$work/$name.log" result="$work/$name.result" status
    case "$kind" in
        layout)
            if ! GOOD_DEF="$CHECK_DEF" BAD_CASE="$name" BAD_DEF="$work/$name.def" \
                openroad -no_splash -exit tests/checks/bad/make_bad.tcl > "$work/$name.make.log" 2>&1; then
                echo "FAIL $name: the bad layout could not be made (see $work/$name.make.log)" > "$result"
                return
            fi
            CHECK_DEF="$work/$name.def" CHECK_CONFIG="$config" \
                openroad -no_splash -exit tests/checks/floorplan_check.tcl > "$log" 2>&1
            ;;
        config)
            case "$name" in
                low_start) edit='s/^export CORE_UTILIZATION = .*/export CORE_UTILIZATION = 60/' ;;
                top_layer) edit='s/^export MAX_ROUTING_LAYER = .*/export MAX_ROUTING_LAYER = M8/' ;;
            esac
            sed "$edit" "$config" > "$work/$name.mk"
            CHECK_CONFIG="$work/$name.mk" \
                openroad -no_splash -exit tests/checks/floorplan_check.tcl > "$log" 2>&1
            ;;
        netlist)
            CHECK_NETLIST="tests/checks/bad/$name.v" CHECK_CONFIG="$config" \
                openroad -no_splash -exit tests/checks/netlist_check.tcl > "$log" 2>&1
            ;;
        equivalence)
            # The drivers of out_dose[0] and out_dose[1] trade places in the placed netlist.
            mkdir -p "$work/$name"
            sed -e 's/out_dose\[0\]/out_dose_swap/g' -e 's/out_dose\[1\]/out_dose[0]/g' -e 's/out_dose_swap/out_dose[1]/g' \
                "$placed_netlist" > "$work/$name/netlist.v"
            bash tools/equiv.sh "$work/$name/netlist.v" "$work/$name/equiv" > "$log" 2>&1
            ;;
    esac
    status=$?
    if [ "$status" -eq 0 ]; then
        echo "FAIL $name: the check passed on a bad input" > "$result"
    elif ! grep -Eq -- "$expected" "$log"; then
        echo "FAIL $name: the check failed (exit $status) without the expected line: $expected" > "$result"
    else
        echo "ok   $name: $(grep -E -m1 -- "$expected" "$log")" > "$result"
    fi
}

# Four runs at a time, one of them on the good layout, which must not show the
# expected lines already
CHECK_CONFIG="$config" openroad -no_splash -exit tests/checks/floorplan_check.tcl > "$work/good.log" 2>&1 &
for entry in "${cases[@]}"; do
    read -r name kind expected <<< "$entry"
    rm -f "$work/$name.result"
    [ "$kind" = equivalence ] && continue
    while [ "$(jobs -rp | wc -l)" -ge 4 ]; do wait -n; done
    run_case "$name" "$kind" "$expected" &
done
wait

# The equivalence check takes four threads of its own, so it runs alone.
for entry in "${cases[@]}"; do
    read -r name kind expected <<< "$entry"
    [ "$kind" = equivalence ] && run_case "$name" "$kind" "$expected"
done

failures=0
for entry in "${cases[@]}"; do
    read -r name kind expected <<< "$entry"
    if [ "$kind" = layout ] || [ "$kind" = config ] && grep -Eq -- "$expected" "$work/good.log"; then
        echo "FAIL $name: the good layout shows the expected line too" > "$work/$name.result"
    fi
    if [ -f "$work/$name.result" ]; then
        cat "$work/$name.result"
    else
        echo "FAIL $name: no result"
    fi
    grep -q '^ok ' "$work/$name.result" 2>/dev/null || failures=$((failures + 1))
done

if [ "$failures" -ne 0 ]; then
    echo "$failures of ${#cases[@]} bad inputs were not caught as expected"
    exit 1
fi
echo "all ${#cases[@]} bad inputs caught"
