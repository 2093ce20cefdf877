#!/bin/bash
# =============================================================================
# equiv.sh
# Prove a layout netlist equal to the RTL
# =============================================================================

# Usage: equiv.sh TOP FOLDER NETLIST STAGES -- RTL_FILES...
# Environment: EQUIV_LIBS (cell and macro Liberty), EQUIV_CLOCK,
# EQUIV_HOLD (name=value words), EQUIV_REMOVED (output ports the check drops),
# EQUIV_WALL (seconds), THREADS.
set -euo pipefail

top=$1
folder=$2
netlist=$3
stages=$4
shift 5

# eqcheck refuses paths through links and inputs in its own folder.
mkdir -p "$folder"
folder=$(realpath "$folder")
rm -rf "$folder/in"
mkdir -p "$folder/in"

# -----------------------------------------------------------------------------
# Reference and candidate
# -----------------------------------------------------------------------------

libs=()
for lib in $EQUIV_LIBS; do libs+=(--lib "$lib"); done
removed=()
for port in ${EQUIV_REMOVED:-}; do removed+=(--remove-port "$port"); done

gatesyn ref --top "$top" "${libs[@]}" "${removed[@]}" \
    --findings "$folder/in/findings.txt" -o "$folder/in/ref.v" "$@" > "$folder/ref.log" 2>&1

python3 flow/common/drop_ports.py "$netlist" "$folder/in/net.v" ${EQUIV_REMOVED:-}
cp -r "$stages" "$folder/in/st"

# -----------------------------------------------------------------------------
# Job
# -----------------------------------------------------------------------------

list() { local IFS=,; echo "[$*]"; }
quoted=()
for lib in $EQUIV_LIBS; do quoted+=("'$lib'"); done
constants=()
for pair in ${EQUIV_HOLD:-}; do constants+=("${pair%%=*}: ${pair#*=}"); done

cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $(list "${quoted[@]}")
mode: replace
golden_x: free
coarse_cells: true
clock: ['$EQUIV_CLOCK']
constants: {$(IFS=,; echo "${constants[*]}")}
hints: ['in/st']
threads: ${THREADS:-4}
budget_wall_s: ${EQUIV_WALL:-1800}
report_json: 'report.json'
JOB

cd "$folder"
status=0
eqcheck --config job.yaml > equiv.log 2>&1 || status=$?
tail -5 equiv.log
exit $status
