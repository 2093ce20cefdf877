#!/bin/bash
# =====================================================================
# selftest.sh
# Every project check on its bad and good inputs
# =====================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
here=tests/checks
out=build/checks/selftest
only=${1:-}
mkdir -p "$out"

failed=0
count=0

# Run one check and compare its verdict with the expected one.
expect() {
    local want=$1 name=$2
    shift 2
    case "$name" in *"$only"*) ;; *) return ;; esac
    local log=$out/$name.log
    "$@" > "$log" 2>&1
    local status=$?
    local got=PASS
    [ $status -eq 0 ] || got=FAIL
    grep -q "^CHECK $got" "$log" || got="$got (no verdict line)"
    local mark=ok
    if [ "$got" != "$want" ]; then
        mark=WRONG
        failed=$((failed + 1))
    fi
    count=$((count + 1))
    printf '%-28s expected %-4s got %-22s %s\n' "$name" "$want" "$got" "$mark"
}

# A run must also report its planted reason, or the figure it is run for.
because() {
    local name=$1 pattern=$2
    case "$name" in *"$only"*) ;; *) return ;; esac
    if ! grep -q -E "$pattern" "$out/$name.log"; then
        printf '%-28s did not report: %s\n' "$name" "$pattern"
        failed=$((failed + 1))
    fi
}

# ---------------------------------------------------------------------
# Latency
# ---------------------------------------------------------------------

expect PASS latency_basic        python3 scripts/check_latency.py
expect FAIL latency_limit_2      python3 scripts/check_latency.py --reuse --ingress-limit 2
because latency_limit_2 "ingress .*at most 2.*FAIL"
expect FAIL latency_egress_9     python3 scripts/check_latency.py --reuse --egress-limit 9
because latency_egress_9 "egress .*at most 9.*FAIL"
expect PASS latency_egress_held  python3 scripts/check_latency.py --reuse --plusargs "+egr_hold_at=300 +egr_hold_len=40"
expect FAIL latency_no_case      python3 scripts/check_latency.py --reuse --case tests/cases/none

# ---------------------------------------------------------------------
# Four-state reset
# ---------------------------------------------------------------------

# The planted fault drops the reset of the egress buffer's count.
scratch=$out/rtl_count_reset
rm -rf "$scratch"
mkdir -p "$scratch"
cp rtl/*.sv "$scratch/"
python3 - "$scratch/sph_egress.sv" <<'PYTHON'
import pathlib, re, sys
path = pathlib.Path(sys.argv[1])
text, count = re.subn(r"\n(\s*)count(\s*)<= '0;", "", path.read_text(), count=1)
path.write_text(text)
sys.exit(0 if count == 1 else 1)
PYTHON
if [ $? -eq 0 ]; then
    expect FAIL reset_x_count_reset  python3 scripts/check_reset_x.py --rtl "$scratch" --out "$out/reset_x_count_reset"
    because reset_x_count_reset "unknown: egr_valid"
else
    echo "reset_x_count_reset          cannot plant the fault: sph_egress no longer resets count"
    failed=$((failed + 1))
fi
expect FAIL reset_x_no_rtl       python3 scripts/check_reset_x.py --rtl "$out/none" --out "$out/reset_x_no_rtl"

# ---------------------------------------------------------------------
# Vt mix
# ---------------------------------------------------------------------

expect PASS vt_mix_ok            python3 scripts/check_vt_mix.py --part $here/vt/part_ok.v --top $here/vt/top_ok.v
expect FAIL vt_mix_slvt_40       python3 scripts/check_vt_mix.py --part $here/vt/part_bad.v --top $here/vt/top_ok.v
because vt_mix_slvt_40 "SLVT +40.00 %.*FAIL"
expect FAIL vt_mix_empty         python3 scripts/check_vt_mix.py --part $here/vt/empty.v
expect FAIL vt_mix_unparsed      python3 scripts/check_vt_mix.py --part $here/vt/unparsed.v

# ---------------------------------------------------------------------
# IR sum
# ---------------------------------------------------------------------

# The 900 MHz reports are the good ones at the faster grade's period,
# written at run time.
ir_900=$out/ir_900
mkdir -p "$ir_900"
for report in part_ok top_ok; do
    sed 's/"period_ns": 1.25,/"period_ns": 1.111,/' $here/ir/$report.json > "$ir_900/$report.json"
    grep -q '"period_ns": 1.111,' "$ir_900/$report.json" || echo "selftest: $ir_900/$report.json was not made"
done

expect PASS ir_sum_ok            python3 scripts/check_ir_sum.py --grade 800 --part $here/ir/part_ok.json \
                                     --top $here/ir/top_ok.json
expect PASS ir_sum_ok_900        python3 scripts/check_ir_sum.py --grade 900 --part $ir_900/part_ok.json \
                                     --top $ir_900/top_ok.json
expect FAIL ir_sum_high          python3 scripts/check_ir_sum.py --grade 800 --part $here/ir/part_ok.json \
                                     --top $here/ir/top_high.json
because ir_sum_high "VSS .*3.040%.*FAIL"
expect FAIL ir_sum_missing       python3 scripts/check_ir_sum.py --grade 800 --part $here/ir/part_ok.json \
                                     --top $here/ir/top_missing.json
expect FAIL ir_sum_swapped       python3 scripts/check_ir_sum.py --grade 800 --part $here/ir/top_ok.json \
                                     --top $here/ir/part_ok.json
expect FAIL ir_sum_wrong_grade   python3 scripts/check_ir_sum.py --grade 900 --part $here/ir/part_ok.json \
                                     --top $ir_900/top_ok.json
because ir_sum_wrong_grade "part_ok.json was run at a period of 1.25 ns, not 1.111 ns"

# ---------------------------------------------------------------------
# Port budget table
# ---------------------------------------------------------------------

# The table's exit status is its verdict. The stand-in's res_data takes
# 650 ps outside the partition, within the 800 MHz budget and over the
# 900 MHz one, and its res_valid 720 ps, within the 750 ps of its own
# budget at both grades.
budget_table() {
    if python3 scripts/port_budget_table.py "$@" --rtl $here/budgets/ports.sv; then
        echo "CHECK PASS port_budget_table"
    else
        echo "CHECK FAIL port_budget_table"
        return 1
    fi
}
sections=$out/budgets
python3 $here/budgets/make_sections.py $sections/1250 --period 1250
python3 $here/budgets/make_sections.py $sections/1111 --period 1111
python3 $here/budgets/make_sections.py $sections/negative --period 1250 --slack res_data=-3.5

expect PASS budget_table_800     budget_table $sections/1250 --grade 800 --output $sections/800.rst
because budget_table_800 "Outside the budget: none"
expect FAIL budget_table_900     budget_table $sections/1111 --grade 900 --output $sections/900.rst
because budget_table_900 "res_data takes 650.0 ps outside at SS, over 623"
expect FAIL budget_table_negative budget_table $sections/negative --grade 800 --output $sections/negative.rst
because budget_table_negative "res_data setup slack -3.5 ps in part_ss, budgeted view"
expect FAIL budget_table_wrong_grade budget_table $sections/1250 --grade 900 --output $sections/wrong.rst
because budget_table_wrong_grade "timed at a period of 1250.0 ps, not the 1111 ps of 900 MHz"

# ---------------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------------

expect PASS scan_part            python3 scripts/check_scan_shift.py $here/scan/tiny_part.v --top sph_part --chains 2 \
                                     --out $out/scan_part
expect PASS scan_top             python3 scripts/check_scan_shift.py $here/scan/tiny_top.v --top sph_top --chains 8 \
                                     --part $here/scan/tiny_part.v --out $out/scan_top
expect FAIL scan_enable_tied     python3 scripts/check_scan_shift.py $here/scan/bad_scan_enable.v --top sph_part --chains 2 \
                                     --out $out/scan_enable_tied
because scan_enable_tied "chain 1 .* [1-9][0-9]* wrong"
expect FAIL scan_unstitched      python3 scripts/check_scan_shift.py $here/scan/bad_unstitched.v --top sph_part --chains 2 \
                                     --out $out/scan_unstitched
because scan_unstitched "1 scan cells on no chain: f7"
expect FAIL scan_chain_count     python3 scripts/check_scan_shift.py $here/scan/tiny_part.v --top sph_part --chains 8 \
                                     --out $out/scan_chain_count

# ---------------------------------------------------------------------
# Pin order
# ---------------------------------------------------------------------

# Small DEFs are written from the committed pin table at run time, each
# with one planted fault. The rule case gets a table of its own swapped
# DEF, so that only the rule order can catch it.
pins=$out/pins
mkdir -p "$pins"
table=constraints/sph_top_pin_table.csv
make_def() {
    local name=$1
    shift
    python3 $here/pins/make_def.py $table --output "$pins/$name.def" "$@" \
        || echo "selftest: $pins/$name.def was not made"
}
make_def good
make_def swapped   --swap "ing_data[3]" "ing_data[4]"
make_def within    --move egr_valid 0.0005
make_def moved     --move egr_valid 0.002
make_def layer     --layer core_clk M4
make_def dropped   --drop scan_en
make_def unplaced  --unplaced core_rst_n
python3 scripts/pin_table.py "$pins/swapped.def" --run selftest --output "$pins/swapped.csv"

expect PASS pin_order_good       python3 scripts/check_pin_order.py "$pins/good.def"
expect PASS pin_order_within_1nm python3 scripts/check_pin_order.py "$pins/within.def"
expect FAIL pin_order_swapped    python3 scripts/check_pin_order.py "$pins/swapped.def"
because pin_order_swapped "position 4: ing_data\[4\] in the DEF, ing_data\[3\] in the table"
expect FAIL pin_order_moved_2nm  python3 scripts/check_pin_order.py "$pins/moved.def"
because pin_order_moved_2nm "egr_valid centre \(378.3500, 0.0420\) in the DEF"
expect FAIL pin_order_layer      python3 scripts/check_pin_order.py "$pins/layer.def"
because pin_order_layer "core_clk is on M4 in the DEF, M5 in the table"
expect FAIL pin_order_dropped    python3 scripts/check_pin_order.py "$pins/dropped.def"
because pin_order_dropped "scan_en is missing from the DEF"
expect FAIL pin_order_rule       python3 scripts/check_pin_order.py "$pins/swapped.def" --table "$pins/swapped.csv"
because pin_order_rule "position 4: ing_data\[4\] in the DEF, ing_data\[3\] in the pin order"
expect FAIL pin_order_unplaced   python3 scripts/check_pin_order.py "$pins/unplaced.def"
because pin_order_unplaced "cannot run: .*core_rst_n"
expect FAIL pin_order_no_def     python3 scripts/check_pin_order.py "$pins/none.def"

# ---------------------------------------------------------------------
# Base digest and spare reach
# ---------------------------------------------------------------------

# A small DEF is written at run time with its digest, then changed by one
# cell's place, one cell's master and one cell's orientation, and cut short.
mkdir -p "$out/digest"
python3 - "$out/digest" <<'PYTHON'
import pathlib, sys
folder = pathlib.Path(sys.argv[1])
cells = [("spare_0_tie", "TIELOx1_ASAP7_75t_L", 1000, 1080, "N"),
         ("spare_0_inv_0", "INVx1_ASAP7_75t_L", 1162, 1080, "N"),
         ("spare_0_inv_1", "INVx1_ASAP7_75t_L", 1324, 1080, "N"),
         ("spare_0_nand2", "NAND2x1_ASAP7_75t_L", 1486, 1080, "N"),
         ("spare_0_nor2", "NOR2x1_ASAP7_75t_L", 1810, 1080, "N"),
         ("spare_0_aoi21", "AOI21x1_ASAP7_75t_L", 2134, 1080, "N"),
         ("spare_0_oai21", "OAI21x1_ASAP7_75t_L", 2566, 1080, "N"),
         ("spare_0_xor2", "XOR2x1_ASAP7_75t_L", 2998, 1080, "N"),
         ("spare_0_buf", "BUFx2_ASAP7_75t_L", 3646, 1080, "N"),
         ("spare_0_flop", "SDFHx1_ASAP7_75t_L", 3916, 1080, "N"),
         ("u_logic_a", "NAND2x1_ASAP7_75t_L", 5000, 1350, "FS"),
         ("u_logic_far", "INVx1_ASAP7_75t_L", 40000, 1350, "FS")]
def write(name, rows, count=None):
    lines = ["VERSION 5.8 ;", "DESIGN tiny ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"COMPONENTS {len(rows) if count is None else count} ;"]
    lines += [f"    - {n} {m} + PLACED ( {x} {y} ) {o} ;" for n, m, x, y, o in rows]
    lines += ["END COMPONENTS", "END DESIGN"]
    (folder / name).write_text("\n".join(lines) + "\n")
write("base.def", cells)
moved = list(cells); moved[3] = moved[3][:2] + (1540,) + moved[3][3:]
write("moved.def", moved)
resized = list(cells); resized[8] = (resized[8][0], "BUFx4_ASAP7_75t_L") + resized[8][2:]
write("resized.def", resized)
flipped = list(cells); flipped[10] = flipped[10][:4] + ("N",)
write("flipped.def", flipped)
write("short.def", cells, count=len(cells) + 1)
PYTHON
digest_folder=$out/digest
python3 scripts/base_digest.py --digest "$digest_folder/base.digest" --level tiny "$digest_folder/base.def" --write \
    > "$digest_folder/write.log" 2>&1
expect PASS digest_same          python3 scripts/base_digest.py --digest "$digest_folder/base.digest" \
                                     --level tiny "$digest_folder/base.def"
for change in moved resized flipped; do
    expect FAIL digest_$change        python3 scripts/base_digest.py --digest "$digest_folder/base.digest" \
                                     --level tiny "$digest_folder/$change.def"
    because digest_$change "DIFFERENT"
done
expect FAIL digest_short         python3 scripts/base_digest.py --digest "$digest_folder/base.digest" \
                                     --level tiny "$digest_folder/short.def"
because digest_short "cannot run: .* components read, the header gives"
expect FAIL digest_no_level      python3 scripts/base_digest.py --digest "$digest_folder/base.digest" \
                                     --level other "$digest_folder/base.def"

# The far cell lies 35 um from the group, over a reach of 20 um.
lefs=$(ls ${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef)
expect FAIL spares_far_cell      python3 scripts/spare_report.py --level tiny --def "$digest_folder/base.def" --lef $lefs
because spares_far_cell "farthest cell +3[0-9]\.[0-9] um  u_logic_far"
expect PASS spares_reach_40      python3 scripts/spare_report.py --level tiny --def "$digest_folder/base.def" --lef $lefs \
                                     --reach 40
expect FAIL spares_group_short   python3 scripts/spare_report.py --level tiny --def "$digest_folder/moved.def" --lef $lefs \
                                     --kinds 11
because spares_group_short "groups with other than 11 cells"

# ---------------------------------------------------------------------
# Flat timing and skew
# ---------------------------------------------------------------------

spef=$out/spef
mkdir -p "$spef"
for design in scan/tiny_part:sph_part scan/tiny_top:sph_top timing/clean_part:sph_part timing/clean_top:sph_top; do
    python3 $here/timing/lumped_spef.py "$here/${design%%:*}.v" --top "${design##*:}" \
        --output "$spef/$(basename "${design%%:*}").spef"
done

# Bad inputs made at run time: the top's SPEF without one loaded net, and
# the small partition with its clock gate's test enable tied high, which
# stops the clock behind it in every mode.
python3 $here/timing/lumped_spef.py $here/timing/clean_top.v --top sph_top --drop "rst_delay[2]" \
    --output $spef/clean_top_dropped.spef
sed -e 's/ICGx1_ASAP7_75t_L u_gate (.CLK(core_clk), .ENA(enable), .SE(scan_en)/TIEHIx1_ASAP7_75t_L u_tie (.H(tied_high));\n  &/' \
    -e 's/\(ICGx1_ASAP7_75t_L u_gate (.CLK(core_clk), .ENA(enable), .SE(\)scan_en/\1tied_high/' \
    -e 's/gclk, bclk, enable;/gclk, bclk, enable, tied_high;/' \
    $here/scan/tiny_part.v > $out/tiny_part_tied.v
grep -q "SE(tied_high)" $out/tiny_part_tied.v || echo "selftest: the tied clock gate was not made"
python3 $here/timing/lumped_spef.py $out/tiny_part_tied.v --top sph_part --output $spef/tiny_part_tied.spef

levels() {
    local part=$1 top=$2
    shift 2
    PART_NETLIST=$part.v TOP_NETLIST=$top.v \
        PART_SPEF_SS=$spef/$(basename "$part").spef PART_SPEF_FF=$spef/$(basename "$part").spef \
        TOP_SPEF_SS=$spef/$(basename "$top").spef TOP_SPEF_FF=$spef/$(basename "$top").spef \
        "$@"
}

# The bad inputs are timed at the faster grade. Both clean runs must show
# the period of their grade.
expect PASS flat_timing_clean_800 levels $here/timing/clean_part $here/timing/clean_top \
                                     env SPEED_GRADE=800 CHECK_OUT=$out/flat_clean_800 scripts/check_levels.sh flat_timing
because flat_timing_clean_800 "^  period 1250 ps"
expect PASS flat_timing_clean_900 levels $here/timing/clean_part $here/timing/clean_top \
                                     env SPEED_GRADE=900 CHECK_OUT=$out/flat_clean_900 scripts/check_levels.sh flat_timing
because flat_timing_clean_900 "^  period 1111 ps"
expect FAIL flat_timing_tiny     levels $here/scan/tiny_part $here/scan/tiny_top \
                                     env SPEED_GRADE=900 CHECK_OUT=$out/flat_tiny scripts/check_levels.sh flat_timing
because flat_timing_tiny "hold .*FAIL"
expect FAIL flat_timing_gate_tied levels $out/tiny_part_tied $here/scan/tiny_top \
                                     env SPEED_GRADE=900 CHECK_OUT=$out/flat_tied scripts/check_levels.sh flat_timing
because flat_timing_gate_tied "untimed: u_part_sw/f4/CLK"
expect FAIL flat_timing_unannotated levels $here/timing/clean_part $here/timing/clean_top \
                                     env TOP_SPEF_SS=$spef/clean_top_dropped.spef TOP_SPEF_FF=$spef/clean_top_dropped.spef \
                                     SPEED_GRADE=900 CHECK_OUT=$out/flat_dropped scripts/check_levels.sh flat_timing
because flat_timing_unannotated "unannotated drivers 1,.*FAIL"
expect FAIL flat_timing_missing  env SPEED_GRADE=900 PART_NETLIST=$out/none.v CHECK_OUT=$out/flat_missing \
                                     scripts/check_levels.sh flat_timing
expect FAIL flat_timing_no_grade levels $here/timing/clean_part $here/timing/clean_top \
                                     env -u SPEED_GRADE CHECK_OUT=$out/flat_no_grade scripts/check_levels.sh flat_timing
because flat_timing_no_grade "cannot run: SPEED_GRADE is '', not 800 or 900"
expect PASS skew_clean           levels $here/timing/clean_part $here/timing/clean_top \
                                     env SPEED_GRADE=800 CHECK_OUT=$out/skew_clean scripts/check_levels.sh skew
expect FAIL skew_tiny_limit_10   levels $here/scan/tiny_part $here/scan/tiny_top \
                                     env SPEED_GRADE=800 CHECK_OUT=$out/skew_tiny CHECK_SKEW_LIMIT=10 \
                                     scripts/check_levels.sh skew
because skew_tiny_limit_10 "skew .*at most 10 ps.*FAIL"

echo "$count runs, $failed with the wrong verdict, logs in $out"
[ $count -gt 0 ] && [ $failed -eq 0 ]
