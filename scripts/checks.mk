BUILD ?= build
OPENROAD ?= openroad
CHECKS_DIR ?= $(BUILD)/checks
CHECK_CORNERS ?= slow typical fast

# The checks only read these files and never build them, so that a check
# cannot start synthesis or a layout. The names are their own, because
# overriding the flow's names on the command line would move its rules.
CHECK_PIPE_SYNTH ?= $(BUILD)/ptg_pipe/synth.v
CHECK_TOP_SYNTH ?= $(BUILD)/towhee_ptg/synth.v
CHECK_PIPE_FINAL ?= $(BUILD)/ptg_pipe/final.def
CHECK_TOP_FINAL ?= $(BUILD)/towhee_ptg/final.def
CHECK_PIPE_PLACED ?= $(BUILD)/ptg_pipe/3_3_detail_place.def
CHECK_TOP_PLACED ?= $(BUILD)/towhee_ptg/3_3_detail_place.def
CHECK_PIPE_VIEWS ?= $(BUILD)/ptg_pipe
CHECK_PIPE_LEF ?= $(CHECK_PIPE_VIEWS)/ptg_pipe.lef
check_pipe_lib = $(CHECK_PIPE_VIEWS)/ptg_pipe_$(1).lib

# extracted parasitics by level and corner, CHECK_SPEF_ptg_pipe_slow and so
# on, by default the level's own extraction, which serves every corner because
# the kit has one set of rules
check_spef = $(or $(CHECK_SPEF_$(1)_$(2)),$(BUILD)/$(1)/final.spef)

.PHONY: checks xprop xprop-rtl xprop-netlist hold-buffers hold-buffers-pipe hold-buffers-top vt-share \
  vt-share-pipe vt-share-top floorplan-figures clock-report check-scripts-fail

checks: xprop hold-buffers vt-share floorplan-figures clock-report

# $(call run_check,ENVIRONMENT,SCRIPT,LOG) shows the script's report without the tool's notes
define run_check
@mkdir -p $(dir $(3))
@env $(1) $(OPENROAD) -exit -no_init $(2) > $(3) 2>&1; status=$$?; \
  grep -v -e '^\[INFO' -e '^\[WARNING' -e '^OpenROAD ' -e '^Features included' -e '^This program' \
    -e '^Components of' $(3); \
  exit $$status
endef

# four-state simulation
xprop: xprop-rtl xprop-netlist

xprop-rtl:
	scripts/xprop_check.sh rtl $(CHECKS_DIR)/xprop_rtl

xprop-netlist:
	scripts/xprop_check.sh netlist $(CHECKS_DIR)/xprop_netlist $(CHECK_PIPE_SYNTH) $(CHECK_TOP_SYNTH)

# hold buffers and threshold voltages, from the final layouts
hold-buffers: hold-buffers-pipe hold-buffers-top

hold-buffers-pipe:
	$(call run_check,CHECK_LEVEL=ptg_pipe CHECK_DEF=$(CHECK_PIPE_FINAL),scripts/hold_buffers.tcl,$(CHECKS_DIR)/hold_buffers_ptg_pipe.log)

hold-buffers-top:
	$(call run_check,CHECK_LEVEL=towhee_ptg CHECK_DEF=$(CHECK_TOP_FINAL) CHECK_BLOCK_LEF=$(CHECK_PIPE_LEF),scripts/hold_buffers.tcl,$(CHECKS_DIR)/hold_buffers_towhee_ptg.log)

vt-share: vt-share-pipe vt-share-top

vt-share-pipe:
	$(call run_check,CHECK_LEVEL=ptg_pipe CHECK_DEF=$(CHECK_PIPE_FINAL),scripts/vt_share.tcl,$(CHECKS_DIR)/vt_share_ptg_pipe.log)

vt-share-top:
	$(call run_check,CHECK_LEVEL=towhee_ptg CHECK_DEF=$(CHECK_TOP_FINAL) CHECK_BLOCK_LEF=$(CHECK_PIPE_LEF),scripts/vt_share.tcl,$(CHECKS_DIR)/vt_share_towhee_ptg.log)

# utilization is a placement figure, so the placed layouts are measured
floorplan-figures:
	$(call run_check,CHECK_DEF=$(CHECK_TOP_PLACED) CHECK_BLOCK_DEF=$(CHECK_PIPE_PLACED) CHECK_BLOCK_LEF=$(CHECK_PIPE_LEF),scripts/floorplan_figures.tcl,$(CHECKS_DIR)/floorplan_figures.log)

# clock trees, one corner a session; the top adds each partition's own latency
clock-report: $(foreach corner,$(CHECK_CORNERS),clock-report-pipe-$(corner) clock-report-top-$(corner))

clock-report-pipe-%:
	$(call run_check,CHECK_LEVEL=ptg_pipe CORNER=$* CHECK_DEF=$(CHECK_PIPE_FINAL) \
	  CHECK_SDC=constraints/ptg_pipe_func.sdc CHECK_SPEF=$(call check_spef,ptg_pipe,$*) \
	  CHECK_CLOCKS_OUT=$(CHECKS_DIR)/ptg_pipe_$*.clocks,scripts/clock_report.tcl,$(CHECKS_DIR)/clock_report_ptg_pipe_$*.log)

clock-report-top-%: clock-report-pipe-%
	$(call run_check,CHECK_LEVEL=towhee_ptg CORNER=$* CHECK_DEF=$(CHECK_TOP_FINAL) \
	  CHECK_SDC=constraints/towhee_ptg_func.sdc CHECK_SPEF=$(call check_spef,towhee_ptg,$*) \
	  CHECK_BLOCK_LEF=$(CHECK_PIPE_LEF) CHECK_BLOCK_LIB=$(call check_pipe_lib,$*) \
	  CHECK_BLOCK_CLOCKS=$(CHECKS_DIR)/ptg_pipe_$*.clocks,scripts/clock_report.tcl,$(CHECKS_DIR)/clock_report_towhee_ptg_$*.log)

# each check on an input that misses its target
CASES_DIR := $(CHECKS_DIR)/cases
BAD_LAYOUTS := hold vt clock floorplan_block floorplan_top

$(CASES_DIR)/%.done: tests/cases/checks/bad_layouts.tcl flow/common/platform.tcl
	@mkdir -p $(CASES_DIR)
	CASE=$* OUTPUT=$(CASES_DIR) $(OPENROAD) -exit -no_init $< > $(CASES_DIR)/$*.log 2>&1 \
	  || { tail -n 20 $(CASES_DIR)/$*.log; exit 1; }
	@touch $@

$(CASES_DIR)/floorplan_top.done: $(CASES_DIR)/floorplan_block.done

# $(call expect_fail,NAME,COMMAND,TEXT) passes when COMMAND exits non-zero and prints TEXT
define expect_fail
@$(2) > $(CASES_DIR)/$(1).out 2>&1; status=$$?; \
  grep -E '^[a-z_]+( [a-z]+)?: (PASS|FAIL)' $(CASES_DIR)/$(1).out | tail -n 1; \
  if [ $$status -eq 0 ]; then echo "$(1) passed a bad input"; exit 1; fi; \
  if ! grep -q -e '$(3)' $(CASES_DIR)/$(1).out; then echo "$(1) failed, but without '$(3)'"; exit 1; fi
endef

check-scripts-fail: $(foreach case,$(BAD_LAYOUTS),$(CASES_DIR)/$(case).done)
	$(call expect_fail,hold_buffers,env CHECK_LEVEL=ptg_pipe CHECK_DEF=$(CASES_DIR)/hold_over_budget.def \
	  $(OPENROAD) -exit -no_init scripts/hold_buffers.tcl,hold_buffers: FAIL ptg_pipe 45)
	$(call expect_fail,vt_share,env CHECK_LEVEL=ptg_pipe CHECK_DEF=$(CASES_DIR)/slvt_over_limit.def \
	  $(OPENROAD) -exit -no_init scripts/vt_share.tcl,vt_share: FAIL ptg_pipe SLVT 50.0%)
	$(call expect_fail,clock_report,env CHECK_LEVEL=ptg_pipe CORNER=slow CHECK_DEF=$(CASES_DIR)/clock_skewed.def \
	  CHECK_SDC=$(CASES_DIR)/clock_skewed.sdc $(OPENROAD) -exit -no_init scripts/clock_report.tcl,pclk skew)
	$(call expect_fail,floorplan_figures,env CHECK_DEF=$(CASES_DIR)/wide_channels.def \
	  CHECK_BLOCK_DEF=$(CASES_DIR)/square_block.def CHECK_BLOCK_LEF=$(CASES_DIR)/square_block.lef \
	  $(OPENROAD) -exit -no_init scripts/floorplan_figures.tcl,channel of 20.00 um)
	$(call expect_fail,xprop,scripts/xprop_check.sh rtl $(CASES_DIR)/xprop \
	  tests/cases/checks/xprop_unreset_divider.patch,aclk_phase is x)
	@echo "every check failed on its bad input"

# Each assertion that the aclk to cclk hold exceptions rest on must fail the
# bench on a copy of the RTL that breaks it.
ASSERTIONS_DIR ?= $(BUILD)/assertions
ASSERTION_CASES := $(basename $(notdir $(wildcard tests/cases/assertions/*.patch)))

.PHONY: assertions-fail

assertions-fail: $(addprefix $(ASSERTIONS_DIR)/,$(addsuffix .done,$(ASSERTION_CASES)))
	@echo "every assertion failed on its bad input"

$(ASSERTIONS_DIR)/%.done: tests/cases/assertions/%.patch $(BENCH_RTL) $(BENCH_FILES)
	@rm -rf $(ASSERTIONS_DIR)/$* $@
	@mkdir -p $(ASSERTIONS_DIR)/$*/src
	@for file in $(BENCH_RTL); do mkdir -p $(ASSERTIONS_DIR)/$*/src/`dirname $$file`; cp $$file $(ASSERTIONS_DIR)/$*/src/$$file; done
	patch -s -p1 -d $(ASSERTIONS_DIR)/$*/src < $<
	$(VERILATE) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-UNOPTFLAT \
	    -j $(BENCH_THREADS) --build-jobs $(BENCH_THREADS) --top-module towhee_ptg_tb -o bench -Mdir $(ASSERTIONS_DIR)/$*/obj \
	    $(addprefix $(ASSERTIONS_DIR)/$*/src/,$(BENCH_RTL)) $(BENCH_FILES) > $(ASSERTIONS_DIR)/$*/build.log 2>&1 \
	    || { tail -n 20 $(ASSERTIONS_DIR)/$*/build.log; false; }
	@log=$(ASSERTIONS_DIR)/$*/workload.log; \
	$(ASSERTIONS_DIR)/$*/obj/bench +test=workload +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then echo "$*: the bench passed a broken design"; exit 1; fi; \
	grep -m 1 -E 'Assertion failed in .*(u_arbiter|u_assembly)' $$log \
	    || { echo "$*: the bench failed (exit $$status), but not on the assertion"; tail -n 5 $$log; exit 1; }
	@touch $@

# Each one-line fault under tests/cases/faults, whose first line names the
# bench test that must catch it, must fail that test on a copy of the RTL with
# the fault: the test must end in BENCH FAIL with an error of its own, not a
# build failure or a time-out.
FAULTS_DIR ?= $(BUILD)/faults
FAULT_CASES := $(basename $(notdir $(wildcard tests/cases/faults/*.patch)))

.PHONY: faults-caught

faults-caught: $(addprefix $(FAULTS_DIR)/,$(addsuffix .done,$(FAULT_CASES)))
	@echo "every fault failed the bench test that names it"

$(FAULTS_DIR)/%.done: tests/cases/faults/%.patch $(BENCH_RTL) $(BENCH_FILES)
	@rm -rf $(FAULTS_DIR)/$* $@
	@mkdir -p $(FAULTS_DIR)/$*/src
	@test=`sed -n '1s/^test: *//p' $<`; test -n "$$test" || { echo "$<: no 'test:' line"; exit 1; }
	@for file in $(BENCH_RTL); do mkdir -p $(FAULTS_DIR)/$*/src/`dirname $$file`; cp $$file $(FAULTS_DIR)/$*/src/$$file; done
	patch -s -p1 -d $(FAULTS_DIR)/$*/src < $<
	@for file in $(BENCH_RTL); do cmp -s $$file $(FAULTS_DIR)/$*/src/$$file || echo "$*: fault in $$file"; done
	$(VERILATE) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-UNOPTFLAT \
	    -j $(BENCH_THREADS) --build-jobs $(BENCH_THREADS) --top-module towhee_ptg_tb -o bench -Mdir $(FAULTS_DIR)/$*/obj \
	    $(addprefix $(FAULTS_DIR)/$*/src/,$(BENCH_RTL)) $(BENCH_FILES) > $(FAULTS_DIR)/$*/build.log 2>&1 \
	    || { tail -n 20 $(FAULTS_DIR)/$*/build.log; false; }
	@test=`sed -n '1s/^test: *//p' $<`; log=$(FAULTS_DIR)/$*/$$test.log; \
	$(FAULTS_DIR)/$*/obj/bench +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && ! grep -q 'BENCH FAIL' $$log; then echo "$*: test $$test passed the design with the fault"; exit 1; fi; \
	grep -q 'watchdog expired' $$log && { echo "$*: test $$test timed out, which is no catch"; exit 1; }; \
	grep -q '^BENCH FAIL' $$log || { echo "$*: test $$test ended (exit $$status) without its verdict"; tail -n 5 $$log; exit 1; }; \
	grep -m 3 -E '^ERROR' $$log || { echo "$*: test $$test failed with no error of its own"; tail -n 5 $$log; exit 1; }; \
	echo "$*: test $$test failed on the fault"
	@touch $@
