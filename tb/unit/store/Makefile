ROOT   := $(abspath ../../..)
BUILD  ?= $(ROOT)/build/store
RTL    := $(ROOT)/rtl/core/roc_pkg.sv $(ROOT)/rtl/wrap/roc_clock_gate.sv $(ROOT)/rtl/wrap/roc_sram_2p.sv \
          $(ROOT)/rtl/core/store/roc_frame_bank.sv $(ROOT)/rtl/core/store/roc_frame_store.sv
MODELS := $(ROOT)/sim/ecp5/DP16KD.sv
TB     := $(CURDIR)/tb_frame_store.sv
CELLS  := $(shell yosys-config --datdir)/ecp5
VFLAGS := --binary --timing --assert -j 3 --timescale 1ps/1ps -Wno-fatal

.PHONY: all lint sim sim16 sim64 planted lockstep timing clean

all: lint sim

lint: $(RTL)
	verilator --lint-only -Wall --timescale 1ps/1ps $(CURDIR)/lint.vlt $(RTL) $(MODELS) --top-module roc_frame_store -GM=16
	verilator --lint-only -Wall --timescale 1ps/1ps $(CURDIR)/lint.vlt $(RTL) $(MODELS) --top-module roc_frame_store -GM=64

sim: sim16 sim64

$(BUILD)/m%/Vtb_frame_store: $(RTL) $(MODELS) $(TB)
	mkdir -p $(BUILD)
	verilator $(VFLAGS) -GM=$* --Mdir $(BUILD)/m$* --top-module tb_frame_store $(RTL) $(MODELS) $(TB) > $(BUILD)/m$*.build.log 2>&1

sim16: $(BUILD)/m16/Vtb_frame_store
	$< | tee $(BUILD)/sim16.log
	grep -q '^PASS' $(BUILD)/sim16.log

sim64: $(BUILD)/m64/Vtb_frame_store
	$< +test=basic | tee $(BUILD)/sim64.log
	grep -q '^PASS' $(BUILD)/sim64.log
	$< +test=provisional | tee $(BUILD)/sim64-provisional.log
	grep -q '^PASS' $(BUILD)/sim64-provisional.log
	$< +test=period | tee $(BUILD)/sim64-period.log
	grep -q '^PASS' $(BUILD)/sim64-period.log

# $(call plant,name,sed script,test) builds a copy of the store changed by the script, which must
# fail the test.
define plant
	mkdir -p $(BUILD)/planted/$(1)
	sed "$(2)" $(ROOT)/rtl/core/store/roc_frame_store.sv > $(BUILD)/planted/$(1)/roc_frame_store.sv
	! cmp -s $(ROOT)/rtl/core/store/roc_frame_store.sv $(BUILD)/planted/$(1)/roc_frame_store.sv
	verilator $(VFLAGS) -GM=16 --Mdir $(BUILD)/planted/$(1)/obj --top-module tb_frame_store \
	  $(filter-out %/roc_frame_store.sv, $(RTL)) $(BUILD)/planted/$(1)/roc_frame_store.sv \
	  $(MODELS) $(TB) > $(BUILD)/planted/$(1)/build.log 2>&1
	$(BUILD)/planted/$(1)/obj/Vtb_frame_store +test=$(3) > $(BUILD)/planted/$(1).log 2>&1
	grep -q '^FAIL' $(BUILD)/planted/$(1).log
endef

# A wrong expected word must make the testbench fail, and so must a store that never corrects a
# relocked link, keeps it unconfirmed or read off across a train start, flags the wrong links or
# lets a group relocked one word late start a frame right after a frame end. The same goes for a
# store that ignores a loss of signal inside a frame or a missed rise at a start, never restarts
# a provisional frame, restarts one off the frame grid, misses a loss of signal in the last slot,
# numbers frames by count, takes no relock for a rise, or lets the realigned event of a relock one
# slot late undo its correction. With a set frame period, a store that starts a frame after a frame
# end or at a rise off the grid, never forces a start at a grid slot, or refuses a rise one slot
# ahead of it, must fail as well. So must a store that corrects a link at a start right after a
# frame end, or that forces no start on the grid after a frame that no link ended. With a measured
# gap of two slots or more, a store that restarts a provisional frame only on the grid must fail,
# and so must one that restarts a frame at a rise half a period or more after the grid slot of
# its number instead of ending it, moves that bound by one slot either way, or counts it from a
# restart. A gap of one slot must keep the grid rule. With gaps, a store that flags no frame
# in doubt without a gap after it, flags one that is not in doubt, never ends a frame in doubt
# that every link left, or sends a cut frame with its links present must fail, and so must one
# that never restarts a provisional frame off the grid after the links showed a gap one frame
# after their rise, or takes the next number at such a restart. A store that always keeps the
# number there, always ends the frame there, or misses a frame counted unseen since the links'
# last common rise must fail as well. A frame that starts at the last span before a frame is
# counted unseen must end at a later rise, a frame without a half must take one at a restart and be
# dropped only where it ends, and a frame numbered past an unseen frame must take the lower number
# at the links' fall one frame after a slot past their last fall, with its grid slot and grid base
# moved there for the next start. A store that misses any of these must fail. Every fault is its
# own target, so the copies can build with -j.
PLANTS := correct confirm select flag follow loss rise reopen kept grid skip relock taken \
          periodfollow periodrise periodforce periodgapless nogapcorrect held periodearly loose \
          renumber halfearly halflate onegap nogapflag absentopen wholerun cutpresent restartbound \
          nogapdoubt gaponly runkeep runcut runskip halfstart halfcheck dropstart norenumber \
          fallbound fallgrid fallbase fallnext fallfirst

planted: $(BUILD)/m16/Vtb_frame_store $(addprefix planted-,$(PLANTS))
	$< +test=basic +plant=1 | tee $(BUILD)/planted.log
	grep -q '^FAIL' $(BUILD)/planted.log

.PHONY: $(addprefix planted-,$(PLANTS))
planted-correct:
	$(call plant,correct,s/corrected     = {LINKS{correcting}}/corrected     = {LINKS{1'b0}}/,relock)
planted-confirm:
	$(call plant,confirm,s/(confirmed | {LINKS{staged_restart}})/(confirmed)/,relock)
planted-select:
	$(call plant,select,s/read_late \& ~realigned_kept \& ~{LINKS{staged_restart}}/read_late/,relock)
planted-flag:
	$(call plant,flag,s/frame_begin ? (~confirmed_now \& ~corrected)/frame_begin ? (confirmed_now \& ~corrected)/,nogap)
planted-follow:
	$(call plant,follow,s/&& rule_follow/|| rule_follow/,common)
planted-loss:
	$(call plant,loss,s/lost_now   = {LINKS{frame_slot}}/lost_now   = {LINKS{frame_begin}}/,slip)
planted-rise:
	$(call plant,rise,s/confirmed_now \& ~needed_now;/confirmed_now \& ~needed_now \& ~{LINKS{frame_begin}};/,missed)
planted-reopen:
	$(call plant,reopen,s/rise_restarts = restart_open/rise_restarts = 1'b0 \&\& restart_open/,provisional)
planted-kept:
	$(call plant,kept,s/eligible_next \& kept_next/eligible_next/,gaplesscut)
planted-grid:
	$(call plant,grid,s/provisional_open \&\& (on_grid || full_run)/provisional_open/,grid)
planted-skip:
	$(call plant,skip,s/\&\& span == skip_at/\&\& 1'b0/,unseen)
planted-relock:
	$(call plant,relock,s/|| bridge_entry\[link\].event_code == LINK_EVENT_REALIGNED//,riserelock)
planted-taken:
	$(call plant,taken,s/corrected \& candidate_late \& staged_realigned_late/{LINKS{1'b0}}/,riserelock)
planted-periodfollow:
	$(call plant,periodfollow,s/(restart || grid_open);/(restart || grid_open || after_end);/,periodfollow)
planted-periodrise:
	$(call plant,periodrise,s/(restart || grid_open);/(restart || grid_open || !after_end);/,periodrise)
planted-periodforce:
	$(call plant,periodforce,s/start_forced = !restart \&\& grid_force/start_forced = 1'b0 \&\& grid_force/,periodforced)
planted-periodgapless:
	$(call plant,periodgapless,s/start_forced = !restart \&\& grid_force/start_forced = 1'b0 \&\& grid_force/,periodgapless)
planted-nogapcorrect:
	$(call plant,nogapcorrect,s/correcting    = (start \&\& !after_end) || reopen;/correcting    = start || reopen;/,nogapstart)
planted-held:
	$(call plant,held,s/(grid_fixed_next || held_next) \&\& grid_point_count/grid_fixed_next \&\& grid_point_count/,dropout)
planted-periodearly:
	$(call plant,periodearly,s/|| grid_phase_count == period_last;/|| 1'b0;/,periodearly)
planted-loose:
	$(call plant,loose,s/period > SPAN_BITS'(M \* M + 1);/1'b0;/,forcedgap)
planted-renumber:
	$(call plant,renumber,s/!run_offset\[1\] : span_half/!run_offset[1] : 1'b0/,latereturn)
planted-halfearly:
	$(call plant,halfearly,s/span == half_last;/span == half_last - 1'b1;/,latereturn)
planted-halflate:
	$(call plant,halflate,s/span == half_last;/span == half_last + 1'b1;/,latereturn)
planted-onegap:
	$(call plant,onegap,s/SPAN_BITS'(M \* M + 1)/SPAN_BITS'(M * M)/,onegap)
planted-nogapflag:
	$(call plant,nogapflag,s/ | {LINKS{no_gap}}//g,nogapflag)
planted-absentopen:
	$(call plant,absentopen,s/(cut_open \&\& doubtful \&\& present_none \&\& !second_measured)/1'b0/,fromgap)
planted-wholerun:
	$(call plant,wholerun,s/          full_run <= 1'b1;/          full_run <= 1'b0;/,wholerun)
planted-cutpresent:
	$(call plant,cutpresent,s/: cut ? '0 : present_now;/: present_now;/,latereturn)
planted-nogapdoubt:
	$(call plant,nogapdoubt,s/grid_loose \&\& doubtful;/grid_loose;/,legalgap)
planted-gaponly:
	$(call plant,gaponly,s/? !run_offset\[1\] : span_half/? span_half : span_half/,latergaps)
planted-restartbound:
	$(call plant,restartbound,s/half_last          <= half_last - span;/half_last          <= half_last;/,secondreturn)
planted-runkeep:
	$(call plant,runkeep,s/? !run_offset\[1\] : span_half/? 1'b0 : span_half/,runnumber)
planted-runcut:
	$(call plant,runcut,s/? !run_offset\[1\] : span_half/? 1'b1 : span_half/,runkeep)
planted-runskip:
	$(call plant,runskip,s/skipped || run_offset\[1\]/run_offset[1]/,runskip)
planted-halfstart:
	$(call plant,halfstart,s/span_half     <= .signed.begin_half_last. <= 0;/span_half     <= 1'b0;/,lastspan)
planted-halfcheck:
	$(call plant,halfcheck,s/claim      = .start || .reopen \&\& !frame_written../claim      = start/,cuthalf)
planted-dropstart:
	$(call plant,dropstart,s/drop             = .complete \&\& !complete_written./drop             = start \&\& !claim || 1'b0/,cuthalf)
planted-norenumber:
	$(call plant,norenumber,s/renumber  = renumber_due/renumber  = 1'b0 \&\& renumber_due/,fallcut)
planted-fallbound:
	$(call plant,fallbound,s/ \&\& RUN_BITS'.slot_count. >= fall_low;/;/,fallbefore)
planted-fallgrid:
	$(call plant,fallgrid,s/half_last <= fall_half_last;/half_last <= half_last;/,fallcut)
planted-fallbase:
	$(call plant,fallbase,s/grid_phase  <= fall_phase;/grid_phase  <= grid_phase_count;/;s/grid_passed <= fall_wraps;/grid_passed <= grid_passed_count;/,fallbase)
planted-fallnext:
	$(call plant,fallnext,s/ || renumbered ? half_last/ ? half_last/,fallnext)
planted-fallfirst:
	$(call plant,fallfirst,/else if .fall_seen./{n;s/renumber_open <= 1'b0;/renumber_open <= renumber_open;/},fallfirst)

# Train start bits that differ between links must trip the lockstep assertion.
lockstep: $(BUILD)/m16/Vtb_frame_store
	! $< +test=lockstep > $(BUILD)/lockstep.log 2>&1
	grep -q 'train start bits .* differ' $(BUILD)/lockstep.log

# Out-of-context timing of the full-size unit at a third above the core clock.
timing: $(RTL)
	mkdir -p $(BUILD)/ooc
	cd $(BUILD)/ooc && yosys -q -l yosys.log -p "read_slang --allow-lib-module-redef \
	  -v $(CELLS)/cells_bb.v -v $(CELLS)/cells_sim.v $(RTL) --top roc_frame_store -G M=64; \
	  synth_ecp5 -nowidelut -top roc_frame_store -json store.json; stat"
	cd $(BUILD)/ooc && nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
	  --placer static --freq 67 --json store.json --report report.json --log nextpnr.log

clean:
	rm -rf $(BUILD)/m16 $(BUILD)/m64 $(BUILD)/planted $(BUILD)/ooc
