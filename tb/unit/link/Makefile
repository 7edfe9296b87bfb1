ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/link

RTL := $(ROOT)/rtl/core/roc_pkg.sv \
       $(wildcard $(ROOT)/rtl/common/*.sv) \
       $(ROOT)/rtl/wrap/roc_sram_2p.sv \
       $(ROOT)/rtl/shell/link/roc_link_receiver.sv \
       $(ROOT)/rtl/shell/link/roc_link_sequencer.sv \
       $(ROOT)/rtl/shell/link/roc_eye_memory.sv \
       $(ROOT)/rtl/shell/link/roc_link_domain.sv

MODELS := $(ROOT)/sim/ecp5/DP16KD.sv \
          $(ROOT)/sim/ecp5/DELAYF.sv \
          $(ROOT)/sim/ecp5/IDDRX2F.sv \
          $(ROOT)/sim/ecp5/ODDRX2F.sv

TB := tb_link_pkg.sv tb_asic.sv tb_link_domain.sv

VERILATOR_FLAGS := --timing --timescale 1ps/1ps -Wall lint.vlt
JOBS            ?= 3

.PHONY: all lint sim sim-sequencer sim-errors sim-across sim-moves sim-constant sim-scan sim-rise sim-period sim-taps sim-icarus timing clean

all: lint sim sim-errors sim-across sim-moves sim-constant sim-scan sim-rise sim-sequencer sim-period

lint:
	verilator --lint-only $(VERILATOR_FLAGS) $(RTL) $(MODELS) --top-module roc_link_domain
	verilator --lint-only $(VERILATOR_FLAGS) $(RTL) $(ROOT)/sim/ecp5/DP16KD.sv ooc_io_cells.sv \
	  roc_link_domain_ooc.sv --top-module roc_link_domain_ooc
	verilator --lint-only $(VERILATOR_FLAGS) $(RTL) $(MODELS) $(TB) --top-module tb_link_domain

$(BUILD)/verilator/Vtb_link_domain: $(RTL) $(MODELS) $(TB) lint.vlt
	mkdir -p $(BUILD)
	verilator --binary -j $(JOBS) $(VERILATOR_FLAGS) -Wno-fatal $(RTL) $(MODELS) $(TB) \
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

# Constant pixels on link 3 (trained at bit offset 3), moved 3 or 7 bits later at slot 20 of
# frame 0, in three frames of 1,000 words with 40- or 1,280-word gaps. Names are
# pixel_bits_gap_dropout. 0x1FF keeps lock and relocks at the second rise after idle slots, the
# first frame start after a dropout of 20 slots and the second one without. After the dropout
# 0x000, 0x100 and 0x180 lose lock and relock at the phase noted at the return 17 slots after its
# rise. Without the dropout 0x000, 0x100 and 0x180 show ten zeros and a start bit at the move and
# relock there, and 0x140 and 0x104 lose lock and tie, also after searches inside a 1,280-word
# gap.
CONSTANTS := $(foreach pixel,000 100 180 1FF,$(foreach bits,3 7,$(foreach gap,40 1280,$(pixel)_$(bits)_$(gap)_20))) \
             000_3_1280_0 100_7_40_0 180_3_40_0 1FF_3_40_0 1FF_7_1280_0 \
             140_3_40_0 140_3_1280_0 104_7_40_0 104_7_1280_0
constant_field  = $(word $(2),$(subst _, ,$(1)))
constant_period = $(if $(filter 40,$(call constant_field,$(1),3)),15000,26000)
constant_args   = +constant=$(call constant_field,$(1),1) +move=$(shell echo $$((8 * $(call constant_field,$(1),2)))) \
                  +gap_words=$(call constant_field,$(1),3) +frames=3 +frame_words=1000 +period=$(call constant_period,$(1)) \
                  +dropout=$(call constant_field,$(1),4)

# Relocks at a rise. Link 4 (bit offset 9) with constant pixels moves 2 bits into the next word
# over a dropout and must take the word nearest its stored delay. Link 9 loses the start bit of
# the first word of every other frame, which shows a rise one bit later, in a long run with
# 100 ps of jitter, and must never realign. The inside run loses it in mid-frame after a zero
# pixel instead, where the rise follows a pixel. The first-words run loses the start bits of the
# first four words, so the link loses lock after the noted rise and must relock by prediction. Link 12 gets one word with pixel bit 0 set in the
# gap after frame 0, or two such words four slots apart, and must count them as start-bit errors
# without a realignment or a lock loss.
RISES := nearest lost_start lost_start_inside lost_start_first gap_error gap_errors_two

RISE_nearest           := +shift_link=4 +constant=180 +move=16 +gap_words=40 +frames=3 +frame_words=1000 +period=15000 +dropout=20
RISE_lost_start        := +lost_start=9 +jitter=100 +random_pixels +frames=90 +period=25000
RISE_lost_start_inside := $(RISE_lost_start) +lost_start_inside
RISE_lost_start_first  := +lost_start=9 +lost_start_words=4 +jitter=100 +random_pixels +frames=30 +period=25000
RISE_gap_error         := +gap_error=12 +gap_words=20 +period=15000
RISE_gap_errors_two    := $(RISE_gap_error) +gap_errors=2

sim-rise: $(RISES:%=$(BUILD)/rise/%.log)
	@grep -H "shifted\|lost start" $^

$(BUILD)/rise/%.log: $(BUILD)/verilator/Vtb_link_domain
	mkdir -p $(@D)
	$< $(RISE_$*) > $@.run 2>&1; grep -q "tb_link_domain PASSED" $@.run || (grep -m5 FAIL $@.run; exit 1)
	mv $@.run $@

sim-constant: $(CONSTANTS:%=$(BUILD)/constant/%.log)
	@grep -H "pixels at" $^

$(BUILD)/constant/%.log: $(BUILD)/verilator/Vtb_link_domain
	mkdir -p $(@D)
	$< $(call constant_args,$*) > $@.run 2>&1; grep -q "tb_link_domain PASSED" $@.run || (grep -m5 FAIL $@.run; exit 1)
	mv $@.run $@

# Eye scan of link 3 with its late edges 1,000 ps late, in a readout of 60 frames, and a scan
# that the next training aborts, without jitter so that the training repeats exactly. Its taps
# after the last frame must time out. The
# register run takes the scan registers of link 7 through refusals, ABORT, a whole scan, the
# sweep of link 9 and a link reset in a scan, in a readout of 90 frames.
SCANS := eye abort registers

SCAN_eye       := +scan_link=3 +shift_link=8 +eye_jitter=1000 +frames=60 +period=19000
SCAN_abort     := +scan_link=3 +shift_link=8 +jitter=0 +scan_abort_train
SCAN_registers := +scan_link=7 +scan_registers +jitter=0 +frames=90 +period=25000

sim-scan: $(SCANS:%=$(BUILD)/scan/%.log)
	@grep -H "scan:\|scan aborted" $^

$(BUILD)/scan/%.log: $(BUILD)/verilator/Vtb_link_domain
	mkdir -p $(@D)
	$< $(SCAN_$*) > $@.run 2>&1; grep -q "tb_link_domain PASSED" $@.run || (grep -m5 FAIL $@.run; exit 1)
	mv $@.run $@

# Train period of the sequencer alone, for PERIOD 2 and 3, below the length of the sequence, and
# for longer periods.
sim-period: $(ROOT)/rtl/shell/link/roc_link_sequencer.sv tb_sequencer_period.sv
	mkdir -p $(BUILD)
	verilator --binary -j $(JOBS) --timing --timescale 1ps/1ps -Wno-fatal $^ --top-module tb_sequencer_period \
	  --Mdir $(BUILD)/verilator_period -o Vtb >$(BUILD)/verilator_period.log 2>&1 \
	  || (tail -30 $(BUILD)/verilator_period.log; exit 1)
	$(BUILD)/verilator_period/Vtb | tee $(BUILD)/sim_period.log
	grep -q "tb_sequencer_period PASSED" $(BUILD)/sim_period.log

# Every tap swept, against the real training limit of 0.5 ms.
sim-taps: $(RTL) $(MODELS) $(TB)
	verilator --binary -j $(JOBS) $(VERILATOR_FLAGS) -Wno-fatal $(RTL) $(MODELS) $(TB) \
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

# Out-of-context timing at 87.5 MHz with a third of margin. The domain was closed on seeds 1
# and 2 (SEED=2 with its own BUILD).
SEED ?= 1

timing: $(BUILD)/receiver.log $(BUILD)/domain.log
	grep -h "Max frequency" $^
	python3 net_span.py $(BUILD)/domain_report.json

CELLS := $(shell yosys-config --datdir)/ecp5

$(BUILD)/receiver.json: $(RTL)
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/receiver_synth.log -p "read_slang $(ROOT)/rtl/core/roc_pkg.sv \
	  $(ROOT)/rtl/shell/link/roc_link_receiver.sv --top roc_link_receiver; \
	  synth_ecp5 -nowidelut -top roc_link_receiver -json $@"

# DELAYF must sit next to its pad, so the domain run uses fabric stand-ins for the I/O cells. Its
# top registers the reset, and the report lists the nets that reach more than one receiver.
$(BUILD)/domain.json: $(RTL) ooc_io_cells.sv roc_link_domain_ooc.sv
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/domain_synth.log -p "read_slang --allow-lib-module-redef \
	  -v $(CELLS)/cells_sim.v ooc_io_cells.sv $(RTL) roc_link_domain_ooc.sv --top roc_link_domain_ooc; \
	  synth_ecp5 -nowidelut -top roc_link_domain_ooc -json $@"

$(BUILD)/domain.log: PNR_REPORT = --report $(BUILD)/domain_report.json --detailed-timing-report

$(BUILD)/%.log: $(BUILD)/%.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
	  --freq 117 --json $< --log $@ --seed $(SEED) $(PNR_REPORT)

clean:
	rm -rf $(BUILD)/verilator $(BUILD)/verilator_period $(BUILD)/errors $(BUILD)/across $(BUILD)/moves $(BUILD)/constant $(BUILD)/scan $(BUILD)/rise \
	  $(BUILD)/*.json $(BUILD)/*.log $(BUILD)/*.vvp

# Planted faults in a copy of the receiver; the testbench must fail on every one. The
# tolerance faults need the runs with pattern bit errors, the word faults the moves across a word,
# the re-centring faults the moves of half a bit, the tie and rise faults the constant pixels,
# the lost start bits or the bit errors in a gap, the noted-run faults four lost start bits at a
# frame start or a return from a dropout, and the time-out fault the scan cut by a training.
FAULT_WORD      := s/vote_offset <= vote_slot - vote_index;/vote_offset <= vote_slot + 5'd1 - vote_index;/
FAULT_LOCK      := s/error_count == 4'd3/error_count == 4'd4/
FAULT_THRESHOLD := s/assign check_pass\[phase\]             = !errors\[4\];/assign check_pass[phase] = errors == 5'd0;/
FAULT_VOTE      := s/if (count_first || vote_count == 7'd0) begin/if (1'b1) begin/
FAULT_SKIP      := s/: search_up \&\& !word_back;/: 1'b0;/
FAULT_BACK      := s/assign slot_word_next = word_back ?/assign slot_word_next = 1'b0 ?/
FAULT_CENTRE    := s/centre_tap <= chosen_found && !sweep_tied ? chosen_centre : stored_tap;/centre_tap <= stored_tap;/
FAULT_RANK      := s/|| candidate_length > chosen_length/|| candidate_distance < chosen_distance/
FAULT_PROBATION := s/probation       <= 1'b1;/probation       <= 1'b0;/
FAULT_TIE       := s/searching      <= search_tie || tied;/searching      <= search_tie;/
FAULT_RISE      := s/assign rise_moved   = rise_now;/assign rise_moved   = 1'b0;/
FAULT_NEAREST   := s/assign rise_up        = relock_later/assign rise_up        = 1'b0 \&\& relock_later/
FAULT_LATE      := s/(rise_after_idle ? noted/((rise_phases \& later_phases) != '0 ? 1'b1 : rise_after_idle ? noted/
FAULT_STEADY    := s/? slot_same : last_same/? 1'b1 : last_same/
FAULT_PIXEL     := s/noted \&\& noted_pixel \&\& rise_phases/noted \&\& rise_phases/
FAULT_TIMEOUT   := s/scan_measured <= scan_words_full;/scan_measured <= 1'b1;/
FAULT_RUN       := s/if (!noted_start)                 noted_broken <= 1'b1;/if (1'b0) noted_broken <= 1'b1;/
FAULT_KEEP      := s/|| searching || !trained/|| searching || !trained || !locked/

FAULTS ?= WORD LOCK THRESHOLD VOTE SKIP BACK CENTRE RANK PROBATION TIE RISE TIMEOUT NEAREST LATE PIXEL STEADY RUN KEEP

.PHONY: sim-faults
sim-faults:
	@for fault in $(FAULTS); do \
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
	    TIE)       edit="$(FAULT_TIE)";       args="$(call constant_args,140_3_1280_0)";; \
	    RISE)      edit="$(FAULT_RISE)";      args="$(call constant_args,1FF_3_40_0)";; \
	    TIMEOUT)   edit="$(FAULT_TIMEOUT)";   args="$(SCAN_abort)";; \
	    NEAREST)   edit="$(FAULT_NEAREST)";   args="$(RISE_nearest)";; \
	    LATE)      edit="$(FAULT_LATE)";      args="$(RISE_lost_start)";; \
	    STEADY)    edit="$(FAULT_STEADY)";    args="$(RISE_lost_start_inside)";; \
	    PIXEL)     edit="$(FAULT_PIXEL)";     args="$(RISE_gap_errors_two)";; \
	    RUN)       edit="$(FAULT_RUN)";       args="$(RISE_lost_start_first)";; \
	    KEEP)      edit="$(FAULT_KEEP)";      args="$(call constant_args,000_3_40_20)";; \
	  esac; \
	  dir=$(BUILD)/fault_$$fault; mkdir -p $$dir; \
	  sed "$$edit" $(ROOT)/rtl/shell/link/roc_link_receiver.sv > $$dir/roc_link_receiver.sv; \
	  if cmp -s $$dir/roc_link_receiver.sv $(ROOT)/rtl/shell/link/roc_link_receiver.sv; then \
	    echo "fault $$fault: edit does not apply"; exit 1; fi; \
	  verilator --binary -j $(JOBS) $(VERILATOR_FLAGS) -Wno-fatal \
	    $(filter-out %/roc_link_receiver.sv,$(RTL)) $$dir/roc_link_receiver.sv $(MODELS) $(TB) \
	    --top-module tb_link_domain --Mdir $$dir -o Vtb >$$dir/build.log 2>&1 || exit 1; \
	  $$dir/Vtb $$args > $$dir/sim.log 2>&1; \
	  if grep -q "tb_link_domain PASSED" $$dir/sim.log; then echo "fault $$fault: not caught"; exit 1; fi; \
	  echo "fault $$fault: caught, $$(grep -m1 FAIL $$dir/sim.log)"; \
	done

# Train period at the pins, and the ASIC clock and command through soft resets at every offset
# around START_TESTPATTERN and a hard reset with clk_link stopped.
$(BUILD)/sequencer/Vtb_sequencer: $(RTL) $(MODELS) tb_sequencer.sv lint.vlt
	mkdir -p $(@D)
	verilator --binary -j $(JOBS) $(VERILATOR_FLAGS) -Wno-fatal $(RTL) $(MODELS) tb_sequencer.sv \
	  --top-module tb_sequencer --Mdir $(@D) -o Vtb_sequencer >$(@D)/verilator.log 2>&1 \
	  || (tail -30 $(@D)/verilator.log; exit 1)

sim-sequencer: $(BUILD)/sequencer/Vtb_sequencer
	$< > $(BUILD)/sequencer/sim.log 2>&1; cat $(BUILD)/sequencer/sim.log
	grep -q "tb_sequencer PASSED" $(BUILD)/sequencer/sim.log
