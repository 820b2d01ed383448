#!/usr/bin/env bash
set -euo pipefail

stage=${1:?usage: stage.sh STAGE INPUT OUTPUT}
export STAGE_INPUT=${2:?}
export STAGE_OUTPUT=${3:?}

log_dir=$(dirname "$STAGE_OUTPUT")/logs
mkdir -p "$log_dir" "$TOP_REPORTS"
rm -f "$STAGE_OUTPUT"

log=$log_dir/$(basename "$STAGE_OUTPUT").log
"$(dirname "$0")/../../scripts/timed.sh" "rps_top $stage $(basename "$STAGE_OUTPUT")" \
    openroad -exit -no_init -no_splash -threads "$NUM_CORES" "$(dirname "$0")/$stage.tcl" 2>&1 | tee "$log"

if [ ! -e "$STAGE_OUTPUT" ]; then
    echo "stage $stage wrote no $STAGE_OUTPUT" >&2
    exit 1
fi
