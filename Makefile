BUILD := build
PIPE := $(BUILD)/ptg_pipe
TOP := $(BUILD)/towhee_ptg

include tools/tools.mk
.DEFAULT_GOAL := all

# Speed grades. The constraints take the clock period in ps from PERIOD_PS,
# which each sign-off configuration gives its functional mode: 941 ps for
# ptg_pipe and towhee_ptg at 1.0625 GHz, 888 ps for ptg_pipe_1125 and
# towhee_ptg_1125 at 1.125 GHz. The layout sets its own (FLOW_PERIOD_*), and
# the project's own timing checks run at GRADE.
GRADES := 1062 1125
PERIOD_PS_1062 := 941
PERIOD_PS_1125 := 888
CONFIG_SUFFIX_1062 :=
CONFIG_SUFFIX_1125 := _1125
GRADE ?= 1125
ifeq ($(PERIOD_PS_$(GRADE)),)
$(error GRADE is $(GRADE), not one of $(GRADES))
endif
export PERIOD_PS := $(PERIOD_PS_$(GRADE))

LAYOUT_BUILD := $(BUILD)
FLOW_SDC_ptg_pipe ?= constraints/ptg_pipe_func.sdc
FLOW_SDC_towhee_ptg ?= constraints/towhee_ptg_func.sdc
-include flow/flow.mk
-include tb/bench.mk
-include scripts/checks.mk
-include scripts/flat.mk
-include scripts/scan.mk
-include flow/views.mk
-include scripts/reports.mk
-include scripts/pictures.mk

PIPE_PLACED_DEF ?= $(PIPE)/3_3_detail_place.def
PIPE_PLACED_NETLIST ?= $(PIPE)/3_3_detail_place.v
TOP_PLACED_DEF ?= $(TOP)/3_3_detail_place.def
CI_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: all synth-pipe synth-top early early-pipe early-top equiv equiv-synth ci signoff FORCE

all: synth-pipe synth-top

# A stage is redone when the content of its inputs changes, not their dates:
# each stamp holds the hashes of its inputs and is rewritten only when they differ.
define keep_if_same
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define file_list
@mkdir -p $(@D)
@python3 -c 'import json, sys; files = json.load(open(sys.argv[1]))["files"]; print("\n".join(files)) if files else sys.exit("no RTL files in " + sys.argv[1])' $1 > $@.new
$(keep_if_same)
endef

define hash_inputs
@mkdir -p $(@D)
@{ sha256sum $1$(if $2,; echo "PERIOD_PS $2"); } > $@.new
$(keep_if_same)
endef

# synthesis
PIPE_DESIGN ?= designs/ptg_pipe.json
TOP_DESIGN ?= designs/towhee_ptg.json

$(PIPE)/rtl.f: FORCE
	$(call file_list,$(PIPE_DESIGN))

$(PIPE)/synth.stamp: $(PIPE)/rtl.f FORCE
	$(call hash_inputs,`cat $(PIPE)/rtl.f` constraints/ptg_pipe_func.sdc tools/synth.tcl,$(FLOW_PERIOD_ptg_pipe))

# each level is synthesized at the period that it is laid out at
$(PIPE)/synth.v: private export PERIOD_PS = $(FLOW_PERIOD_ptg_pipe)
$(PIPE)/synth.v: $(PIPE)/synth.stamp
	$(call synthesize,ptg_pipe,$(PIPE),constraints/ptg_pipe_func.sdc,$(PIPE)/rtl.f)

$(TOP)/rtl.f: FORCE
	$(call file_list,$(TOP_DESIGN))

$(TOP)/synth.stamp: $(TOP)/rtl.f FORCE
	$(call hash_inputs,`cat $(TOP)/rtl.f` constraints/towhee_ptg_func.sdc tools/synth.tcl,$(FLOW_PERIOD_towhee_ptg))

$(TOP)/synth.v: private export PERIOD_PS = $(FLOW_PERIOD_towhee_ptg)
$(TOP)/synth.v: $(TOP)/synth.stamp
	$(call synthesize,towhee_ptg,$(TOP),constraints/towhee_ptg_func.sdc,$(TOP)/rtl.f,ptg_pipe)

synth-pipe: $(PIPE)/synth.v
synth-top: $(TOP)/synth.v

# equivalence of the placed partition, and of its synthesized netlist
equiv: place-pipe
	$(call equivalence,ptg_pipe,$(PIPE)/rtl.f,$(PIPE_PLACED_NETLIST),$(PIPE)/stages,$(BUILD)/equiv/ptg_pipe,pclk cclk)

equiv-synth: $(PIPE)/synth.v
	$(call equivalence,ptg_pipe,$(PIPE)/rtl.f,$(PIPE)/synth.v,$(PIPE)/stages,$(BUILD)/equiv/ptg_pipe_synth,pclk cclk)

# constraints and taps before routing
early: early-pipe early-top

early-pipe: place-pipe
	signoff run signoff/ptg_pipe.toml --early $(PIPE_PLACED_DEF) --out $(BUILD)/early/ptg_pipe

# The top is judged on its synthesized netlist here, because its placement
# waits for the routed partition's views.
early-top: $(TOP)/synth.v
	signoff run signoff/towhee_ptg.toml --early $(TOP)/synth.v --out $(BUILD)/early/towhee_ptg

# checks of every landing
# The grade's configurations share the RTL, bench and design with the
# 1.0625 GHz ones, so they run the lock and design checks.
ci: tools-present
	signoff run signoff/ptg_pipe.toml --only $(CI_CHECKS) --out $(BUILD)/ci/ptg_pipe
	signoff run signoff/towhee_ptg.toml --only $(CI_CHECKS) --out $(BUILD)/ci/towhee_ptg
	signoff run signoff/ptg_pipe_1125.toml --only lock,design --out $(BUILD)/ci/ptg_pipe_1125
	signoff run signoff/towhee_ptg_1125.toml --only lock,design --out $(BUILD)/ci/towhee_ptg_1125
	$(MAKE) place-pipe
	$(MAKE) equiv
	$(MAKE) early
	$(MAKE) floorplan-check
	$(MAKE) mutant-proof
	$(MAKE) bench
	$(MAKE) settle
	$(MAKE) assertions-fail
	$(MAKE) faults-caught

# every level from a clean checkout to GDS, then sign-off of both grades with
# the release bars and the project's own checks, the hand-off views and
# reports and the pictures; every configuration and check runs whatever the
# first verdict is, and the target fails if any of them failed. The two
# partition runs go side by side, then the two top runs one after the other,
# which take their grade's partition run for the levels check, beside the
# project's checks.
SIGNOFF_FLAGS ?= --release
SIGNOFF_CONFIGS := $(foreach grade,$(GRADES),ptg_pipe$(CONFIG_SUFFIX_$(grade)) towhee_ptg$(CONFIG_SUFFIX_$(grade)))

# $(call signoff_runs,LEVEL) starts LEVEL's configurations of both grades in
# the background, each with its log, and leaves their process numbers in $$runs
signoff_runs = runs=; for name in $(foreach grade,$(GRADES),$(1)$(CONFIG_SUFFIX_$(grade))); do \
	  signoff run signoff/$$name.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$$name > $(BUILD)/signoff/$$name.log 2>&1 & \
	  runs="$$runs $$!"; \
	done

# $(call signoff_chain,LEVEL) runs LEVEL's configurations one after the
# other in one background job, each with its log, and leaves its process
# number in $$runs: two top runs side by side with the project's checks ran
# the machine's 47 GB out of memory in run 16
signoff_chain = ( chain=0; for name in $(foreach grade,$(GRADES),$(1)$(CONFIG_SUFFIX_$(grade))); do \
	  signoff run signoff/$$name.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$$name > $(BUILD)/signoff/$$name.log 2>&1 || chain=1; \
	done; exit $$chain ) & runs=$$!

signoff: layout-pipe layout-top $(PIPE_LATENCY)
	@mkdir -p $(BUILD)/signoff
	status=0; \
	$(call signoff_runs,ptg_pipe); \
	for run in $$runs; do wait $$run || status=1; done; \
	$(call signoff_chain,towhee_ptg); top_runs=$$runs; \
	$(MAKE) checks || status=1; \
	for grade in $(GRADES); do \
	  $(MAKE) flat-timing GRADE=$$grade || status=1; \
	  $(MAKE) interface-clocks GRADE=$$grade || status=1; \
	done; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) mutant-proof || status=1; \
	$(MAKE) settle || status=1; \
	$(MAKE) views || status=1; \
	$(MAKE) reports || status=1; \
	$(MAKE) floorplan-picture small-pictures || status=1; \
	for run in $$top_runs; do wait $$run || status=1; done; \
	for name in $(SIGNOFF_CONFIGS); do echo "== $$name"; tail -n 40 $(BUILD)/signoff/$$name.log; done; \
	exit $$status
