#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build_root=${TB_BUILD_ROOT:-build/tb}
output=$build_root/host
mkdir -p "$output"
passed=0
failed=0

# Nothing may depend on a home directory, so the tests run with an empty one.
HOME=$(mktemp -d)
export HOME
trap 'rm -rf "$HOME"' EXIT

result() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
    echo "host_tests: $2 passed"
  else
    failed=$((failed + 1))
    echo "host_tests: $2 FAILED"
  fi
}

# UNIT TESTS
(cd host && python3 -m unittest -v tests.test_protocol tests.test_ft232h) > "$output/unit.log" 2>&1
result $? "roc_host unit tests and FT232H stand-in ($(grep -c ' ok$' "$output/unit.log") cases)"

# SIMULATED BOARD
# The board is the short-frame build of the top-level testbench, made by the tb stage when it ran.
binary=$build_root/top_m16_f5/tb_roc_top
if [ ! -x "$binary" ]; then
  mkdir -p "$build_root/logs"
  M=16 FRAMES=5 TB_BUILD_ROOT=$build_root tb/top/build.sh top > "$build_root/logs/build_top_m16_f5.log" 2>&1
  result $? "testbench build for the simulated board"
fi

# The three board runs go side by side, one core each.
export ROC_BOARD_BINARY=$root/$binary
export ROC_BOARD_OUTPUT=$root/$output
for group in BoardCommands BoardTraffic BoardEye; do
  (cd host && timeout 1500 python3 -m unittest -v "tests.test_board.$group") > "$output/$group.log" 2>&1 &
done
for group in BoardCommands BoardTraffic BoardEye; do
  wait -n
done
for group in BoardCommands BoardTraffic BoardEye; do
  grep -q '^OK$' "$output/$group.log"
  status=$?
  result $status "simulated board, $group ($(grep -c ' ok$' "$output/$group.log") cases passed)"
  [ "$status" -eq 0 ] || tail -n 40 "$output/$group.log"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
