ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/link

RTL := $(ROOT)/rtl/core/roc_pkg.sv \
       $(wildcard $(ROOT)/rtl/common/*.sv) \
       $(ROOT)/rtl/wrap/roc_sram_2p.sv \
       $(ROOT)/rtl/shell/link/roc_link_receiver.sv \
       $(ROOT)/rtl/shell/link/roc_link_sequencer.sv \
       $(ROOT)/rtl/shell/link/roc_link_domain.sv

MODELS := $(ROOT)/sim/ecp5/DP16KD.sv \
          $(ROOT)/sim/ecp5/DELAYF.sv \
          $(ROOT)/sim/ecp5/IDDRX2F.sv \
          $(ROOT)/sim/ecp5/ODDRX2F.sv

TB := tb_link_pkg.sv tb_asic.sv tb_link_domain.sv

VERILATOR_FLAGS := --timing --timescale 1ps/1ps -Wall lint.vlt

.PHONY: all lint sim sim-errors sim-across sim-moves sim-taps sim-icarus timing clean

all: lint sim sim-errors sim-across sim-moves

lint:
	verilator --lint-only $(VERILATOR_FLAGS) $(RTL) $(MODELS) --top-module roc_link_domain
	verilator --lint-only $(VERILATOR_FLAGS) $(RTL) $(ROOT)/sim/ecp5/DP16KD.sv ooc_io_cells.sv --top-module roc_link_domain
	verilator --lint-only $(VERILATOR_FLAGS) $(RTL) $(MODELS) $(TB) --top-module tb_link_domain

$(BUILD)/verilator/Vtb_link_domain: $(RTL) $(MODELS) $(TB) lint.vlt
	mkdir -p $(BUILD)
	verilator --binary -j 3 $(VERILATOR_FLAGS) -Wno-fatal $(RTL) $(MODELS) $(TB) \
	  --top-module tb_link_domain --Mdir $(BUILD)/verilator -o Vtb_link_domain >$(BUILD)/verilator.log 2>&1 \
	  || (tail -30 $(BUILD)/verilator.log; exit 1)

sim: $(BUILD)/verilator/Vtb_link_domain
	$< | tee $(BUILD)/sim.log
	grep -q "tb_link_domain PASSED" $(BUILD)/sim.log

# Pattern bit errors: one error on every link at 3-bit steps over the measurement, spread over
# the rest of the training, random errors at 1,000 ppm, and bursts that fail a measurement.
SWEEP_RUNS := 0 1 2 3 4 5 6
BER_SEEDS  := 1 2 3 4 5 6
ERROR_LOGS := $(SWEEP_RUNS:%=$(BUILD)/errors/sweep_%.log) $(BER_SEEDS:%=$(BUILD)/errors/ber_%.log) \
              $(BUILD)/errors/retry.log

sim-errors: $(ERROR_LOGS)
	@grep -H "single errors" $(SWEEP_RUNS:%=$(BUILD)/errors/sweep_%.log)
	@grep -H "train 3: .* inverted" $(BER_SEEDS:%=$(BUILD)/errors/ber_%.log)
	@grep -H "training took" $(BUILD)/errors/retry.log

$(BUILD)/errors/sweep_%.log: $(BUILD)/verilator/Vtb_link_domain
	mkdir -p $(@D)
	$< +error_sweep=$* > $@.run 2>&1; grep -q "tb_link_domain PASSED" $@.run || (grep -m5 FAIL $@.run; exit 1)
	mv $@.run $@

$(BUILD)/errors/retry.log: $(BUILD)/verilator/Vtb_link_domain
	mkdir -p $(@D)
	$< +error_retry > $@.run 2>&1; grep -q "tb_link_domain PASSED" $@.run || (grep -m5 FAIL $@.run; exit 1)
	mv $@.run $@

$(BUILD)/errors/ber_%.log: $(BUILD)/verilator/Vtb_link_domain
	mkdir -p $(@D)
	$< +error_ppm=1000 +error_seed=$* > $@.run 2>&1; grep -q "tb_link_domain PASSED" $@.run || (grep -m5 FAIL $@.run; exit 1)
	mv $@.run $@

# Phase moves into another word: link 4 from bit offset 9 into the next word, link 6 from bit
# offset 1 into the previous one.
ACROSS_LINKS := 4 6

sim-across: $(ACROSS_LINKS:%=$(BUILD)/across/link_%.log)
	@grep -H "shifted" $^

$(BUILD)/across/link_%.log: $(BUILD)/verilator/Vtb_link_domain
	mkdir -p $(@D)
	$< +shift_across +shift_link=$* > $@.run 2>&1; grep -q "tb_link_domain PASSED" $@.run || (grep -m5 FAIL $@.run; exit 1)
	mv $@.run $@

# Phase moves of link 3 in eighths of a bit, with a pixel bit held at 0, held in one word of four
# or random pixels, and
# the jitter of the ASIC models in ps. Each must realign within the relock bound.
MOVES := half half_early one one_quarter five_half six_half jitter half_random half_wide

MOVE_half        := +move=4
MOVE_half_early  := +move=-4
MOVE_one         := +move=8
MOVE_one_quarter := +move=8 +held_quarter
MOVE_five_half   := +move=44
MOVE_six_half    := +move=52
MOVE_jitter      := +move=19 +jitter=100 +random_pixels
MOVE_half_random := +move=4 +random_pixels
MOVE_half_wide   := +move=-4 +jitter=1000 +random_pixels

sim-moves: $(MOVES:%=$(BUILD)/moves/%.log)
	@grep -H "shifted\|words early" $^

$(BUILD)/moves/%.log: $(BUILD)/verilator/Vtb_link_domain
	mkdir -p $(@D)
	$< $(MOVE_$*) > $@.run 2>&1; grep -q "tb_link_domain PASSED" $@.run || (grep -m5 FAIL $@.run; exit 1)
	mv $@.run $@

# Every tap swept, against the real training limit of 0.5 ms.
sim-taps: $(RTL) $(MODELS) $(TB)
	verilator --binary -j 3 $(VERILATOR_FLAGS) -Wno-fatal $(RTL) $(MODELS) $(TB) \
	  -GTAP_STEP=1 -GTRAIN_LIMIT=43750 -GPERIOD=26000 \
	  --top-module tb_link_domain --Mdir $(BUILD)/verilator_taps -o Vtb >$(BUILD)/verilator_taps.log 2>&1 \
	  || (tail -30 $(BUILD)/verilator_taps.log; exit 1)
	$(BUILD)/verilator_taps/Vtb | tee $(BUILD)/sim_taps.log
	grep -q "tb_link_domain PASSED" $(BUILD)/sim_taps.log

sim-icarus:
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/tb_link_domain.vvp -s tb_link_domain $(RTL) $(MODELS) $(TB)
	vvp -n $(BUILD)/tb_link_domain.vvp | tee $(BUILD)/sim_icarus.log
	grep -q "tb_link_domain PASSED" $(BUILD)/sim_icarus.log

# Out-of-context timing at 87.5 MHz with a third of margin.
timing: $(BUILD)/receiver.log $(BUILD)/domain.log
	grep -h "Max frequency" $^

CELLS := $(shell yosys-config --datdir)/ecp5

$(BUILD)/receiver.json: $(RTL)
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/receiver_synth.log -p "read_slang $(ROOT)/rtl/core/roc_pkg.sv \
	  $(ROOT)/rtl/shell/link/roc_link_receiver.sv --top roc_link_receiver; \
	  synth_ecp5 -nowidelut -top roc_link_receiver -json $@"

# DELAYF must sit next to its pad, so the domain run uses fabric stand-ins for the I/O cells.
$(BUILD)/domain.json: $(RTL) ooc_io_cells.sv
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/domain_synth.log -p "read_slang --allow-lib-module-redef \
	  -v $(CELLS)/cells_sim.v ooc_io_cells.sv $(RTL) --top roc_link_domain; \
	  synth_ecp5 -nowidelut -top roc_link_domain -json $@"

$(BUILD)/%.log: $(BUILD)/%.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
	  --freq 117 --json $< --log $@ --seed 1

clean:
	rm -rf $(BUILD)/verilator $(BUILD)/errors $(BUILD)/across $(BUILD)/moves $(BUILD)/*.json $(BUILD)/*.log $(BUILD)/*.vvp

# Planted faults in a copy of the receiver; the testbench must fail on every one. The
# tolerance faults need the runs with pattern bit errors, the word faults the moves across a word,
# the re-centring faults the moves of half a bit.
FAULT_WORD      := s/vote_offset <= vote_slot - vote_index;/vote_offset <= vote_slot + 5'd1 - vote_index;/
FAULT_LOCK      := s/error_count == 4'd3/error_count == 4'd4/
FAULT_THRESHOLD := s/assign check_pass\[phase\]             = !errors\[4\];/assign check_pass[phase] = errors == 5'd0;/
FAULT_VOTE      := s/if (count_first || vote_count == 7'd0) begin/if (1'b1) begin/
FAULT_SKIP      := s/skip_slot <= search_up \&\& !word_back;/skip_slot <= 1'b0;/
FAULT_BACK      := s/assign slot_word_next = word_back ?/assign slot_word_next = 1'b0 ?/
FAULT_CENTRE    := s/centre_tap <= chosen_found ? chosen_centre : stored_tap;/centre_tap <= stored_tap;/
FAULT_RANK      := s/|| candidate_length > chosen_length/|| candidate_distance < chosen_distance/
FAULT_PROBATION := s/probation       <= 1'b1;/probation       <= 1'b0;/

.PHONY: sim-faults
sim-faults:
	@for fault in WORD LOCK THRESHOLD VOTE SKIP BACK CENTRE RANK PROBATION; do \
	  case $$fault in \
	    WORD)      edit="$(FAULT_WORD)";      args="";; \
	    LOCK)      edit="$(FAULT_LOCK)";      args="";; \
	    THRESHOLD) edit="$(FAULT_THRESHOLD)"; args="+error_sweep=0";; \
	    VOTE)      edit="$(FAULT_VOTE)";      args="+error_sweep=6";; \
	    SKIP)      edit="$(FAULT_SKIP)";      args="+shift_across +shift_link=4";; \
	    BACK)      edit="$(FAULT_BACK)";      args="+shift_across +shift_link=6";; \
	    CENTRE)    edit="$(FAULT_CENTRE)";    args="$(MOVE_half)";; \
	    RANK)      edit="$(FAULT_RANK)";      args="$(MOVE_half_wide)";; \
	    PROBATION) edit="$(FAULT_PROBATION)"; args="$(MOVE_one_quarter)";; \
	  esac; \
	  dir=$(BUILD)/fault_$$fault; mkdir -p $$dir; \
	  sed "$$edit" $(ROOT)/rtl/shell/link/roc_link_receiver.sv > $$dir/roc_link_receiver.sv; \
	  if cmp -s $$dir/roc_link_receiver.sv $(ROOT)/rtl/shell/link/roc_link_receiver.sv; then \
	    echo "fault $$fault: edit does not apply"; exit 1; fi; \
	  verilator --binary -j 3 $(VERILATOR_FLAGS) -Wno-fatal \
	    $(filter-out %/roc_link_receiver.sv,$(RTL)) $$dir/roc_link_receiver.sv $(MODELS) $(TB) \
	    --top-module tb_link_domain --Mdir $$dir -o Vtb >$$dir/build.log 2>&1 || exit 1; \
	  $$dir/Vtb $$args > $$dir/sim.log 2>&1; \
	  if grep -q "tb_link_domain PASSED" $$dir/sim.log; then echo "fault $$fault: not caught"; exit 1; fi; \
	  echo "fault $$fault: caught, $$(grep -m1 FAIL $$dir/sim.log)"; \
	done
