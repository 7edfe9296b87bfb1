#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"

# STAGE RUNNER
stage() {
    local name=$1
    shift
    local start=$SECONDS
    echo "ci: $name started"
    if "$@" > "$out/$name.log" 2>&1; then
        echo "$name pass $((SECONDS - start))" > "$out/$name.result"
        echo "ci: $name passed in $((SECONDS - start)) s"
    else
        echo "$name FAIL $((SECONDS - start))" > "$out/$name.result"
        echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $out/$name.log:"
        tail -n 30 "$out/$name.log" | sed 's/^/    /'
    fi
}

# TOOLS
stage tools scripts/check_tools.sh
if grep -q FAIL "$out/tools.result"; then
    echo "0 passed, 1 failed"
    exit 1
fi

# STAGES
# Synthesis, the model and testbench chain and the planted faults run side by side.
stage lint make --no-print-directory lint &
stage parse make --no-print-directory parse &
( stage synth make --no-print-directory synth
  stage constraints make --no-print-directory constraints
  stage pack make --no-print-directory pack ) &
( stage model-test make --no-print-directory model-test
  # Both builds come before the stages that use them: a listed miss of 32 frames runs beside
  # make tb and must not start before its build exists or race a build of the same folder.
  stage tb-build env TB_JOBS=8 make --no-print-directory -f tb/top/tb.mk tb-build-short-long
  stage tb make --no-print-directory tb JOBS=8 &
  stage misses make --no-print-directory misses &
  stage host make --no-print-directory host-test &
  wait ) &
stage units make --no-print-directory units &
stage registers make --no-print-directory registers &
stage reset-flags make --no-print-directory reset-flags &
stage xcheck make --no-print-directory -f tb/top/tb.mk tb-xcheck &
stage faults make --no-print-directory faults &
wait

# SUMMARY
passed=0
failed=0
printf '%-14s %-6s %s\n' stage result seconds | tee "$out/times.txt"
for name in tools lint parse synth constraints pack model-test tb-build tb misses host registers reset-flags units xcheck faults; do
    if [ -f "$out/$name.result" ]; then
        read -r _ result seconds < "$out/$name.result"
    else
        result=FAIL
        seconds=-
    fi
    printf '%-14s %-6s %s\n' "$name" "$result" "$seconds" | tee -a "$out/times.txt"
    if [ "$result" = pass ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
done
echo "total $SECONDS s" | tee -a "$out/times.txt"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
