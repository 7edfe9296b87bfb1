#!/usr/bin/env bash
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=build/coverage
rm -rf "$out"
mkdir -p "$out"

# BUILDS
COVERAGE=1 M=16 FRAMES=5 tb/top/build.sh top > "$out/build_m16.log" 2>&1
COVERAGE=1 M=16 FRAMES=32 tb/top/build.sh top > "$out/build_m16_f32.log" 2>&1
COVERAGE=1 M=64 FRAMES=3 tb/top/build.sh top > "$out/build_m64.log" 2>&1
short=$(tail -1 "$out/build_m16.log")
long=$(tail -1 "$out/build_m16_f32.log")
full=$(tail -1 "$out/build_m64.log")

# RUNS
run() {
    local binary=$1 scenario=$2
    local name
    name=$(basename "${scenario%.scn}")
    if "$binary" +scenario="$scenario" +verilator+coverage+file+"$out/$name.dat" > "$out/$name.log" 2>&1 \
            && grep -qE '^[0-9]+ passed, 0 failed$' "$out/$name.log"; then
        echo "coverage: $name passed"
    else
        echo "coverage: $name FAILED, see $out/$name.log"
        return 1
    fi
}
pids=()
for scenario in $(make --no-print-directory -s -f tb/top/tb.mk tb-short-list); do
    run "$short" "$scenario" & pids+=($!)
done
for scenario in $(make --no-print-directory -s -f tb/top/tb.mk tb-short-long-list); do
    run "$long" "$scenario" & pids+=($!)
done
run "$full" tests/cases/tb_full.scn & pids+=($!)
failed=0
for pid in "${pids[@]}"; do wait "$pid" || failed=1; done
[ "$failed" -eq 0 ] || exit 1

# MERGE AND SUMMARIZE
verilator_coverage --write-info "$out/merged.info" "$out"/*.dat
python3 scripts/coverage_summary.py "$out/merged.info" --root "$root" --minimum 90
