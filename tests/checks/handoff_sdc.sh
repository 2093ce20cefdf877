#!/bin/bash
# =============================================================================
# handoff_sdc.sh
# Stand-alone SDC check on its good and bad inputs
# =============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=build/handoff_work/sdc_selftest
check=flow/handoff/check_sdc.sh
good=${HANDOFF_SDC:-build/handoff/sph_top_900_func.sdc}
other_grade=${HANDOFF_OTHER_GRADE_SDC:-build/handoff/sph_top_800_func.sdc}
rm -rf "$out"
mkdir -p "$out/inputs"

for sdc in "$good" "$other_grade"; do
    if [ ! -f "$sdc" ]; then
        echo "handoff_sdc: no $sdc; run make handoff first"
        exit 1
    fi
done

# -----------------------------------------------------------------------------
# Planted faults
# -----------------------------------------------------------------------------

plant() {
    local name=$1 script=$2
    sed -e "$script" "$good" > "$out/inputs/$name.sdc"
    if cmp -s "$good" "$out/inputs/$name.sdc"; then
        echo "handoff_sdc: the fault $name was not planted"
        exit 1
    fi
}

plant misspelt_port    's/\[get_ports scan_en\]/[get_ports scan_enable]/'
plant source_left      '0,/^set_propagated_clock/s//source \/opt\/signoff\/sdc.tcl\n&/'
plant no_output_delay  '/^set_output_delay/d'
plant reference_pin    's/\(set reference_pin \[get_pins {[^}]*\)\/CLK}/\1\/CK}/'
cp "$good" "$out/inputs/good.sdc"
cp constraints/sph_top.sdc "$out/inputs/committed.sdc"
cp "$other_grade" "$out/inputs/other_grade.sdc"

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# Four sessions at a time; each reads the whole routed top.
runs="good misspelt_port source_left no_output_delay reference_pin committed other_grade"
for name in $runs; do
    "$check" "$out/inputs/$name.sdc" "$out/$name" > "$out/$name.log" 2>&1 &
    while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
        sleep 2
    done
done
STA=false "$check" "$out/inputs/good.sdc" "$out/no_verdict" > "$out/no_verdict.log" 2>&1 &
wait

failed=0
count=0

expect() {
    local want=$1 name=$2 pattern=${3:-}
    local log=$out/$name.log
    local got=FAIL
    grep -q "^CHECK PASS handoff_sdc " "$log" && got=PASS
    grep -q -E "^CHECK (PASS|FAIL) handoff_sdc " "$log" || got="$got (no verdict line)"
    local mark=ok
    if [ "$got" != "$want" ]; then
        mark=WRONG
    elif [ -n "$pattern" ] && ! grep -q -E "$pattern" "$log"; then
        mark="WRONG (did not report: $pattern)"
    fi
    [ "$mark" = ok ] || failed=$((failed + 1))
    count=$((count + 1))
    printf '%-18s expected %-4s got %-22s %s\n' "$name" "$want" "$got" "$mark"
}

expect PASS good
expect FAIL misspelt_port    "scan_enable.*not found"
expect FAIL source_left      "refers to the sign-off flow: source /opt/signoff/sdc.tcl"
expect FAIL no_output_delay  "unconstrained"
expect FAIL reference_pin    "not found"
expect FAIL committed        "refers to the sign-off flow: .*SIGNOFF_MODE"
expect FAIL other_grade      "applied constraint (missing|added): create_clock .*-period"
expect FAIL no_verdict       "without a verdict"

echo "$count runs, $failed with the wrong verdict, logs in $out"
[ $failed -eq 0 ]
