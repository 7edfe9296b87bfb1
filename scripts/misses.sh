#!/usr/bin/env bash
# Runs every listed miss, which must still fail, and fail for its stated reason.
set -u
cd "$(dirname "$0")/.."

# Known-issues list of failing scenarios, empty when none is listed. Every tests/cases/miss_*.scn
# must be on it and every name on it must have its file. A listed tb_ scenario leaves make tb and
# runs here instead.
listed=(tb_gaps tb_gapless_gap_after_dropout tb_relock_half tb_dropout_rise_after_fall)
if [ "${1:-}" = --list ]; then
    echo "${listed[@]}"
    exit 0
fi

shopt -s nullglob
cases=(tests/cases/miss_*.scn)
status=0
for scenario in "${cases[@]}"; do
    name=$(basename "${scenario%.scn}")
    if [[ " ${listed[*]} " != *" $name "* ]]; then
        echo "misses: $scenario is not on the list in scripts/misses.sh"
        status=1
    fi
done
for name in "${listed[@]}"; do
    if [ ! -f "tests/cases/$name.scn" ]; then
        echo "misses: $name is listed, but tests/cases/$name.scn is missing"
        status=1
    fi
done
if [ "${#listed[@]}" -eq 0 ] && [ "${#cases[@]}" -eq 0 ]; then
    echo "misses: no miss is listed"
    exit 0
fi
[ "$status" -eq 0 ] || exit 1

logs=${TB_BUILD_ROOT:-build/tb}/logs
mkdir -p "$logs"
for name in "${listed[@]}"; do
    scenario=tests/cases/$name.scn
    expected=$(grep -m1 '^# Expected failure: ' "$scenario" | sed 's/^# Expected failure: //')
    if [ -z "$expected" ]; then
        echo "misses: $scenario has no '# Expected failure:' line"
        status=1
        continue
    fi
    rm -f "$logs/top_$name.log"
    if TB_NO_BUILD=1 tb/top/run.sh "$scenario" > "$logs/$name.out" 2>&1; then
        echo "misses: $name now passes; take it off the known-issues list"
        status=1
    elif cat "$logs/$name.out" "$logs/top_$name.log" 2> /dev/null | grep -qF -- "$expected"; then
        echo "known miss: $name fails as listed ($expected)"
    else
        echo "misses: $name fails, but not with '$expected'; see $logs/$name.out:"
        tail -n 2 "$logs/$name.out" | sed 's/^/    /'
        status=1
    fi
done
exit $status
