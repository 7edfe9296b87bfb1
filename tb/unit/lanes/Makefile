ROOT    := $(abspath ../../..)
BUILD   := $(ROOT)/build/lanes
STANDIN := $(BUILD)/standin
SIM     := $(BUILD)/sim

# Wrappers and cell models of other units, with the local stand-in until they exist
pick = $(firstword $(wildcard $(ROOT)/$(1)) $(STANDIN)/$(notdir $(1)))
WRAPPERS := $(call pick,rtl/wrap/roc_sram_2p.sv) \
            $(call pick,rtl/wrap/roc_clock_gate.sv) \
            $(call pick,rtl/wrap/roc_clock_divider.sv) \
            $(call pick,rtl/common/roc_crossing_reset.sv) \
            $(wildcard $(ROOT)/rtl/common/roc_reset_sync.sv $(ROOT)/rtl/common/roc_sync.sv)
RAM_CELL := $(wildcard $(ROOT)/sim/ecp5/DP16KD.sv)
TX_CELL  := $(call pick,sim/ecp5/ODDRX2F.sv)

PACKAGE  := $(ROOT)/rtl/core/roc_pkg.sv
CORE     := $(wildcard $(ROOT)/rtl/core/lanes/*.sv)
SHELL_TX := $(wildcard $(ROOT)/rtl/shell/lane/*.sv)
TRACE    := $(ROOT)/rtl/shell/host/roc_trace.sv
TB_PKG   := lanes_tb_pkg.sv

VERILATOR := verilator --binary --timing -j 3 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style
LANE_TESTS := normal backpressure lane_reset core_reset map_change failover refused persist \
              pattern_spare pattern_failed pattern_sweep trace_reset trace_core

.PHONY: all lint crc enc lanes lane-stop planted timing clean

all: lint crc enc lanes lane-stop

lint:
	verilator --lint-only -Wall --timescale 1ps/1ps lint.vlt $(PACKAGE) $(WRAPPERS) $(RAM_CELL) $(CORE) \
	  --top-module roc_lanes
	verilator --lint-only -Wall --timescale 1ps/1ps lint.vlt $(PACKAGE) $(TX_CELL) $(SHELL_TX) \
	  --top-module roc_lane_tx

# run DIRECTORY TOP ARGUMENTS: pass only on a PASS line and a zero exit code
define run
	$(1)/V$(2) $(3) > $(1)/$(2)$(subst +test=,.,$(3)).log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)' $(1)/$(2)$(subst +test=,.,$(3)).log | head -n 5; \
	test $$status -eq 0 && grep -q '^PASS' $(1)/$(2)$(subst +test=,.,$(3)).log
endef

crc:
	mkdir -p $(SIM)
	$(VERILATOR) --top-module tb_crc32 -Mdir $(SIM)/crc32 $(TB_PKG) $(PACKAGE) \
	  $(ROOT)/rtl/core/lanes/roc_crc32.sv tb_crc32.sv > $(SIM)/crc32.build.log 2>&1
	$(call run,$(SIM)/crc32,tb_crc32,)

enc:
	mkdir -p $(SIM)
	$(VERILATOR) --top-module tb_enc8b10b -Mdir $(SIM)/enc $(TB_PKG) $(PACKAGE) $(WRAPPERS) \
	  $(ROOT)/rtl/core/lanes/roc_enc8b10b.sv tb_enc8b10b.sv > $(SIM)/enc.build.log 2>&1
	$(call run,$(SIM)/enc,tb_enc8b10b,)

lanes:
	mkdir -p $(SIM)
	$(VERILATOR) --top-module tb_lanes -Mdir $(SIM)/lanes $(TB_PKG) $(PACKAGE) $(WRAPPERS) \
	  $(RAM_CELL) $(TX_CELL) $(CORE) $(SHELL_TX) $(TRACE) tb_lanes.sv > $(SIM)/lanes.build.log 2>&1
	$(foreach test,$(LANE_TESTS),$(call run,$(SIM)/lanes,tb_lanes,+test=$(test)) &&) true

# plant NAME FILE SED TEST: a copy of the design with FILE (under rtl) changed, which TEST must fail
define plant
	mkdir -p $(PLANTED)/$(1)
	sed '$(3)' $(ROOT)/rtl/$(2) > $(PLANTED)/$(1)/$(notdir $(2))
	! cmp -s $(PLANTED)/$(1)/$(notdir $(2)) $(ROOT)/rtl/$(2)
	$(VERILATOR) --top-module tb_lanes -Mdir $(PLANTED)/$(1) $(TB_PKG) $(PACKAGE) $(WRAPPERS) \
	  $(RAM_CELL) $(TX_CELL) $(filter-out %/$(notdir $(2)),$(CORE) $(TRACE)) $(PLANTED)/$(1)/$(notdir $(2)) \
	  $(SHELL_TX) tb_lanes.sv > $(PLANTED)/$(1).build.log 2>&1
	! ( $(call run,$(PLANTED)/$(1),tb_lanes,+test=$(4)) )
endef

# Planted faults: a wrong CRC polynomial bit, a wrong 5b/6b code, no hold of the framers in a
# core reset, a map check that ignores lanes still in use, a switch recorded one lane frame late,
# a wrong trace code for the lane switch, a wrong PRBS-7 tap, a lane test check that ignores
# symbols still in the pipeline, waiting events not counted at a lane reset and no drain of the
# waiting events at a core reset. Each must be caught.
PLANTED := $(BUILD)/planted
planted:
	mkdir -p $(PLANTED)
	sed 's/32'"'"'hEDB88320/32'"'"'hEDB88321/' $(ROOT)/rtl/core/lanes/roc_crc32.sv > $(PLANTED)/roc_crc32.sv
	sed 's/6'"'"'b101001, 6'"'"'b011001/6'"'"'b101010, 6'"'"'b011001/' \
	  $(ROOT)/rtl/core/lanes/roc_enc8b10b.sv > $(PLANTED)/roc_enc8b10b.sv
	! cmp -s $(PLANTED)/roc_crc32.sv $(ROOT)/rtl/core/lanes/roc_crc32.sv
	! cmp -s $(PLANTED)/roc_enc8b10b.sv $(ROOT)/rtl/core/lanes/roc_enc8b10b.sv
	$(VERILATOR) --top-module tb_crc32 -Mdir $(PLANTED)/crc32 $(TB_PKG) $(PACKAGE) \
	  $(PLANTED)/roc_crc32.sv tb_crc32.sv > $(PLANTED)/crc32.build.log 2>&1
	$(VERILATOR) --top-module tb_enc8b10b -Mdir $(PLANTED)/enc $(TB_PKG) $(PACKAGE) $(WRAPPERS) \
	  $(PLANTED)/roc_enc8b10b.sv tb_enc8b10b.sv > $(PLANTED)/enc.build.log 2>&1
	! ( $(call run,$(PLANTED)/crc32,tb_crc32,) )
	! ( $(call run,$(PLANTED)/enc,tb_enc8b10b,) )
	$(call plant,hold,core/lanes/roc_slot_buffer.sv,s/assign lane_hold = !lane_up;/assign lane_hold = 1'"'"'b0;/,core_reset)
	$(call plant,claim,core/lanes/roc_lane_registers.sv,s/claimed_next |= target\[l\] | route\[l\];/claimed_next |= target[l];/,refused)
	$(call plant,late,core/lanes/roc_lane_registers.sv,s/ number\[l\]};/ number[l] + 24'"'"'d1};/,failover)
	$(call plant,code,shell/host/roc_trace.sv,s/EVENT_LANE_SWITCH   = 8'"'"'h42/EVENT_LANE_SWITCH   = 8'"'"'h43/,failover)
	$(call plant,tap,core/lanes/roc_lanes.sv,s/bits\[i-6\] ^ bits\[i-7\]/bits[i-5] ^ bits[i-7]/,pattern_spare)
	$(call plant,carry,core/lanes/roc_lane_registers.sv,s/ | owned_part\[2\] | carrying;/ | owned_part[2];/,pattern_sweep)
	$(call plant,count,core/lanes/roc_lane_registers.sv,s/lost_part\[g\] <= reset_first ?/lost_part[g] <= 1'"'"'b0 ?/,trace_reset)
	$(call plant,drain,shell/host/roc_trace.sv,s/if (lane_settled \&\& !crossing_up)/if (1'"'"'b0)/,trace_core)
	@echo "planted faults caught"

# OUT-OF-CONTEXT TIMING
# The lane side at M = 64 with the gearboxes, against 200 MHz on clk_lane, seed 1. The far run
# puts registers in front of the register port and the resets, pinned to the lower left corner.
OOC      := $(BUILD)/ooc
CELLS    := $(shell yosys-config --datdir)/ecp5
OOC_RTL  := $(PACKAGE) $(ROOT)/rtl/wrap/roc_sram_2p.sv $(ROOT)/rtl/wrap/roc_clock_gate.sv \
            $(ROOT)/rtl/wrap/roc_clock_divider.sv $(ROOT)/rtl/common/roc_reset_sync.sv \
            $(ROOT)/rtl/common/roc_sync.sv $(CORE) $(ROOT)/rtl/shell/lane/roc_lane_gearbox.sv lanes_ooc.sv
NEXTPNR  := nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --seed 1

timing: $(OOC)/near.log $(OOC)/far.log
	@grep -H "Max frequency" $^
	@echo "far registers pinned: $$(cat $(OOC)/far.pinned)"

$(OOC)/%.json: $(OOC_RTL)
	mkdir -p $(OOC)
	yosys -q -l $(OOC)/$*.synth.log -p "read_slang --allow-lib-module-redef -v $(CELLS)/cells_bb.v \
	  -v $(CELLS)/cells_sim.v $(OOC_RTL) --top lanes_ooc -G FAR=$(if $(filter far,$*),1,0); \
	  synth_ecp5 -nowidelut -top lanes_ooc -json $@; tee -o $(OOC)/$*.stat stat"

$(OOC)/clocks.py:
	mkdir -p $(OOC)
	printf 'ctx.addClock("clk_lane", 200)\nctx.addClock("clk_core", 67)\n' > $@

$(OOC)/near.py: $(OOC)/clocks.py
	cp $< $@

$(OOC)/far.py: $(OOC)/clocks.py Makefile
	cp $< $@
	printf 'ctx.createRectangularRegion("far", 2, 83, 13, 92)\n' >> $@
	printf 'pinned = 0\nfor name, cell in ctx.cells:\n    if name.startswith("far."):\n' >> $@
	printf '        ctx.constrainCellToRegion(name, "far")\n        pinned += 1\n' >> $@
	printf 'open("$(OOC)/far.pinned", "w").write(str(pinned))\nassert pinned > 0\n' >> $@

$(OOC)/%.log: $(OOC)/%.json $(OOC)/%.py
	$(NEXTPNR) --json $< --pre-pack $(OOC)/$*.py --report $(OOC)/$*.timing.json -l $@ > /dev/null

clean:
	rm -rf $(SIM) $(PLANTED) $(OOC)

# Lane reset asserted while clk_lane is stopped: the core side of every slot buffer goes down
# and the lane and lane clock pads go low with the edge clock running.
lane-stop:
	mkdir -p $(SIM)
	$(VERILATOR) --top-module tb_lane_stop -Mdir $(SIM)/lane_stop $(PACKAGE) $(WRAPPERS) \
	  $(RAM_CELL) $(TX_CELL) $(CORE) $(SHELL_TX) tb_lane_stop.sv > $(SIM)/lane_stop.build.log 2>&1
	$(SIM)/lane_stop/Vtb_lane_stop > $(SIM)/lane_stop.log 2>&1; cat $(SIM)/lane_stop.log
	grep -q "tb_lane_stop PASSED" $(SIM)/lane_stop.log
