#!/usr/bin/env bash
set -euo pipefail

# wall time of a build step, appended to build/stage_times.tsv with its thread count and exit status
name=${1:?usage: timed.sh NAME COMMAND...}
shift
times=${STAGE_TIMES:-build/stage_times.tsv}
mkdir -p "$(dirname "$times")"

start=$(date +%s)
status=0
"$@" || status=$?
printf '%s\t%s\t%s\t%d\t%d\n' "$(date -u +%FT%TZ)" "$name" "${THREADS:-${NUM_CORES:-1}}" \
    "$(( $(date +%s) - start ))" "$status" >> "$times"
exit $status
