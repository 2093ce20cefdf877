#!/bin/sh
# =====================================================================
# run.sh
# Builds and runs the partition testbench
# =====================================================================

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/partctl/part}
runs=${*:-corrupt basic edge repeat_limit barrier barrier_open reset reset_pulse short random1 random2 random3 workload}
mkdir -p "$out"

# Build
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_part -Mdir "$out/obj" -o tb_part \
  -y "$root/rtl" -y "$root/tb/models" \
  "$root/rtl/sph_pkg.sv" "$root/tests/part/icg_model.sv" "$root/tests/part/tb_part.sv" \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "FAIL build"; exit 1; }

# File list for the four-state simulator, which FOUR_STATE=1 adds to every run
python3 -c 'import json, sys; print("\n".join(sys.argv[1] + "/" + f for f in json.load(open(sys.argv[1] + "/designs/sph_part.json"))["files"]))' \
  "$root" > "$out/files.f"
printf '%s\n' "$root/tb/models/fakeram_256x128.sv" "$root/tb/models/fakeram7_64x256.sv" \
  "$root/tests/part/icg_model.sv" "$root/tests/part/tb_part.sv" >> "$out/files.f"

# A run passes on the bench's PASS line with no assertion or error report
passed() {
  grep -q '^PASS' "$1" && ! grep -q -i -E '^error|%error|assertion failed' "$1"
}

# Runs, each a case of the top testbench cut to partition 0
status=0
for run in $runs; do
  case $run in
    reset)       vectors=reset; options="+reset_at=700 +reset_length=4" ;;
    reset_pulse) vectors=reset; options="+reset_at=1300 +reset_length=1" ;;
    corrupt)     vectors=basic; options="" ;;
    random*)     vectors=$run;  options="+seed=${run#random} +grant=10 +gap=30" ;;
    *)           vectors=$run;  options="" ;;
  esac
  case $vectors in
    random*) python3 "$root/tests/part/make_vectors.py" random --seed "${run#random}" \
               --out "$out/$vectors" > /dev/null || status=1 ;;
    *)       python3 "$root/tests/part/make_vectors.py" "$vectors" --out "$out/$vectors" \
               > /dev/null || status=1 ;;
  esac

  # One flipped result bit must make the bench fail
  if [ "$run" = corrupt ]; then
    mkdir -p "$out/corrupt"
    cp "$out/basic/stimulus.hex" "$out/corrupt/"
    python3 -c 'import sys; lines = open(sys.argv[1]).read().split(); lines[2] = "%050x" % (int(lines[2], 16) ^ 1); print("\n".join(lines))' \
      "$out/basic/expected.hex" > "$out/corrupt/expected.hex"
    vectors=corrupt
  fi

  "$out/obj/tb_part" +dir="$out/$vectors" $options > "$out/$run.log" 2>&1
  if passed "$out/$run.log"; then
    result=PASS
  else
    result=FAIL
  fi
  if [ "${FOUR_STATE:-0}" = 1 ]; then
    "$root/tools/sim_four_state.sh" "$out/files.f" tb_part "$out/$run.four.log" \
      +dir="$out/$vectors" $options
    if passed "$out/$run.four.log"; then
      result="$result, four-state PASS"
    else
      result="$result, four-state FAIL"
    fi
  fi
  if [ "$run" = corrupt ]; then
    case $result in
      FAIL*four-state\ FAIL | FAIL) result="PASS (the bench rejects a wrong result)" ;;
      *)                           result="FAIL (a wrong result passed)" ;;
    esac
  fi
  case $result in FAIL* | *four-state\ FAIL) status=1 ;; esac
  printf '%-14s %s\n' "$run" "$result"
  grep -h -m 5 'ERROR\|Error\|rate\|reset at' "$out/$run.log"
done
exit $status
