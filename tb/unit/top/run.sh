#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/top/unit}
mkdir -p "$out"

# Testbench style warnings are waived here, the RTL is linted on its own with -Wall.
run_bench() {
    bench=$1
    shift
    verilator --binary --timing -j 3 -Wall -Wno-BLKSEQ -Wno-PROCASSINIT -Wno-SYNCASYNCNET \
        --timescale 1ps/1ps --top-module "tb_$bench" -Mdir "$out/verilator_$bench" "$@"
    "$out/verilator_$bench/Vtb_$bench"
    iverilog -g2012 -o "$out/icarus_$bench.vvp" -s "tb_$bench" "$@"
    vvp -n "$out/icarus_$bench.vvp"
}

run_bench clocking \
    "$root/tb/unit/top/tb_clocking.sv" "$root/tb/unit/top/tb_period_probe.sv" \
    "$root/rtl/shell/roc_clocking.sv" "$root/rtl/shell/roc_edge_clock_start.sv" \
    "$root/rtl/common/roc_reset_sync.sv" \
    "$root/sim/ecp5/EHXPLLL.sv" "$root/sim/ecp5/ECLKSYNCB.sv" "$root/sim/ecp5/CLKDIVF.sv"

run_bench wrap \
    "$root/tb/unit/top/tb_wrap.sv" "$root/tb/unit/top/tb_sram_case.sv" \
    "$root/tb/unit/top/tb_divider_case.sv" "$root/rtl/wrap/roc_sram_2p.sv" \
    "$root/rtl/wrap/roc_clock_gate.sv" "$root/rtl/wrap/roc_clock_divider.sv" \
    "$root/sim/ecp5/DP16KD.sv"

# Icarus cannot read the lane encoder, so the unlock of PLL B runs in Verilator only. The package
# parameters of the other units are unused here.
verilator --binary --timing -j 3 -Wall -Wno-BLKSEQ -Wno-PROCASSINIT -Wno-SYNCASYNCNET -Wno-UNUSEDPARAM \
    --timescale 1ps/1ps --top-module tb_lane_unlock -Mdir "$out/verilator_lane_unlock" \
    "$root/rtl/core/roc_pkg.sv" "$root/tb/unit/top/tb_lane_unlock.sv" \
    "$root/rtl/shell/roc_clocking.sv" "$root/rtl/shell/roc_edge_clock_start.sv" \
    "$root"/rtl/common/*.sv "$root"/rtl/core/lanes/*.sv "$root"/rtl/shell/lane/*.sv \
    "$root/rtl/wrap/roc_sram_2p.sv" "$root/rtl/wrap/roc_clock_gate.sv" "$root/rtl/wrap/roc_clock_divider.sv" \
    "$root/sim/ecp5/EHXPLLL.sv" "$root/sim/ecp5/ECLKSYNCB.sv" "$root/sim/ecp5/CLKDIVF.sv" \
    "$root/sim/ecp5/DP16KD.sv" "$root/sim/ecp5/ODDRX2F.sv"
"$out/verilator_lane_unlock/Vtb_lane_unlock"
