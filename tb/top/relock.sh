#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build_root=${TB_BUILD_ROOT:-build/tb}
logs=$build_root/logs
result=$logs/relock.result
jobs=${TB_RELOCK_JOBS:-2}
mkdir -p "$logs"

# SCENARIOS
# The moves are drawn by the committed rule, and a file that differs from the draw is not run.
if ! scripts/draw_moves.py --check; then
  echo "relock: scenario files differ from scripts/draw_moves.py" >&2
  exit 1
fi
scenarios=(tests/cases/tb_relock_full_*.scn)
if [ ! -f "${scenarios[0]}" ]; then
  echo "relock: no tests/cases/tb_relock_full_*.scn" >&2
  exit 1
fi

# BUILD AND RUN
# TB_NO_BUILD runs on the build that is there, as tb/top/run.sh does.
if [ -z "${TB_NO_BUILD:-}" ] && ! M=64 FRAMES=4 tb/top/build.sh top > "$logs/build_top_m64_f4.log" 2>&1; then
  echo "relock: build failed, see $logs/build_top_m64_f4.log" >&2
  exit 1
fi
start=$(date +%s)
printf '%s\n' "${scenarios[@]}" |
  xargs -P "$jobs" -I {} sh -c 'TB_NO_BUILD=1 tb/top/run.sh {} > "$0/$(basename {} .scn).run" 2>&1; echo "exit $?" >> "$0/$(basename {} .scn).run"' "$logs"

# TABLE
# One row per case from the closing lines. A run without its closing lines, or with failures that
# its missed cases do not explain, fails the target.
status=0
{
  echo "Relock at full size, $(date -u +%Y-%m-%d), $(git rev-parse --short HEAD 2> /dev/null)$(git diff --quiet 2> /dev/null || echo ' with local changes'), $(( $(date +%s) - start )) s"
  echo
  printf '| %-34s | %4s | %6s | %6s | %-24s | %9s | %-22s | %9s | %-4s |\n' Scenario Link Move Return Relock "Relock us" Rejoin "Rejoin us" Case
  printf '|%s|%s|%s|%s|%s|%s|%s|%s|%s|\n' ------------------------------------ ------ -------- -------- -------------------------- ----------- ------------------------ ----------- ------
} > "$result"
cases=0
misses=0
for scenario in "${scenarios[@]}"; do
  name=$(basename "$scenario" .scn)
  log=$logs/top_$name.log
  run=$(head -1 "$logs/$name.run" 2> /dev/null)
  lines=$(grep -a "^relock $name " "$log" 2> /dev/null)
  if [ -z "$lines" ]; then
    echo "| $name | no closing lines: ${run:-not run} |" >> "$result"
    status=1
    continue
  fi
  while read -r line; do
    link=$(sed -E 's/.* link ([0-9]+) train.*/\1/' <<< "$line")
    move=$(sed -E 's/.* move ([0-9.]+) bits.*/\1/' <<< "$line")
    back=$(sed -E 's/.* bits at slot ([0-9]+),.*/\1/' <<< "$line")
    relock=$(sed -E 's/.* bits at slot [0-9]+, ([^,]*), relock .*/\1/; s/.* bits at slot [0-9]+, (no relock),.*/\1/' <<< "$line")
    relock_us=$(grep -oE 'relock [0-9.]+ us' <<< "$line" | grep -oE '[0-9.]+')
    rejoin=$(grep -oE 'rejoin [0-9.]+ us in frame [0-9]+( unconfirmed)?|no rejoin' <<< "$line")
    rejoin_us=$(grep -oE 'rejoin [0-9.]+ us' <<< "$line" | grep -oE '[0-9.]+')
    verdict=$(sed -E 's/.* two frame times [0-9.]+ us, //' <<< "$line")
    rejoin=${rejoin#rejoin * us }
    printf '| %-34s | %4s | %6s | %6s | %-24s | %9s | %-22s | %9s | %-4s |\n' "$name" "$link" "$move" "$back" \
      "$relock" "${relock_us:--}" "$rejoin" "${rejoin_us:--}" "${verdict%%,*}" >> "$result"
    cases=$((cases + 1))
    [ "${verdict%%,*}" = pass ] || misses=$((misses + 1))
  done <<< "$lines"
  failed=$(grep -oE '[0-9]+ failed' <<< "$run" | grep -oE '[0-9]+')
  missed=$(grep -c ', miss' <<< "$lines")
  if [ -z "$failed" ] || [ "$failed" -ne "$missed" ]; then
    echo "relock: $name: $run, $missed missed cases" >&2
    status=1
  fi
done
{
  echo
  echo "$cases cases, $misses missed"
  for scenario in "${scenarios[@]}"; do head -1 "$logs/$(basename "$scenario" .scn).run"; done
} >> "$result"
cat "$result"
[ "$misses" -eq 0 ] || status=1
exit $status
