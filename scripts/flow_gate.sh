#!/usr/bin/env bash
# Flow result gate: holds a routed level to its open items
set -uo pipefail

level=$1
def=$2
out=$3
pending=${4:-signoff/pending}
mkdir -p "$out"
log=$out/openroad.log

# Run the checks on the routed layout, one corner a session
for corner in ss ff; do
    echo "gate: $level at $corner"
    GATE_CORNER=$corner GATE_DEF=$def GATE_OUT=$out openroad -exit -no_splash -threads "${THREADS:-8}" \
        scripts/flow_gate.tcl > "$out/openroad_$corner.log" 2>&1
    status=$?
    if [ $status -ne 0 ] || ! grep -q "^gate: done" "$out/openroad_$corner.log"; then
        echo "gate: the check did not finish at $corner (exit $status), see $out/openroad_$corner.log"
        tail -n 20 "$out/openroad_$corner.log"
        echo "0 passed, 1 failed"
        exit 1
    fi
done
cat "$out/openroad_ss.log" "$out/openroad_ff.log" > "$log"

# Collect the figures
figure() {
    awk -v name="$1" '$1 == "GATE" && $2 == name { print $3 }' "$log" | tail -n 1
}
unmatched=$(awk '/^gate: constraints /,/^gate: constraints read/' "$out/openroad_ss.log" | grep -cE "WARNING|ERROR")
drc_report=${GATE_DRC_REPORT:-$(dirname "$def")/reports/5_route_drc.rpt}
if [ -f "$drc_report" ]; then
    drc=$(grep -ciE "violation type" "$drc_report")
else
    echo "gate: no router DRC report at $drc_report"
    drc=missing
fi

passed=0
failed=0

# Judge one item against its limit, or its open row
judge() {
    local key=$1 value=$2 ok=$3
    if [ -z "$value" ]; then
        echo "FAIL $key: no figure in $log"
        failed=$((failed + 1))
    elif [ "$ok" = 1 ]; then
        echo "PASS $key: $value"
        passed=$((passed + 1))
    elif grep -qE "^flow_${level}_${key}[[:space:]]" "$pending" 2>/dev/null; then
        echo "OPEN $key: $value (listed in $pending)"
        passed=$((passed + 1))
    else
        echo "FAIL $key: $value"
        failed=$((failed + 1))
    fi
}

is_zero() { [ "$1" = 0 ] && echo 1 || echo 0; }
not_negative() { awk -v v="$1" 'BEGIN { print (v != "" && v >= 0) ? 1 : 0 }'; }

value=$(awk '/^gate: check_setup$/,/^gate: check_setup done$/' "$log" | grep -vcE "^gate: check_setup|^\s*$")
judge unconstrained "$value" "$(is_zero "$value")"
judge unmatched_constraints "$unmatched" "$(is_zero "$unmatched")"
value=$(figure illegal_placement); judge illegal_macro "$value" "$(is_zero "$value")"
value=$(figure unconnected_supply_VDD); judge unconnected_supply_VDD "$value" "$(is_zero "$value")"
value=$(figure unconnected_supply_VSS); judge unconnected_supply_VSS "$value" "$(is_zero "$value")"
value=$(figure unrouted_nets); judge unrouted "$value" "$(is_zero "$value")"
judge router_drc "$drc" "$(is_zero "$drc")"
value=$(figure setup_wns_ps); judge setup "$value" "$(not_negative "$value")"
value=$(figure hold_wns_ss_ps); judge hold_ss "$value" "$(not_negative "$value")"
value=$(figure hold_wns_ff_ps); judge hold_ff "$value" "$(not_negative "$value")"

echo "gate: $level $passed passed, $failed failed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
