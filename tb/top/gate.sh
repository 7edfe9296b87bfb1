#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
scenarios=("${@:-tests/cases/tb_normal.scn}")
output=${GATE_OUTPUT:-${TB_BUILD_ROOT:-build/tb}/gate}
mkdir -p "$output"
cells=$(yosys-config --datdir)/ecp5

# Every scenario of one call runs on one netlist, so they must share its sizes.
M=$(awk '$1 == "matrix" { print $2 }' "${scenarios[0]}")
FRAMES=$(awk '$1 == "frames" { print $2 }' "${scenarios[0]}")
for scenario in "${scenarios[@]}"; do
  if [ "$(awk '$1 == "matrix" { print $2 }' "$scenario")" != "$M" ] ||
     [ "$(awk '$1 == "frames" { print $2 }' "$scenario")" != "$FRAMES" ]; then
    echo "gate.sh: $scenario needs another matrix or frame count than ${scenarios[0]}" >&2
    exit 1
  fi
done
TRAIN_PERIOD=${TRAIN_PERIOD:-60000}
BURST_CYCLES=${BURST_CYCLES:-200}
TRAIN_LIMIT_CYCLES=${TRAIN_LIMIT_CYCLES:-43750}
if [ "$M" -ge 64 ]; then SCAN_WORDS=64 SCAN_TIMEOUT=1024; else SCAN_WORDS=16 SCAN_TIMEOUT=64; fi

# SYNTHESIZE
# The netlist is kept while the design files and the parameters are unchanged. The eye scan
# parameters are those that the testbench gives the RTL.
netlist=$output/roc_top_gate_m${M}_f${FRAMES}.v
parameters="-G M=$M -G FRAMES=$FRAMES -G TRAIN_PERIOD=$TRAIN_PERIOD -G BURST_CYCLES=$BURST_CYCLES"
parameters+=" -G TRAIN_LIMIT_CYCLES=$TRAIN_LIMIT_CYCLES -G SCAN_WORDS=$SCAN_WORDS -G SCAN_TIMEOUT=$SCAN_TIMEOUT"
design_files=$(sed "s|^\.\./||" flow/files.f)
digest=$( (cat $design_files flow/files.f flow/read.tcl; echo "$parameters") | sha256sum | cut -d' ' -f1)
if [ ! -f "$netlist" ] || [ "$(cat "$netlist.digest" 2> /dev/null)" != "$digest" ]; then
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

# EYE SCAN DRIVER
# The eye scan check of the testbench follows the receiver nets, which the netlist does not
# have, and tells the model which slots the scan took. This driver is bound into the testbench
# instead. It runs the scans that the model needs no slots for, those after the last frame of a
# train, and checks them through the registers alone. Every other scan is a failed check.
cat > "$output/gate_eye_scan.sv" << 'MODULE'
module gate_eye_scan
  import tb_pkg::*;
  import roc_model_dpi::*;
#(
  parameter int M = 16
);

  localparam int OK = 0;
  localparam int TAPS = 128;
  localparam byte unsigned LINK_SELECT = 8'h43;
  localparam byte unsigned LINK_STATUS = 8'h44;
  localparam byte unsigned SCAN_CONTROL = 8'h49;
  localparam byte unsigned SCAN_STATUS = 8'h4A;
  localparam byte unsigned SCAN_INDEX = 8'h4C;
  localparam byte unsigned SCAN_DATA = 8'h4D;

  task automatic read(input byte unsigned address, output logic [31:0] value);
    tb_roc_top.u_host.read_register(address, OK, value);
  endtask

  task automatic write(input byte unsigned address, input logic [31:0] value);
    tb_roc_top.u_host.write_register(address, value, OK);
  endtask

  task automatic scan(input int train, input int frame, input int link);
    string name = $sformatf("gate-level eye scan of link %0d in train %0d", link, train);
    logic [31:0] previous;
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] words [$];
    realtime start;
    realtime deadline;
    int written;
    int measured;
    int frames = roc_model_param("frames");
    int gap = roc_model_param("gap");
    int slot = roc_model_train_slots(train) + 100 + (frame - frames) * (M * M + gap);

    while (readout_latest < train) #1us;
    start = readout_start[train] + real'(slot) * LINK_WORD_TIME;
    if (start > $realtime) #(start - $realtime);

    write(LINK_SELECT, 32'(link));
    read(LINK_STATUS, previous);
    read(SCAN_STATUS, status);
    if (status[16]) write(SCAN_STATUS, 32'h1_0000);
    write(SCAN_CONTROL, 32'(link) | 32'h100);
    read(SCAN_STATUS, status);
    note($sformatf("%s: LINK_STATUS %08h, SCAN_STATUS %08h after START", name, previous, status));
    check(status[16] == !previous[1], $sformatf("%s: refused exactly when the link is not locked", name));
    if (status[16]) return;
    check(status[0] && !status[1] && !status[2] && !status[3] && status[7:4] == 4'(link),
          $sformatf("%s: SCAN_STATUS %08h, busy with source 0", name, status));

    deadline = $realtime + 2ms;
    while (status[0] && $realtime < deadline) begin
      #2us;
      read(SCAN_STATUS, status);
    end
    note($sformatf("%s: SCAN_STATUS %08h at its end, %0.1f us after the START", name, status,
                   ($realtime - start) / 1us));
    check(!status[0] && status[1] && !status[2] && status[8] && status[7:4] == 4'(link),
          $sformatf("%s: SCAN_STATUS %08h, done and unread", name, status));

    write(SCAN_INDEX, 0);
    tb_roc_top.u_host.burst_read(SCAN_DATA, TAPS, OK, words);
    foreach (words[tap]) begin
      if (words[tap][31]) written++;
      if (words[tap][31] && words[tap][30]) measured++;
    end
    note($sformatf("%s: %0d entries written, %0d measured", name, written, measured));
    check(words.size() == TAPS && written == TAPS, $sformatf("%s: every tap written", name));
    check(measured == 0, $sformatf("%s: no tap measured after the last frame", name));
    read(SCAN_STATUS, status);
    check(status[1] && !status[8], $sformatf("%s: SCAN_STATUS %08h after entry 127, unread cleared", name, status));
    read(SCAN_INDEX, value);
    check(value == 0, $sformatf("%s: SCAN_INDEX reads %0d after 128 reads", name, value));

    if (train + 1 < roc_model_param("trains")) begin
      while (readout_latest <= train) #1us;
      write(LINK_SELECT, 32'(link));
      read(LINK_STATUS, value);
      check(value[14:8] == previous[14:8] && value[24:16] == previous[24:16],
            $sformatf("%s: the next training gives tap %0d and D = %0d, before the scan %0d and %0d", name,
                      value[14:8], value[24:16], previous[14:8], previous[24:16]));
    end
  endtask

  initial begin
    string path;
    string text;
    string word [4];
    int file;
    int train;
    int frame;
    int link;

    if ($value$plusargs("scenario=%s", path)) file = $fopen(path, "r");
    #1ps;
    while (file != 0 && $fgets(text, file) != 0) begin
      foreach (word[i]) word[i] = "";
      void'($sscanf(text, "%s %s %s %s", word[0], word[1], word[2], word[3]));
      if (word[0] != "eye_scan" && word[0] != "eye_scan_abort") continue;
      void'($sscanf({word[1], " ", word[2], " ", word[3]}, "%d %d %d", train, frame, link));
      if (word[0] == "eye_scan" && frame >= roc_model_param("frames")) scan(train, frame, link);
      else check(0, $sformatf("%s %0d %0d %0d not run at gate level, the model needs its slots from the receiver nets",
                              word[0], train, frame, link));
    end
    if (file != 0) $fclose(file);
  end

endmodule

bind tb_roc_top gate_eye_scan #(.M(M)) u_gate_eye_scan ();
MODULE
# The netlist gives about 225 MB of C++, so the compiler runs wide and optimizes less. At -j 3 and
# the default -Os the build took 45 minutes.
verilator --binary --timing -j "${GATE_JOBS:-8}" --timescale 1ps/1ps -O2 -Wno-fatal -Wno-lint -Wno-style \
  -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_SLOW=-O0 \
  --top-module tb_roc_top --Mdir "$output/obj" -o tb_roc_top -I"$cells" +define+TB_GATE_LEVEL \
  -GM="$M" -GFRAMES="$FRAMES" -GTRAIN_PERIOD="$TRAIN_PERIOD" -GBURST_CYCLES="$BURST_CYCLES" \
  -GTRAIN_LIMIT_CYCLES="$TRAIN_LIMIT_CYCLES" \
  -LDFLAGS "$root/$model_build/libroc_model_dpi.a" model/dpi/roc_model_dpi_pkg.sv \
  "$netlist" "$library" -v "$(yosys-config --datdir)/simcells.v" "${primitives[@]}" \
  tb/top/tb_pkg.sv tb/top/lane_receiver.sv tb/top/relock_pkg.sv tb/top/asic_model.sv tb/top/command_check.sv tb/top/ft232h_model.sv \
  tb/top/lane_map_check.sv tb/top/tb_roc_top.sv "$output/gate_eye_scan.sv" > "$output/build.log" 2>&1 ||
  { grep -m 10 '%Error' "$output/build.log"; exit 1; }

# RUN
# The scenarios run side by side on the one build.
for scenario in "${scenarios[@]}"; do
  "$output/obj/tb_roc_top" +scenario="$scenario" > "$output/run_$(basename "$scenario" .scn).log" 2>&1 &
done
wait || true
status=0
for scenario in "${scenarios[@]}"; do
  log=$output/run_$(basename "$scenario" .scn).log
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1 || true)
  echo "gate $(basename "$scenario" .scn): ${summary:-no summary} ($log)"
  [[ "$summary" == *" 0 failed" && "$summary" != "0 passed"* ]] || status=1
done
exit $status
