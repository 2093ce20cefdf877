#!/bin/sh
# =====================================================================
# run.sh
# Builds and runs the partition testbench
# =====================================================================

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/partctl/part}
cases=${*:-basic edge repeat_limit barrier workload}
mkdir -p "$out"

# Build
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_part -Mdir "$out/obj" -o tb_part \
  -y "$root/rtl" -y "$root/tb/models" \
  "$root/rtl/sph_pkg.sv" "$root/tests/part/icg_model.sv" "$root/tests/part/tb_part.sv" \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "FAIL build"; exit 1; }

# Cases
status=0
for case in $cases; do
  python3 "$root/tests/part/make_vectors.py" "$case" --out "$out/$case" || status=1
  "$out/obj/tb_part" +dir="$out/$case" > "$out/$case.log" 2>&1
  if grep -q '^PASS' "$out/$case.log"; then
    result=PASS
  else
    result=FAIL
    status=1
    grep -m 5 'ERROR\|Error' "$out/$case.log"
  fi
  printf '%-14s %s\n' "$case" "$result"
  grep -h 'rate' "$out/$case.log"
done
exit $status
