#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
scenario=${1:?usage: tb/top/run.sh SCENARIO [PLUSARG ...]}
shift
target=${TB_TARGET:-top}
name=$(basename "${scenario%.scn}")
build_root=${TB_BUILD_ROOT:-build/tb}
mkdir -p "$build_root/logs"

# BUILD FOR THE SCENARIO SIZE
matrix=$(awk '$1 == "matrix" { print $2 }' "$scenario")
frames=$(awk '$1 == "frames" { print $2 }' "$scenario")
if [ -z "$matrix" ] || [ -z "$frames" ]; then
  echo "run.sh: $scenario has no matrix or frames line" >&2
  exit 1
fi
build_log=$build_root/logs/build_${target}_m${matrix}_f${frames}.log
if [ -n "${TB_NO_BUILD:-}" ]; then
  binary=$build_root/${target}_m${matrix}_f${frames}/tb_roc_top
  if [ ! -x "$binary" ]; then
    echo "run.sh: TB_NO_BUILD is set and $binary is not built" >&2
    exit 1
  fi
elif ! M=$matrix FRAMES=$frames tb/top/build.sh "$target" > "$build_log" 2>&1; then
  echo "run.sh: build failed, see $build_log" >&2
  tail -20 "$build_log" >&2
  exit 1
else
  binary=$(tail -1 "$build_log")
fi

# RUN
log=$build_root/logs/${target}_${name}.log
start=$(date +%s)
"$binary" +scenario="$scenario" "$@" > "$log" 2>&1
status=$?
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
speed=$(grep -o 'finish at [^;]*; walltime [^;]*; speed .*' "$log" | tail -1)
echo "$name: ${summary:-no summary} (exit $status, $(( $(date +%s) - start )) s, ${speed:+$speed, }$log)"
if [ "$status" -ne 0 ] || [ -z "$summary" ] || [[ "$summary" != *" 0 failed" ]]; then
  exit 1
fi
