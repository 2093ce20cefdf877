#!/bin/sh
# =====================================================================
# expect_mismatch.sh
# Passes on a bench run failed by negative-density results alone
# =====================================================================

# Usage: expect_mismatch.sh LOG EXPECTED
# The run must end, report every result, and fail only on mismatches, one
# for each density result of EXPECTED whose rho has its sign bit set.
log=$1
expected=$2

[ -f "$log" ] || { echo "FAIL: no bench log $log (the build failed or the run did not start)"; exit 1; }
[ -f "$expected" ] || { echo "FAIL: no expected results $expected"; exit 1; }

last=$(grep -v '^- ' "$log" | tail -n 1)
errors=$(grep -c '%Error' "$log")
mismatches=$(grep -c '%Error.*: mismatch$' "$log")
results=$(sed -n 's/^results: \([0-9]*\) received, \([0-9]*\) checked.*/\1 \2/p' "$log")
negative=$(python3 -c '
import sys
lines = [int(line, 16) for line in open(sys.argv[1]) if not line.startswith("ffff")]
print(sum(1 for value in lines if not value >> 191 & 1 and value >> 31 & 1))
' "$expected")

# Verdict
if [ "$last" != "BENCH FAIL" ]; then
    echo "FAIL: the run ended on '$last', not on BENCH FAIL"
    exit 1
fi
if [ "$errors" -ne "$mismatches" ]; then
    echo "FAIL: $errors errors, of which $mismatches are result mismatches"
    grep '%Error' "$log" | grep -v ': mismatch$' | head -5
    exit 1
fi
set -- $results
if [ $# -ne 2 ] || [ "$1" -ne "$2" ]; then
    echo "FAIL: results received and checked differ ($results)"
    exit 1
fi
if [ "$mismatches" -eq 0 ] || [ "$mismatches" -ne "$negative" ]; then
    echo "FAIL: $mismatches mismatching results, $negative negative densities expected"
    exit 1
fi
echo "PASS: the run fails as it must, on $mismatches mismatching results of $1, one for each negative density"
grep -m 1 ': mismatch$' "$log" | sed 's/^.*%Error: /  first: /'
