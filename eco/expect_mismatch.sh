#!/bin/sh
# =====================================================================
# expect_mismatch.sh
# Passes on a bench run failed by the expected result mismatches alone
# =====================================================================

# Usage: expect_mismatch.sh LOG EXPECTED [MODEL]
# The run must end, report every result, and fail only on mismatches. With
# two arguments there must be one for each density result of EXPECTED whose
# rho has its sign bit set (ECO 1). With MODEL, the folder of the model that
# the RTL under test keeps to, the mismatches must be exactly the results in
# which that model, run on the case's ingress.hex, differs from EXPECTED,
# and each result received must be that model's (ECO 2).
log=$1
expected=$2
model=${3:-}

[ -f "$log" ] || { echo "FAIL: no bench log $log (the build failed or the run did not start)"; exit 1; }
[ -f "$expected" ] || { echo "FAIL: no expected results $expected"; exit 1; }
[ -z "$model" ] || [ -d "$model/sph_model" ] || { echo "FAIL: no model in $model"; exit 1; }

last=$(grep -v '^- ' "$log" | tail -n 1)
errors=$(grep -c '%Error' "$log")
mismatches=$(grep -c '%Error.*: mismatch$' "$log")
results=$(sed -n 's/^results: \([0-9]*\) received, \([0-9]*\) checked.*/\1 \2/p' "$log")
if [ -z "$model" ]; then
negative=$(python3 -c '
import sys
lines = [int(line, 16) for line in open(sys.argv[1]) if not line.startswith("ffff")]
print(sum(1 for value in lines if not value >> 191 & 1 and value >> 31 & 1))
' "$expected")
fi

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

# Mismatches against another model's results
if [ -n "$model" ]; then
    python3 - "$log" "$expected" "$model" "$1" "$mismatches" <<'PYTHON'
import os
import re
import sys

log, expected, model, total, counted = sys.argv[1:6]
sys.path.insert(0, os.path.abspath(model))
from sph_model.records import PARTITIONS  # noqa: E402
from sph_model.spine import System  # noqa: E402

MASK = (1 << 192) - 1 & ~(1 << 190)

# The other model's results, keyed by partition, batch and index
beats = []
with open(os.path.join(os.path.dirname(expected), "ingress.hex")) as handle:
    for line in handle:
        if line.startswith("ffff"):
            break
        value = int(line, 16)
        beats.append((value >> 256, value & ((1 << 256) - 1)))
system = System()
system.feed(beats)
lines = system.expected()
keys = [(PARTITIONS[part], batch, index) for part, batches in enumerate(system.batches)
        for batch, run in enumerate(batches) for index in sorted(run.results)]
other = {key: result for key, (_, result) in zip(keys, lines)}

with open(expected) as handle:
    wanted = [int(line, 16) & ((1 << 192) - 1) for line in handle if not line.startswith("ffff")]
if len(wanted) != len(keys):
    print("FAIL: %s lists %d results, the model %d" % (expected, len(wanted), len(keys)))
    sys.exit(1)
want = dict(zip(keys, wanted))
moved = {key for key in keys if want[key] != other[key]}

# Mismatches that the run reported
pattern = re.compile(r"partition (\w+) batch (\d+) index (\d+): mismatch\n\s+expected ([0-9a-f]+)\n"
                     r"\s+received ([0-9a-f]+)\n")
with open(log) as handle:
    found = pattern.findall(handle.read())
seen = set()
for part, batch, index, logged, received in found:
    key = (part, int(batch), int(index))
    if key not in moved:
        print("FAIL: %s batch %s index %s mismatches, but the model gives the expected result"
              % key)
        sys.exit(1)
    if int(logged, 16) & MASK != want[key] & MASK or int(received, 16) & MASK != other[key]:
        print("FAIL: %s batch %s index %s: the result received is not the model's" % key)
        sys.exit(1)
    seen.add(key)
missing = sorted(moved - seen)
if not moved or missing or len(found) != len(seen) or len(found) != int(counted):
    print("FAIL: %d mismatches reported, %d results differ from the model's (%d not reported)"
          % (len(found), len(moved), len(missing)))
    sys.exit(1)
print("PASS: the run fails as it must, on %d mismatches of %s results, each the result of %s"
      % (len(found), total, model))
PYTHON
    status=$?
    [ $status -eq 0 ] && grep -m 1 ': mismatch$' "$log" | sed 's/^.*%Error: /  first: /'
    exit $status
fi

if [ "$mismatches" -eq 0 ] || [ "$mismatches" -ne "$negative" ]; then
    echo "FAIL: $mismatches mismatching results, $negative negative densities expected"
    exit 1
fi
echo "PASS: the run fails as it must, on $mismatches mismatching results of $1, one for each negative density"
grep -m 1 ': mismatch$' "$log" | sed 's/^.*%Error: /  first: /'
