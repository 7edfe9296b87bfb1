#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
scenario=${1:-tests/cases/tb_normal.scn}
output=${GATE_OUTPUT:-${TB_BUILD_ROOT:-build/tb}/gate}
mkdir -p "$output"
cells=$(yosys-config --datdir)/ecp5

M=$(awk '$1 == "matrix" { print $2 }' "$scenario")
FRAMES=$(awk '$1 == "frames" { print $2 }' "$scenario")
TRAIN_PERIOD=${TRAIN_PERIOD:-60000}
BURST_CYCLES=${BURST_CYCLES:-200}
TRAIN_LIMIT_CYCLES=${TRAIN_LIMIT_CYCLES:-43750}

# SYNTHESIZE
# The netlist is kept while the content of the design files is unchanged.
netlist=$output/roc_top_gate_m${M}_f${FRAMES}.v
design_files=$(sed "s|^\.\./||" flow/files.f)
digest=$(cat $design_files flow/files.f flow/read.tcl | sha256sum | cut -d' ' -f1)
if [ ! -f "$netlist" ] || [ "$(cat "$netlist.digest" 2> /dev/null)" != "$digest" ]; then
  parameters="-G M=$M -G FRAMES=$FRAMES -G TRAIN_PERIOD=$TRAIN_PERIOD -G BURST_CYCLES=$BURST_CYCLES"
  parameters+=" -G TRAIN_LIMIT_CYCLES=$TRAIN_LIMIT_CYCLES"
  PARAMETERS=$parameters yosys -q -l "$output/synth.log" -p "
    tcl flow/read.tcl;
    synth_ecp5 -nowidelut -top roc_top;
    write_verilog -noattr $netlist"
  echo "$digest" > "$netlist.digest"
fi

# REFERENCE MODEL
model_build=${TB_MODEL_BUILD:-build/model}
cmake -S model -B "$model_build" > /dev/null
cmake --build "$model_build" -j 3 --target roc_model_dpi

# BUILD
# Cells come from the installed Yosys library, the primitives it lacks from sim/ecp5. The library
# declares some primitives, DP16KD among them, only as black boxes, so a copy without those is read
# and the block RAMs run on our DP16KD model. Its pad buffer compares T with z, which Verilator
# takes for a tristate port of the design, so the copy gets a plain pad buffer instead.
library=$output/cells_sim_models.v
python3 - "$cells" "$library" <<'SCRIPT'
import re, sys
cells, library = sys.argv[1], sys.argv[2]
common = open(f"{cells}/common_sim.vh").read()
common = re.sub(r"module TRELLIS_IO\(.*?endmodule", "", common, flags=re.S)
text = open(f"{cells}/cells_sim.v").read().replace('`include "common_sim.vh"', common)
text = re.sub(r"\(\* blackbox \*\)\s*module\s.*?endmodule", "", text, flags=re.S)
text += """
module TRELLIS_IO #(parameter DIR = "INPUT") (inout B, input I, input T, output O);
  if (DIR == "INPUT") begin
    assign B = 1'bz;
    assign O = B;
  end else begin
    assign B = T ? 1'bz : I;
    assign O = B;
  end
endmodule
"""
open(library, "w").write(text)
SCRIPT
primitives=()
for model in sim/ecp5/*.sv; do
  name=$(basename "$model" .sv)
  grep -q "^module $name\b" "$library" "$cells"/*.vh || primitives+=("$model")
done
python3 tb/top/strip_parameters.py "$netlist" "${primitives[@]}"
verilator --binary --timing -j 3 --timescale 1ps/1ps -O2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_roc_top --Mdir "$output/obj" -o tb_roc_top -I"$cells" +define+TB_GATE_LEVEL \
  -GM="$M" -GFRAMES="$FRAMES" -GTRAIN_PERIOD="$TRAIN_PERIOD" -GBURST_CYCLES="$BURST_CYCLES" \
  -GTRAIN_LIMIT_CYCLES="$TRAIN_LIMIT_CYCLES" \
  -LDFLAGS "$root/$model_build/libroc_model_dpi.a" model/dpi/roc_model_dpi_pkg.sv \
  "$netlist" "$library" -v "$(yosys-config --datdir)/simcells.v" "${primitives[@]}" \
  tb/top/tb_pkg.sv tb/top/lane_receiver.sv tb/top/relock_pkg.sv tb/top/asic_model.sv tb/top/ft232h_model.sv \
  tb/top/lane_map_check.sv tb/top/tb_roc_top.sv > "$output/build.log" 2>&1 || { grep -m 10 '%Error' "$output/build.log"; exit 1; }

# RUN
"$output/obj/tb_roc_top" +scenario="$scenario" > "$output/run.log" 2>&1 || true
tail -1 "$output/run.log"
grep -q '^[0-9]* passed, 0 failed$' "$output/run.log"
