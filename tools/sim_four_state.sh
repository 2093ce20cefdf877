#!/bin/bash
# =============================================================================
# sim_four_state.sh
# Four-state simulation of a checks testbench
# =============================================================================

# Usage: sim_four_state.sh FILELIST TOP LOG [PLUSARGS...]
# Exits with the simulator's status; failed assertions and $error give 1.
set -uo pipefail

filelist=$1
top=$2
log=$3
shift 3

# Registers and memories start unknown, which is the simulator's default.
${SIM:-poppy} sim -f "$filelist" --top "$top" --threads "${THREADS:-4}" --seed 1 "$@" > "$log" 2>&1
