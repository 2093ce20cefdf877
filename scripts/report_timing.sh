#!/bin/bash
# =====================================================================
# report_timing.sh
# Port budget, worst path, scan hold or path class report of both levels
# =====================================================================

set -u

report=${1:-}
grade=${SPEED_GRADE:-}
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

case "$report" in
    port_budgets) sessions="flat:ss flat:ff part:ss part:ff" ;;
    worst_paths)  sessions="part:ss part:ff top:ss top:ff flat:ss flat:ff" ;;
    scan_hold)    sessions="part:ff top:ff" ;;
    path_classes) sessions="part:ss top:ss flat:ss" ;;
    *)            echo "usage: SPEED_GRADE=800|900 $0 port_budgets|worst_paths|scan_hold|path_classes"; exit 2 ;;
esac
name=$report

fail() {
    echo "  cannot run: $1"
    echo "REPORT FAIL $name"
    exit 1
}

[ -n "${STA:-}" ] || fail "STA is not set; run the report through make"

# An unset grade would give the SDC's default, so it is never assumed here.
case "$grade" in
    800|900) export SPEED_GRADE=$grade ;;
    *)       fail "SPEED_GRADE is '$grade', not 800 or 900" ;;
esac

# Hold does not depend on the period, so the scan hold report serves both
# grades. The others are named and filed by their grade.
folder=$report
if [ "$report" != scan_hold ]; then
    name="$report $grade MHz"
    folder=${report}_$grade
fi

# ---------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------

export PART_NETLIST=${PART_NETLIST:-build/sph_part/final.v}
export TOP_NETLIST=${TOP_NETLIST:-build/flowtop/final.v}
export REPORT_OUT=${REPORT_OUT:-${REPORT_ROOT:-build/reports}/$folder}
jobs=${REPORT_JOBS:-4}
rm -rf "$REPORT_OUT"
mkdir -p "$REPORT_OUT"

declare -A libs=([ss]="${CELL_LIBS_SS:-} ${SRAM_LIBS:-}" [ff]="${CELL_LIBS_FF:-} ${SRAM_LIBS:-}")
declare -A part_spef=([ss]=${PART_SPEF_SS:-build/sph_part/final_ss.spef} [ff]=${PART_SPEF_FF:-build/sph_part/final_ff.spef})
declare -A top_spef=([ss]=${TOP_SPEF_SS:-build/flowtop/final.spef} [ff]=${TOP_SPEF_FF:-build/flowtop/final.spef})
declare -A part_view=([ss]=${PART_VIEW_SS:-build/sph_part/abstract/sph_part_SS.lib}
                      [ff]=${PART_VIEW_FF:-build/sph_part/abstract/sph_part_FF.lib})

for corner in ss ff; do
    [ -n "${libs[$corner]// /}" ] || fail "no Liberty for corner $corner (CELL_LIBS_${corner^^}, SRAM_LIBS)"
done

# The inputs are named by content, since the build folders are rebuilt in place.
inputs=$(printf '%s\n' "$PART_NETLIST" "$TOP_NETLIST" "${part_spef[@]}" "${top_spef[@]}" | sort -u)
[ "$report" = port_budgets ] || inputs="$inputs ${part_view[*]}"
sha256sum $inputs > "$REPORT_OUT/inputs.sha256" 2>&1 || fail "an input is missing: $(grep -i 'no such' "$REPORT_OUT/inputs.sha256")"

# ---------------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------------

# Sessions run side by side, at most REPORT_JOBS at a time, in the func mode.
start=$(date +%s)
for session in $sessions; do
    level=${session%%:*}
    corner=${session##*:}
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    (
        begin=$(date +%s)
        REPORT_LEVEL=$level CHECK_MODE=func CHECK_CORNER=$corner CHECK_LIBS="${libs[$corner]}" \
            PART_SPEF=${part_spef[$corner]} TOP_SPEF=${top_spef[$corner]} PART_VIEW=${part_view[$corner]} \
            timeout "${REPORT_TIMEOUT:-3600}" $STA "scripts/report_$report.tcl" > "$REPORT_OUT/${level}_$corner.log" 2>&1
        echo "$? $(( $(date +%s) - begin ))" > "$REPORT_OUT/${level}_$corner.status"
    ) &
done
wait

# ---------------------------------------------------------------------
# Sections
# ---------------------------------------------------------------------

# Flat worst paths have a second table, of the spine and the level crossings;
# the scan hold report has one for SI and one for D.
tables() {
    if [ "$report" = scan_hold ] || { [ "$report" = worst_paths ] && [ "$1" = flat ]; }; then
        echo 2
    else
        echo 1
    fi
}

# A section counts only when its session exited cleanly, said so, and
# wrote the section with its end line and at least one row.
passed=1
for session in $sessions; do
    level=${session%%:*}
    corner=${session##*:}
    stem=$REPORT_OUT/${level}_$corner
    read -r status seconds < "$stem.status" 2>/dev/null || { status=missing; seconds=0; }
    echo "$level $corner, $grade MHz ($seconds s)"
    grep -E "^  " "$stem.log"
    if [ "$status" != 0 ] || ! grep -q "^REPORT WRITTEN $report $level $corner$" "$stem.log"; then
        echo "  the session failed (exit $status), see $stem.log"
        passed=0
    elif ! tail -n 1 "$stem.txt" 2>/dev/null | grep -q "^END $level $corner$"; then
        echo "  the section $stem.txt is incomplete"
        passed=0
    elif [ "$(grep -c -E "^(GROUP |SUMMARY |1 +-?[0-9]+\.[0-9] )" "$stem.txt")" -lt "$(tables "$level")" ]; then
        echo "  the section $stem.txt has an empty table"
        passed=0
    fi
done

# ---------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------

if [ $passed -eq 1 ]; then
    case "$report" in
        port_budgets)
            python3 scripts/port_budget_table.py "$REPORT_OUT" --rtl rtl/sph_part.sv --grade "$grade" \
                --output "$REPORT_OUT/port_budgets.rst" || passed=0
            ;;
        worst_paths|scan_hold|path_classes)
            for session in $sessions; do
                cat "$REPORT_OUT/${session%%:*}_${session##*:}.txt"
                echo
            done > "$REPORT_OUT/$report.txt"
            ;;
    esac
fi

echo "$(( $(date +%s) - start )) s in all, reports in $REPORT_OUT"
if [ $passed -eq 1 ]; then
    echo "REPORT WRITTEN $name"
else
    echo "REPORT FAIL $name"
    exit 1
fi
