#!/bin/bash
# =============================================================================
# check_sdc.sh
# Stand-alone check of one hand-off SDC
# =============================================================================

set -u

sdc=${1:-}
out=${2:-}
name=$(basename "${sdc%.sdc}")
flow=$(cd "$(dirname "$0")" && pwd)

fail() {
    echo "  cannot run: $1"
    echo "CHECK FAIL handoff_sdc $name"
    exit 1
}

[ -n "$sdc" ] && [ -n "$out" ] || fail "usage: $0 SDC OUT"
[ -n "${STA:-}" ] || fail "STA is not set; run the check through make"
[ -f "$sdc" ] || fail "no file $sdc"
for variable in HANDOFF_LEVEL HANDOFF_LIBS_SS HANDOFF_LIBS_FF HANDOFF_NETLIST HANDOFF_SPEF_SS HANDOFF_SPEF_FF \
        HANDOFF_APPLIED; do
    [ -n "${!variable:-}" ] || fail "$variable is not set"
done

# -----------------------------------------------------------------------------
# Own folder
# -----------------------------------------------------------------------------

# The session sees a copy of the SDC in an empty folder, and the sign-off
# helper's folder is covered by an empty one in a mount namespace of its own.
out=$(mkdir -p "$out" && cd "$out" && pwd)
rm -rf "$out/sdc" "$out/empty"
mkdir -p "$out/sdc" "$out/empty"
cp "$sdc" "$out/sdc/$name.sdc"

failures=()
while IFS= read -r line; do
    failures+=("refers to the sign-off flow: $line")
done < <(grep -v '^\s*#' "$out/sdc/$name.sdc" \
         | grep -E '(^|[^[:alnum:]_])source([^[:alnum:]_]|$)|/opt/signoff|at_mean_arrival|mean_clock_arrival|SIGNOFF_MODE|SPEED_GRADE|::env|clock_tree_built')

hide=""
if [ -e /opt/signoff ]; then
    hide="mount --bind $out/empty /opt/signoff &&"
fi

# -----------------------------------------------------------------------------
# Session
# -----------------------------------------------------------------------------

log=$out/session.log
(cd "$out/sdc" && env -u SIGNOFF_MODE -u SPEED_GRADE -u PART_VIEWS HANDOFF_SDC="$out/sdc/$name.sdc" \
    timeout "${CHECK_TIMEOUT:-1800}" unshare --map-root-user --mount \
    sh -c "$hide exec \"\$@\"" check $STA "$flow/check_sdc.tcl") > "$log" 2>&1
status=$?

verdict=$(grep -E "^CHECK (PASS|FAIL) handoff_sdc " "$log" | tail -n 1)
if [ -z "$verdict" ]; then
    failures+=("the session ended without a verdict (exit $status), see $log")
elif [ "$status" -ne 0 ]; then
    failures+=("the session ended with exit $status")
fi

# Every warning or error once the SDC is being read counts, and any error
# before it.
while IFS= read -r line; do
    failures+=("$line")
done < <(awk '/^check_sdc: reading /{sdc=1} /^\[?(Error|ERROR)/ || (sdc && /^\[?(Warning|WARNING)/)' "$log" | head -20)

grep -E "^  " "$log"
for failure in "${failures[@]}"; do
    echo "  $failure"
done
if [ ${#failures[@]} -eq 0 ] && [ "${verdict#CHECK PASS}" != "$verdict" ]; then
    echo "CHECK PASS handoff_sdc $name"
else
    echo "CHECK FAIL handoff_sdc $name"
    exit 1
fi
