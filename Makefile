SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

BUILD  := build
JOBS   ?= 4
SEED   ?= 1
FILES  := flow/files.f
RTL    := $(patsubst ../%,%,$(shell grep -v '^\s*\#' $(FILES)))
MODELS := $(wildcard sim/ecp5/*.sv)

.PHONY: ci test lint parse model-test units tb misses coverage trains relock gate xcheck synth constraints pack faults model pnr seeds bitstream full-train eye-scan release clean registers host-test reset-flags

# CI
ci test:
	scripts/ci.sh

# LINT AND PARSE
lint:
	verilator --lint-only -Wall --timing --timescale 1ps/1ps --top-module roc_top $(RTL) $(MODELS)

parse:
	mkdir -p $(BUILD)/parse
	yosys -q -l $(BUILD)/parse/parse.log -p "tcl flow/read.tcl; hierarchy -check -top roc_top"

# REFERENCE MODEL
model-test:
	cmake -S model -B $(BUILD)/model -DCMAKE_BUILD_TYPE=Release > /dev/null
	cmake --build $(BUILD)/model -j $(JOBS)
	ctest --test-dir $(BUILD)/model --output-on-failure

# UNIT TESTBENCHES
units:
	mkdir -p $(addprefix $(BUILD)/,link store crossbar lanes host)
	tb/unit/top/run.sh $(BUILD)/units/top
	$(MAKE) --no-print-directory -j $(JOBS) $(addprefix unit-,link store crossbar lanes host)

# The units share the job slots of the level above, so their runs go side by side.
unit-%:
	$(MAKE) --no-print-directory -C tb/unit/$* all

# TESTBENCH
tb: model-test
	$(MAKE) --no-print-directory -f tb/top/tb.mk tb-short -j $(JOBS)

# Listed misses must still fail, each for its stated reason. They run on the builds of `make tb`
# (both the five-frame and the 32-frame build), and fail when a build they need is missing.
misses:
	scripts/misses.sh

coverage: model-test
	scripts/coverage.sh

full-train: model-test
	$(MAKE) --no-print-directory -f tb/top/tb.mk tb-full

eye-scan: model-test
	$(MAKE) --no-print-directory -f tb/top/tb.mk tb-eye-scan

# Trains A and B of 640 full-size frames run side by side, each for about one and a half hours.
trains: model-test
	$(MAKE) --no-print-directory -f tb/top/tb.mk tb-train-a tb-train-b tb-train-failover -j 3

relock: model-test
	$(MAKE) --no-print-directory -f tb/top/tb.mk relock

gate: model-test
	$(MAKE) --no-print-directory -f tb/top/tb.mk tb-gate

xcheck: model-test
	$(MAKE) --no-print-directory -f tb/top/tb.mk tb-xcheck

# SYNTHESIS AND PACK
synth:
	mkdir -p $(BUILD)/synth
	scripts/stamp.py $(BUILD)/synth/stamp --outputs $(BUILD)/synth/roc_top.json --inputs $(RTL) flow/read.tcl flow/synth.tcl -- \
	  bash -c 'cd $(BUILD)/synth && JSON=roc_top.json FILES=$(CURDIR)/$(FILES) yosys -q -l synth.log -c $(CURDIR)/flow/synth.tcl'

constraints: synth
	scripts/check_constraints.py $(BUILD)/synth/roc_top.json --lpf constr/roc_top.lpf --plan constr/pinplan.csv
	scripts/check_flow.py flow/pnr.sh
	yosys -q -l $(BUILD)/synth/sram_reference.log -p "read_slang tests/cases/sram_512x36.sv --top sram_512x36; \
	  synth_ecp5 -nowidelut -top sram_512x36 -json $(BUILD)/synth/sram_reference.json"
	scripts/sram_mapping.py $(BUILD)/synth/sram_reference.json $(BUILD)/synth/roc_top.json --cell 'u_store\..*g_512x36'

pack: synth
	flow/pnr.sh --pack-only $(BUILD)/synth/roc_top.json $(BUILD)/pack

# REGISTER TABLE AND HOST PROGRAM
# The second run moves TRACE_PRE to 0xAB in a copy of the table and must fail on the RTL decoding.
registers:
	mkdir -p $(BUILD)/registers
	scripts/registers.py
	sed 's/^address = 0xA3$$/address = 0xAB/' doc/registers.toml > $(BUILD)/registers/moved.toml
	! scripts/registers.py --table $(BUILD)/registers/moved.toml > $(BUILD)/registers/moved.log
	grep -q 'trace: TRACE_PRE at 0xab is not decoded' $(BUILD)/registers/moved.log

# The simulated board runs the short-frame build of `make tb`, which it builds when missing.
host-test:
	scripts/host_tests.sh

# RESET FLAGS
# The hand-made cases come first: three must fail on their named paths and one must pass.
ELABORATE := proc; flatten; opt_expr; opt_clean; opt_dff; opt_clean

reset-flags:
	mkdir -p $(BUILD)/reset_flags
	for top in reset_flag_logic reset_flag_split reset_flag_split_bus reset_flag_registered; do \
	  yosys -q -p "read_slang tests/cases/reset_flags.sv --top $$top; $(ELABORATE); \
	    write_json $(BUILD)/reset_flags/$$top.json"; done
	! scripts/reset_crossings.py $(BUILD)/reset_flags/reset_flag_logic.json --top reset_flag_logic > $(BUILD)/reset_flags/logic.txt
	grep -q 'logic: ready -> state.D' $(BUILD)/reset_flags/logic.txt
	! scripts/reset_crossings.py $(BUILD)/reset_flags/reset_flag_split.json --top reset_flag_split > $(BUILD)/reset_flags/split.txt
	grep -q 'read by 2 bits of 2 registers on clk_near, 0 of them through logic' $(BUILD)/reset_flags/split.txt
	! scripts/reset_crossings.py $(BUILD)/reset_flags/reset_flag_split_bus.json --top reset_flag_split_bus > $(BUILD)/reset_flags/split_bus.txt
	grep -q 'read by 2 bits of 1 registers on clk_near, 0 of them through logic' $(BUILD)/reset_flags/split_bus.txt
	scripts/reset_crossings.py $(BUILD)/reset_flags/reset_flag_registered.json --top reset_flag_registered
	yosys -q -l $(BUILD)/reset_flags/roc_top.log -p "tcl flow/read.tcl; $(ELABORATE); write_json $(BUILD)/reset_flags/roc_top.json"
	! scripts/reset_crossings.py $(BUILD)/reset_flags/roc_top.json > $(BUILD)/reset_flags/roc_top.txt
	grep -q 'of them through logic' $(BUILD)/reset_flags/roc_top.txt
	grep 'of them through logic' $(BUILD)/reset_flags/roc_top.txt | grep -v ' 0 of them' | sed 's/ (.*//; s/\[[0-9]*\]/[*]/g' | \
	  sort | uniq -c | awk '{print $$2, $$1}' > $(BUILD)/reset_flags/roc_top_found.txt
	diff tests/cases/reset_flags_listed.txt $(BUILD)/reset_flags/roc_top_found.txt

# PLANTED FAULTS
faults:
	scripts/run_faults.sh $(BUILD)/faults

# PROTOCOL MODELS
model:
	model/murphi/run.sh $(BUILD)/murphi

# PLACE AND ROUTE
pnr: synth
	scripts/stamp.py $(BUILD)/pnr/seed$(SEED)/stamp --inputs $(BUILD)/synth/roc_top.json constr/roc_top.lpf flow/pnr.sh -- \
	  flow/pnr.sh $(BUILD)/synth/roc_top.json $(BUILD)/pnr/seed$(SEED) $(SEED)

seeds: synth
	scripts/stamp.py $(BUILD)/seeds/stamp --inputs $(BUILD)/synth/roc_top.json constr/roc_top.lpf flow/pnr.sh scripts/seeds.sh -- \
	  scripts/seeds.sh $(BUILD)/synth/roc_top.json $(BUILD)/seeds

bitstream: seeds
	flow/pack.sh $(BUILD)/seeds/seed1/roc_top_seed1.config $(BUILD)/seeds/seed1/roc_top.bit

# The release runs from a clean checkout, with make -j 4 release.
release: seeds bitstream trains relock full-train eye-scan coverage gate xcheck

clean:
	rm -rf $(BUILD)/*
