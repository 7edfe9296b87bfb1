TB_LISTED := $(patsubst %,tests/cases/%.scn,$(shell scripts/misses.sh --list))
TB_SHORT_CASES := $(filter-out tests/cases/tb_full% tests/cases/tb_relock_full% tests/cases/tb_train% tests/cases/tb_selftest.scn \
                    $(TB_LISTED),$(wildcard tests/cases/tb_*.scn))
# Scenarios of 32 frames run on a second build of the same matrix.
TB_SHORT_LONG := $(shell grep -lx 'frames 32' /dev/null $(TB_SHORT_CASES))
TB_SHORT_FIVE := $(filter-out $(TB_SHORT_LONG),$(TB_SHORT_CASES))
TB_TARGET ?= top
TB_BUILD_ROOT ?= build/tb
export TB_BUILD_ROOT

.PHONY: tb-selftest tb-build-short tb-build-short-long tb-short tb-short-five tb-short-list tb-short-long-list tb-full tb-gate tb-xcheck tb-build-train tb-train-a tb-train-b

tb-selftest:
	mkdir -p $(TB_BUILD_ROOT)/logs
	tb/top/build.sh selftest > $(TB_BUILD_ROOT)/logs/build_selftest.log 2>&1
	$(TB_BUILD_ROOT)/selftest/selftest > $(TB_BUILD_ROOT)/logs/selftest.log 2>&1 || (tail -20 $(TB_BUILD_ROOT)/logs/selftest.log; exit 1)
	@grep -E '^[0-9]+ passed, [0-9]+ failed' $(TB_BUILD_ROOT)/logs/selftest.log

# Every short scenario uses matrix 16 and 5 or 32 frames. The 32-frame build waits for the first,
# because both build the model library in one folder.
tb-build-short:
	mkdir -p $(TB_BUILD_ROOT)/logs
	M=16 FRAMES=5 tb/top/build.sh $(TB_TARGET) > $(TB_BUILD_ROOT)/logs/build_$(TB_TARGET)_m16_f5.log 2>&1

tb-build-short-long: tb-build-short
	M=16 FRAMES=32 tb/top/build.sh $(TB_TARGET) > $(TB_BUILD_ROOT)/logs/build_$(TB_TARGET)_m16_f32.log 2>&1

tb-short-list:
	@echo $(TB_SHORT_FIVE)

tb-short-long-list:
	@echo $(TB_SHORT_LONG)

tb-short: $(patsubst tests/cases/%.scn,tb-case-%,$(TB_SHORT_CASES))

# The planted faults run the five-frame scenarios only, which saves the second build in every copy.
tb-short-five: $(patsubst tests/cases/%.scn,tb-case-%,$(TB_SHORT_FIVE))

$(patsubst tests/cases/%.scn,tb-case-%,$(TB_SHORT_FIVE)): tb-case-%: tb-build-short
$(patsubst tests/cases/%.scn,tb-case-%,$(TB_SHORT_LONG)): tb-case-%: tb-build-short-long

tb-case-%:
	TB_NO_BUILD=1 TB_TARGET=$(TB_TARGET) tb/top/run.sh tests/cases/$*.scn

tb-full:
	tb/top/run.sh tests/cases/tb_full.scn

# Eye scan of one link at full size. It builds in its own folder, because make -j runs it beside
# the full-size relocks of the same size.
.PHONY: tb-eye-scan
tb-eye-scan:
	TB_BUILD_ROOT=$(TB_BUILD_ROOT)/eye tb/top/run.sh tests/cases/tb_full_eye_scan.scn

# The netlist runs a failover, a lane test of the spare and an eye scan after the last frame.
tb-gate:
	tb/top/gate.sh tests/cases/tb_failover_busy.scn tests/cases/tb_lane_test_spare.scn tests/cases/tb_eye_scan_after.scn

tb-xcheck:
	tb/top/xcheck.sh

# WHOLE TRAINS
# Both trains use one build with the real train period of 100 ms, so they can run side by side
# with make -j 2. Each takes about an hour and writes its closing lines to a .result file.
tb-build-train:
	mkdir -p $(TB_BUILD_ROOT)/logs
	M=64 FRAMES=640 TRAIN_PERIOD=8750000 tb/top/build.sh top > $(TB_BUILD_ROOT)/logs/build_top_m64_f640.log 2>&1

tb-train-a: tb-build-train
	TB_NO_BUILD=1 tb/top/run.sh tests/cases/tb_train_a.scn > $(TB_BUILD_ROOT)/logs/tb_train_a.result; \
	  status=$$?; grep -a '^tb_train_a: ' $(TB_BUILD_ROOT)/logs/top_tb_train_a.log >> $(TB_BUILD_ROOT)/logs/tb_train_a.result; \
	  cat $(TB_BUILD_ROOT)/logs/tb_train_a.result; exit $$status

tb-train-b: tb-build-train
	TB_NO_BUILD=1 tb/top/run.sh tests/cases/tb_train_b.scn +training_to_limit > $(TB_BUILD_ROOT)/logs/tb_train_b.result; \
	  status=$$?; grep -a '^tb_train_b: ' $(TB_BUILD_ROOT)/logs/top_tb_train_b.log >> $(TB_BUILD_ROOT)/logs/tb_train_b.result; \
	  cat $(TB_BUILD_ROOT)/logs/tb_train_b.result; exit $$status

# Whole train with a failover and a failback in mid-train, on the same build
.PHONY: tb-train-failover
tb-train-failover: tb-build-train
	TB_NO_BUILD=1 tb/top/run.sh tests/cases/tb_train_failover.scn > $(TB_BUILD_ROOT)/logs/tb_train_failover.result; \
	  status=$$?; grep -a '^tb_train_failover: ' $(TB_BUILD_ROOT)/logs/top_tb_train_failover.log >> $(TB_BUILD_ROOT)/logs/tb_train_failover.result; \
	  cat $(TB_BUILD_ROOT)/logs/tb_train_failover.result; exit $$status

# RELOCK AT FULL SIZE
# Every tb_relock_full scenario on one build, two at a time, with a table of every case in
# relock.result next to the logs.
.PHONY: relock
relock:
	tb/top/relock.sh
