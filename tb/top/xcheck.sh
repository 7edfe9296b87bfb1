#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
output=${TB_BUILD_ROOT:-build/tb}/xcheck
mkdir -p "$output"

# CONVERT
# The device primitives stay black boxes with the parameters of their simulation models. The
# train is shortened as in the Verilator bench, and the link receivers sweep every fourth tap as
# in the link unit testbench, so that a training takes about 70 us instead of 261 us. The eye
# scan grades 4 words a tap with a time-out of 16 slots, so that its 128 taps fit in the readout
# of one short train, ahead of the next training that would abort it.
libraries=""
for model in sim/ecp5/*.sv; do
  libraries+=" -v $model --blackboxed-module $(basename "$model" .sv)"
done
cat > "$output/fast_training.sv" << 'EOF'
module fast_training;
  defparam roc_top.u_link_domain.TAP_STEP = 4;
endmodule
EOF
parameters="-G M=16 -G FRAMES=5 -G TRAIN_PERIOD=12000 -G BURST_CYCLES=200 -G TRAIN_LIMIT_CYCLES=8000"
parameters+=" -G SCAN_WORDS=4 -G SCAN_TIMEOUT=16"
yosys -q -l "$output/convert.log" -p "
  read_slang $libraries -F flow/files.f $output/fast_training.sv --top roc_top --top fast_training $parameters;
  hierarchy -top roc_top;
  proc;
  bwmuxmap;
  bmuxmap;
  demuxmap;
  opt_clean;
  write_verilog -noattr $output/roc_top_rtl.v"

# SIMULATE
# The conversion lists every constant of a black box as a parameter, and Icarus rejects those
# its model does not declare. The three runs share one build and run side by side.
python3 tb/top/strip_parameters.py "$output/roc_top_rtl.v" sim/ecp5/*.sv
iverilog -g2012 -o "$output/xcheck.vvp" -s tb_xcheck \
  "$output/roc_top_rtl.v" sim/ecp5/*.sv tb/top/tb_xcheck.sv
status=0
for run in domains link scan; do
  vvp -n "$output/xcheck.vvp" +run=$run "$@" > "$output/xcheck_$run.log" 2>&1 &
done
wait || true
for run in domains link scan; do
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$output/xcheck_$run.log" | tail -1 || true)
  echo "xcheck $run: ${summary:-no summary} ($output/xcheck_$run.log)"
  [[ "$summary" == *" 0 failed" && "$summary" != "0 passed"* ]] || status=1
done
exit $status
