ROOT    := $(abspath ../../..)
BUILD   ?= $(ROOT)/build/host
HOST    := $(ROOT)/rtl/shell/host
JOBS    ?= 3

COMMON_SOURCES ?= $(ROOT)/rtl/common/roc_sync.sv $(ROOT)/rtl/common/roc_reset_sync.sv \
                  $(ROOT)/rtl/common/roc_crossing_reset.sv $(ROOT)/rtl/wrap/roc_sram_2p.sv \
                  $(ROOT)/sim/ecp5/DP16KD.sv $(ROOT)/sim/ecp5/DELAYG.sv
RTL_SOURCES := $(ROOT)/rtl/core/roc_pkg.sv $(HOST)/roc_host_fifo.sv $(HOST)/roc_usb_fifo.sv \
               $(HOST)/roc_register_crossing.sv $(HOST)/roc_host_registers.sv \
               $(HOST)/roc_host_bridge.sv $(HOST)/roc_trace.sv $(HOST)/roc_host.sv

LINT_CONFIG := lint.vlt

VERILATOR_FLAGS := --binary --timing -j $(JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style

# Second clock set: link slow, core faster than the host, lane slower than the host.
SLOW_CLOCKS := +link_period=50.0 +core_period=13.333 +lane_period=30.0

.PHONY: all test lint planted clean check_sources

all: lint test resets resets-planted

check_sources:
	@for f in $(COMMON_SOURCES) $(RTL_SOURCES); do \
	  test -f $$f || { echo "missing source $$f"; exit 1; }; done

lint: check_sources
	verilator --lint-only -Wall --timing --timescale 1ns/1ps $(LINT_CONFIG) $(COMMON_SOURCES) $(RTL_SOURCES) \
	  --top-module roc_host
	verilator --lint-only -Wall --timing --timescale 1ns/1ps $(LINT_CONFIG) $(COMMON_SOURCES) $(RTL_SOURCES) \
	  --top-module roc_trace

$(BUILD)/tb_host/Vtb_host: check_sources $(RTL_SOURCES) ft232h_model.sv domain_register_model.sv tb_host.sv
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/tb_host $(COMMON_SOURCES) $(RTL_SOURCES) \
	  ft232h_model.sv domain_register_model.sv tb_host.sv --top-module tb_host

$(BUILD)/tb_trace/Vtb_trace: check_sources $(RTL_SOURCES) tb_trace.sv
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/tb_trace $(COMMON_SOURCES) $(RTL_SOURCES) \
	  tb_trace.sv --top-module tb_trace

# SIWU# strobe rounds on further seeds, each clock set
SIWU_SEEDS := 2 3 4

test: $(BUILD)/tb_host/Vtb_host $(BUILD)/tb_trace/Vtb_trace
	$(BUILD)/tb_trace/Vtb_trace
	$(BUILD)/tb_host/Vtb_host
	$(BUILD)/tb_host/Vtb_host +stall $(SLOW_CLOCKS)
	for seed in $(SIWU_SEEDS); do \
	  $(BUILD)/tb_host/Vtb_host +siwu_only +verilator+seed+$$seed || exit 1; \
	  $(BUILD)/tb_host/Vtb_host +siwu_only +verilator+seed+$$seed $(SLOW_CLOCKS) || exit 1; done

# Must fail: the identity check expects a wrong value.
planted: $(BUILD)/tb_host/Vtb_host
	! $(BUILD)/tb_host/Vtb_host +plant_wrong_identity

clean:
	rm -rf $(BUILD)/tb_host $(BUILD)/tb_trace

# OUT-OF-CONTEXT TIMING
# Each clock is asked for about a third above its rate: host 60, link 87.5, core 50, lane 150 MHz.
OOC      := $(BUILD)/ooc
SYNTH_RTL := $(filter-out %/sim/ecp5/DP16KD.sv %/sim/ecp5/DELAYG.sv,$(COMMON_SOURCES)) $(RTL_SOURCES)
CELLS    := $(shell yosys-config --datdir)/ecp5
NEXTPNR  := nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static

.PHONY: ooc
.PRECIOUS: $(OOC)/%.json
ooc: $(OOC)/roc_host.log $(OOC)/roc_trace.log
	@grep -H "Max frequency" $^

$(OOC)/%.json: check_sources $(SYNTH_RTL)
	mkdir -p $(OOC)
	yosys -q -l $(OOC)/$*.synth.log -p "read_slang --allow-lib-module-redef -v $(CELLS)/cells_bb.v \
	  -v $(CELLS)/cells_sim.v $(SYNTH_RTL) --top $*; \
	  synth_ecp5 -nowidelut -top $* -json $@; tee -o $(OOC)/$*.stat stat"

$(OOC)/roc_host.py:
	mkdir -p $(OOC)
	printf 'ctx.addClock("clk_ref", 33)\nctx.addClock("clk_host", 80)\nctx.addClock("clk_link", 117)\nctx.addClock("clk_core", 67)\nctx.addClock("clk_lane", 200)\n' > $@

$(OOC)/roc_trace.py:
	mkdir -p $(OOC)
	printf 'ctx.addClock("clk_core", 67)\nctx.addClock("clk_lane", 200)\n' > $@

$(OOC)/%.log: $(OOC)/%.json $(OOC)/%.py
	$(NEXTPNR) --json $< --pre-pack $(OOC)/$*.py --report $(OOC)/$*.timing.json -l $@ > /dev/null

# RESET PATHS
# No register of the host or lane clock may take a register that another domain's reset clears
# through logic. The core side of the register crossing, which the host reset clears, is listed
# and not judged. The planted run reads the crossing from before its host-side copies and must
# fail.
RESETS      := $(BUILD)/resets
RESET_OWN   := --own clk_host=rst_host_n,reset_n --own clk_ref=reset_n --own clk_link=rst_link_n \
               --own clk_core=rst_core_n --own clk_lane=rst_lane_n
RESET_READ  := read_slang --allow-lib-module-redef --blackboxed-module DP16KD --blackboxed-module DELAYG \
               -v $(CELLS)/cells_bb.v -v $(CELLS)/cells_sim.v

.PHONY: resets resets-planted

resets: check_sources
	mkdir -p $(RESETS)
	yosys -q -l $(RESETS)/roc_host.log -p "$(RESET_READ) $(SYNTH_RTL) --top roc_host; \
	  proc; flatten; opt_clean; write_json $(RESETS)/roc_host.json"
	python3 reset_paths.py $(RESETS)/roc_host.json --top roc_host $(RESET_OWN) \
	  --judge clk_host --judge clk_lane

resets-planted: check_sources
	mkdir -p $(RESETS)
	sed -e 's/host_ready <= ready_copy/host_ready = host_side_ready/' \
	    -e 's/^  assign host_ready = ready_copy;/  assign host_ready = host_side_ready;/' \
	  $(HOST)/roc_register_crossing.sv > $(RESETS)/planted_crossing.sv
	grep -q 'assign host_ready = host_side_ready;' $(RESETS)/planted_crossing.sv
	yosys -q -l $(RESETS)/planted.log -p "$(RESET_READ) $(filter-out %/roc_register_crossing.sv,$(SYNTH_RTL)) \
	  $(RESETS)/planted_crossing.sv --top roc_host; proc; flatten; opt_clean; write_json $(RESETS)/planted.json"
	! python3 reset_paths.py $(RESETS)/planted.json --top roc_host $(RESET_OWN) --judge clk_host --judge clk_lane \
	  > $(RESETS)/planted.txt
	grep -q 'domain_ready\[1\] -> bridge.state' $(RESETS)/planted.txt
