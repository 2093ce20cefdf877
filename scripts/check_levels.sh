#!/bin/bash
# =====================================================================
# check_levels.sh
# Flat timing or skew of both levels, per mode and corner
# =====================================================================

set -u

check=${1:-}
grade=${SPEED_GRADE:-}
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

case "$check" in
    flat_timing) modes="func shift" ;;
    skew)        modes="func" ;;
    *)           echo "usage: SPEED_GRADE=800|900 $0 flat_timing|skew"; exit 2 ;;
esac
name=$check

fail() {
    echo "  cannot run: $1"
    echo "CHECK FAIL $name"
    exit 1
}

[ -n "${STA:-}" ] || fail "STA is not set; run the check through make"

# An unset grade would give the SDC's default, so it is never assumed here.
case "$grade" in
    800|900) export SPEED_GRADE=$grade ;;
    *)       fail "SPEED_GRADE is '$grade', not 800 or 900" ;;
esac

# Clock arrival does not depend on the period, so skew is one check for
# both grades. Flat timing is named and filed by its grade.
folder=$check
if [ "$check" = flat_timing ]; then
    name="$check $grade MHz"
    folder=${check}_$grade
fi

# ---------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------

export PART_NETLIST=${PART_NETLIST:-build/sph_part/final.v}
export TOP_NETLIST=${TOP_NETLIST:-build/flowtop/final.v}
export CHECK_SDC=${CHECK_SDC:-constraints/sph_top.sdc}
export CHECK_OUT=${CHECK_OUT:-${CHECK_ROOT:-build/checks}/$folder}
mkdir -p "$CHECK_OUT"

# Slow corner with maximum RC, fast corner with minimum RC
declare -A libs=([ss]="${CELL_LIBS_SS:-} ${SRAM_LIBS:-}" [ff]="${CELL_LIBS_FF:-} ${SRAM_LIBS:-}")
declare -A part_spef=([ss]=${PART_SPEF_SS:-build/sph_part/final_ss.spef} [ff]=${PART_SPEF_FF:-build/sph_part/final_ff.spef})
# The top is extracted once, since the kit has one set of extraction rules.
declare -A top_spef=([ss]=${TOP_SPEF_SS:-build/flowtop/final.spef} [ff]=${TOP_SPEF_FF:-build/flowtop/final.spef})

# ---------------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------------

passed=1
for mode in $modes; do
    for corner in ss ff; do
        log=$CHECK_OUT/${mode}_${corner}.log
        [ -n "${libs[$corner]// /}" ] || fail "no Liberty for corner $corner (CELL_LIBS_${corner^^}, SRAM_LIBS)"
        CHECK_MODE=$mode CHECK_CORNER=$corner CHECK_LIBS="${libs[$corner]}" \
            PART_SPEF=${part_spef[$corner]} TOP_SPEF=${top_spef[$corner]} \
            timeout "${CHECK_TIMEOUT:-3600}" $STA "scripts/check_$check.tcl" > "$log" 2>&1
        status=$?
        verdict=$(grep -E "^CHECK (PASS|FAIL) " "$log" | tail -n 1)
        echo "$mode $corner, $grade MHz"
        echo "  read $PART_NETLIST ${part_spef[$corner]} $TOP_NETLIST ${top_spef[$corner]}"
        grep -E "^  " "$log"
        if [ -z "$verdict" ]; then
            echo "  the session ended without a verdict (exit $status), see $log"
            passed=0
        elif [ "$status" -ne 0 ] || [ "${verdict#CHECK PASS}" = "$verdict" ]; then
            passed=0
        fi
    done
done

if [ $passed -eq 1 ]; then
    echo "CHECK PASS $name"
else
    echo "CHECK FAIL $name"
    exit 1
fi
