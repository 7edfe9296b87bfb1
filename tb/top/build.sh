#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
target=${1:-top}
case "$target" in
  top | standin | selftest) ;;
  *) echo "usage: tb/top/build.sh [top|standin|selftest]" >&2; exit 1 ;;
esac

# REFERENCE MODEL
if [ ! -f model/CMakeLists.txt ] || [ ! -f model/dpi/roc_model_dpi_pkg.sv ]; then
  echo "build.sh: the reference model or its DPI package is missing" >&2
  exit 1
fi
build_root=${TB_BUILD_ROOT:-build/tb}
model_build=${TB_MODEL_BUILD:-build/model}
mkdir -p "$build_root"
cmake -S model -B "$model_build" > /dev/null
jobs=${TB_JOBS:-3}
cmake --build "$model_build" -j "$jobs" --target roc_model_dpi
dpi=(-LDFLAGS "$root/$model_build/libroc_model_dpi.a" model/dpi/roc_model_dpi_pkg.sv)

# The generated C++ is built with -O2 rather than Verilator's default of -Os. It builds slower
# and runs the full-size scenarios a few percent faster.
common=(--binary --timing -j "$jobs" --timescale 1ps/1ps -O2 -Wno-fatal -Wno-TIMESCALEMOD -MAKEFLAGS OPT_FAST=-O2)
testbench=(tb/top/tb_pkg.sv tb/top/lane_receiver.sv tb/top/relock_pkg.sv tb/top/asic_model.sv)

# SELFTEST
if [ "$target" = selftest ]; then
  output=$build_root/selftest
  if [ -f "$output/selftest" ] && [ "$output/selftest" -ot "$model_build/libroc_model_dpi.a" ]; then
    rm -f "$output/selftest"
  fi
  verilator "${common[@]}" -Wall --top-module selftest --Mdir "$output" -o selftest \
    "${dpi[@]}" "${testbench[@]}" \
    tb/top/selftest/selftest_pkg.sv tb/top/selftest/lane_transmitter.sv tb/top/selftest/selftest.sv
  exit 0
fi

# DESIGN SOURCES
# The stand-in replaces the design with a behavioural source of the model's lane frames.
# Without the file list every RTL file is read, package files first.
if [ "$target" = standin ]; then
  design=(+define+ROC_DUT=standin_top +define+TB_NO_LINK_PROBE tb/top/selftest/selftest_pkg.sv tb/top/selftest/lane_transmitter.sv
          tb/top/selftest/standin_top.sv)
elif [ -f flow/files.f ]; then
  design=(-F flow/files.f)
else
  echo "build.sh: flow/files.f missing, reading rtl/**/*.sv" >&2
  mapfile -t packages < <(find rtl -name '*_pkg.sv' | sort)
  mapfile -t modules < <(find rtl -name '*.sv' ! -name '*_pkg.sv' | sort)
  design=("${packages[@]}" "${modules[@]}")
fi
primitives=()
[ "$target" = top ] && mapfile -t primitives < <(find sim/ecp5 -name '*.sv' 2> /dev/null | sort)

# TOP-LEVEL TESTBENCH
# Simulation shortens the burst and the train period. The training limit stays at its full value,
# because the link training needs about 23,000 link cycles.
M=${M:-16}
FRAMES=${FRAMES:-5}
if [ "$M" -ge 64 ]; then default_period=90000; else default_period=60000; fi
TRAIN_PERIOD=${TRAIN_PERIOD:-$default_period}
BURST_CYCLES=${BURST_CYCLES:-200}
TRAIN_LIMIT_CYCLES=${TRAIN_LIMIT_CYCLES:-43750}
output=$build_root/${target}_m${M}_f${FRAMES}
if [ -n "${TB_THREADS:-}" ]; then
  common+=(--threads "$TB_THREADS")
  output=${output}_t${TB_THREADS}
fi
if [ -n "${COVERAGE:-}" ]; then
  common+=(--coverage-line)
  output=${output}_coverage
fi

# Verilator does not track the model library, so a newer library forces the link again.
if [ -f "$output/tb_roc_top" ] && [ "$output/tb_roc_top" -ot "$model_build/libroc_model_dpi.a" ]; then
  rm -f "$output/tb_roc_top"
fi
# Short-frame builds compile the testbench's main process without optimization, which saves about
# eight minutes of build for 8% of run time. Full-size runs keep -O2 throughout.
quick=()
if [ "$M" -lt 64 ]; then quick=(-MAKEFLAGS "-f $root/tb/top/main_process.mk"); fi
verilator "${common[@]}" "${quick[@]}" --top-module tb_roc_top \
  --Mdir "$output" -o tb_roc_top -GM="$M" -GFRAMES="$FRAMES" -GTRAIN_PERIOD="$TRAIN_PERIOD" -GBURST_CYCLES="$BURST_CYCLES" \
  -GTRAIN_LIMIT_CYCLES="$TRAIN_LIMIT_CYCLES" \
  "${dpi[@]}" "${design[@]}" "${primitives[@]}" \
  "${testbench[@]}" tb/top/command_check.sv tb/top/relock_monitor.sv tb/top/ft232h_model.sv tb/top/lane_map_check.sv \
  tb/top/eye_scan_check.sv tb/top/board_socket.cc tb/top/board_bridge.sv tb/top/tb_roc_top.sv
echo "$output/tb_roc_top"
