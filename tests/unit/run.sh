#!/usr/bin/env bash
# =====================================================================
# run.sh
# Build and run the datapath unit tests
# =====================================================================

set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../.." && pwd)"
build="${BUILD_DIR:-$root/build/unit}"
python="${PYTHON:-python3}"
package="${PACKAGE:-$root/rtl/sph_pkg.sv}"
mkdir -p "$build"

# Fold of the package under test
fold="$(sed -n 's/^ *localparam int FOLD *= *\([0-9]*\);.*/\1/p' "$package")"
if [ -z "$fold" ]; then
  echo "unit tests: no FOLD in $package"
  exit 1
fi
echo "unit tests: FOLD = $fold from $package"

# Testbench builds: name and wrapper
builds=(
  "primitives top_primitives.sv"
  "rec_prep   top_rec_prep.sv"
  "pair_chain top_pair_chain.sv"
  "accum      top_accum.sv"
)

# Vector files: name, the build that runs them, and "assert" where the
# vectors break the input spacing and a unit assertion must stop the run
tests=(
  "fp_mul24   primitives"
  "fp_mul32   primitives"
  "fp_add24   primitives"
  "fp_add32   primitives"
  "fp_cmp24   primitives"
  "fp_cmp32   primitives"
  "fp_recip24 primitives"
  "fp_recip32 primitives"
  "fp_rsqrt24 primitives"
  "fp_rsqrt32 primitives"
  "fix_to_fp  primitives"
  "rec_prep   rec_prep"
  "accum      accum"
  "pair_chain pair_chain"
  "pair_chain_random pair_chain"
  "pair_back_to_back  pair_chain assert"
  "rec_prep_close     rec_prep   assert"
  "accum_same_context accum      assert"
)

# Vectors
vectors="$build/vectors"
names=()
for entry in "${tests[@]}"; do
  read -r name _ _ <<< "$entry"
  names+=("$name")
done
"$python" "$here/gen_vectors.py" "$vectors" "${names[@]}" --fold "$fold" ${GEN_ARGS:-}

# Builds, four at a time
build_one() {
  local name="$1" wrapper="$2"
  verilator --binary --timing --assert -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
    --top-module unit_tb -Mdir "$build/$name" -o "$name" \
    -y "$root/rtl" -y "$here" "$package" "$here/icg_cell.sv" "$here/unit_tb.sv" "$here/$wrapper" \
    > "$build/$name.build.log" 2>&1 || { echo "BUILD FAIL $name (see $build/$name.build.log)"; return 1; }
}
export -f build_one
export root here build package

if ! printf '%s\n' "${builds[@]}" | xargs -P 4 -L 1 bash -c 'build_one $0 $1'; then
  echo "unit tests: build failed"
  exit 1
fi

# Runs
failures=0
for entry in "${tests[@]}"; do
  read -r name binary expect <<< "$entry"
  log="$build/$name.run.log"
  if [ "${expect:-}" = "assert" ]; then
    if ! "$build/$binary/$binary" +vectors="$vectors/$name.vec" > "$log" 2>&1 && grep -q 'Assertion failed' "$log"; then
      echo "PASS $name: assertion stopped the run as expected"
    else
      failures=$((failures + 1))
      echo "FAIL $name: no assertion fired"
    fi
  elif "$build/$binary/$binary" +vectors="$vectors/$name.vec" > "$log" 2>&1 && grep -q '^PASS' "$log"; then
    grep '^PASS' "$log"
  else
    failures=$((failures + 1))
    echo "FAIL $name"
    grep -E '^(FAIL|MISMATCH)|Fatal|Error' "$log" | head -5 || true
  fi
done

if [ "$failures" -ne 0 ]; then
  echo "unit tests: $failures of ${#tests[@]} failing"
  exit 1
fi
echo "unit tests: all ${#tests[@]} passed"
