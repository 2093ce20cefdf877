#!/bin/sh
# =====================================================================
# run.sh
# Builds sph_tb once and runs its runs
# =====================================================================
#
# Usage: tests/bench/run.sh [-n] [PATTERN]
#   -n       reuse the last build
#   PATTERN  runs whose plusargs contain it (all runs by default)
# BENCH_EXTRA holds simulator options added to every run, and BENCH_RTL
# another folder of RTL to build against. FOUR_STATE=1 repeats every run
# in the four-state simulator.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BENCH_BUILD:-$root/build/bench}
runs=$root/tests/bench/runs
rtl=${BENCH_RTL:-$root/rtl}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

rebuild=1
if [ "${1:-}" = "-n" ]; then
  rebuild=0
  shift
fi
pattern=${1:-}

# ---------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------

mkdir -p "$build/logs"

# The kit's verilog has the clock gate only in its RVT flavour, so the
# LVT cell that the RTL names is mapped onto it for simulation.
cat > "$build/icg_lvt.sv" <<'VERILOG'
module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  ICGx1_ASAP7_75t_R u_cell (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
VERILOG

if [ $rebuild -eq 1 ]; then
  files="$rtl/sph_pkg.sv"
  for file in "$rtl"/*.sv "$root"/tb/models/*.sv; do
    [ -f "$file" ] || continue
    [ "$file" = "$rtl/sph_pkg.sv" ] && continue
    files="$files $file"
  done
  files="$files $build/icg_lvt.sv $platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  files="$files $root/tb/sph_tb.sv"

  # Four-state list, with the behavioural clock gate in place of the kit's
  {
    echo "$rtl/sph_pkg.sv"
    for file in "$rtl"/*.sv "$root"/tb/models/*.sv; do
      [ "$file" = "$rtl/sph_pkg.sv" ] || echo "$file"
    done
    echo "$root/tests/part/icg_model.sv"
    echo "$root/tb/sph_tb.sv"
  } > "$build/four_state.f"

  rm -rf "$build/obj" "$build"/logs/*.log
  echo "building sph_tb"
  if ! verilator --binary --timing -j 4 --top-module sph_tb --timescale 1ns/1ps \
       -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
       --Mdir "$build/obj" -o sph_tb $files > "$build/logs/build.log" 2>&1; then
    tail -30 "$build/logs/build.log"
    echo "build failed, see $build/logs/build.log"
    exit 1
  fi
fi

[ -x "$build/obj/sph_tb" ] || { echo "no build in $build/obj"; exit 1; }

# ---------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------

cd "$root"
failed=0
count=0
total_start=$(date +%s.%N)
printf '%-88s %-6s %8s %10s %s\n' run result seconds cycles figures

while IFS= read -r plusargs; do
  [ -n "$plusargs" ] || continue
  case "$plusargs" in *"$pattern"*) ;; *) continue ;; esac
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$build/logs/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 "$build/obj/sph_tb" $plusargs ${BENCH_EXTRA:-} +period_ns=1.25 > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  result=FAIL
  # The simulator closes with report lines of its own, led by "- ".
  if [ "$(grep -v "^- " "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    result=PASS
  else
    failed=$((failed + 1))
  fi
  if [ "${FOUR_STATE:-0}" = 1 ]; then
    # shellcheck disable=SC2086
    "$root/tools/sim_four_state.sh" "$build/four_state.f" sph_tb "$build/logs/$name.four.log" \
      $plusargs +period_ns=1.25
    if [ "$(grep -v "^- " "$build/logs/$name.four.log" | tail -n 1)" = "BENCH PASS" ] &&
       ! grep -q -e 'BENCH FAIL' -e 'rror' "$build/logs/$name.four.log"; then
      result="$result, four-state PASS"
    else
      result="$result, four-state FAIL"
      case $result in PASS*) failed=$((failed + 1)) ;; esac
    fi
  fi
  cycles=$(sed -n 's/^FIGURE cycles //p' "$log" | tail -n 1)
  figures=$(sed -n 's/^FIGURE \(pair_rate_pct\) /\1 /p' "$log" | tail -n 1)
  printf '%-88s %-6s %8.2f %10s %s\n' "$name" "$result" "$seconds" "${cycles:--}" "$figures"
  count=$((count + 1))
done < "$runs"

total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf '%d runs, %d failed, %.1f s, logs in %s\n' "$count" "$failed" "$total" "$build/logs"
[ $count -gt 0 ] && [ $failed -eq 0 ]
