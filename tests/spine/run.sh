#!/usr/bin/env bash
# =====================================================================
# run.sh
# Build and run the spine testbench
# =====================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here="$root/tests/spine"
rtl=${SPINE_RTL:-$root/rtl}
out=${SPINE_OUT:-$root/build/spine/tb}
mkdir -p "$out"

# Vectors from the reference model
python3 "$here/eos_vectors.py" "$out/eos_vectors.txt"

# The stub partition replaces rtl/sph_part.sv; other modules come from rtl/
sources=(
  "$rtl/sph_pkg.sv"
  "$here/spine_tb_pkg.sv"
  "$here/ICGx1_ASAP7_75t_L.sv"
  "$here/sph_part.sv"
  "$rtl/sph_top.sv"
  "$here/tb_spine.sv"
)

verilator --binary --timing --assert --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
  -y "$rtl" +libext+.sv --top-module tb_spine --Mdir "$out/obj" -o tb_spine "${sources[@]}" > "$out/build.log" 2>&1 || {
  tail -40 "$out/build.log"
  echo "SPINE TEST FAIL: build"
  exit 1
}

seed=${SEED:-1}
"$out/obj/tb_spine" +vectors="$out/eos_vectors.txt" +verilator+seed+"$seed" 2>&1 | tee "$out/run.log"
status=${PIPESTATUS[0]}
if [ "$status" -ne 0 ] || ! grep -q "^SPINE TEST PASS" "$out/run.log"; then
  echo "SPINE TEST FAIL: exit $status"
  exit 1
fi
