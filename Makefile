BUILD := build
PIPE := $(BUILD)/ptg_pipe
TOP := $(BUILD)/towhee_ptg

include tools/tools.mk
.DEFAULT_GOAL := all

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
@sha256sum $1 > $@.new
$(keep_if_same)
endef

# synthesis
PIPE_DESIGN ?= designs/ptg_pipe.json
TOP_DESIGN ?= designs/towhee_ptg.json

$(PIPE)/rtl.f: FORCE
	$(call file_list,$(PIPE_DESIGN))

$(PIPE)/synth.stamp: $(PIPE)/rtl.f FORCE
	$(call hash_inputs,`cat $(PIPE)/rtl.f` constraints/ptg_pipe_func.sdc tools/synth.tcl)

$(PIPE)/synth.v: $(PIPE)/synth.stamp
	$(call synthesize,ptg_pipe,$(PIPE),constraints/ptg_pipe_func.sdc,$(PIPE)/rtl.f)

$(TOP)/rtl.f: FORCE
	$(call file_list,$(TOP_DESIGN))

$(TOP)/synth.stamp: $(TOP)/rtl.f FORCE
	$(call hash_inputs,`cat $(TOP)/rtl.f` constraints/towhee_ptg_func.sdc tools/synth.tcl)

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
ci: tools-present
	signoff run signoff/ptg_pipe.toml --only $(CI_CHECKS) --out $(BUILD)/ci/ptg_pipe
	signoff run signoff/towhee_ptg.toml --only $(CI_CHECKS) --out $(BUILD)/ci/towhee_ptg
	$(MAKE) place-pipe
	$(MAKE) equiv
	$(MAKE) early
	$(MAKE) floorplan-check
	$(MAKE) mutant-proof
	$(MAKE) bench
	$(MAKE) settle

# every level from a clean checkout to GDS, then sign-off with the release
# bars and the project's own checks, the hand-off views and reports and the
# pictures; both levels and the checks run whatever the first verdict is,
# and the target fails if any of them failed. The top's sign-off runs its
# timing sessions one at a time, so the rest runs beside it.
SIGNOFF_FLAGS ?= --release

signoff: layout-pipe layout-top $(PIPE_LATENCY)
	status=0; \
	signoff run signoff/ptg_pipe.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/ptg_pipe || status=1; \
	signoff run signoff/towhee_ptg.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/towhee_ptg > $(BUILD)/signoff/towhee_ptg.log 2>&1 & top=$$!; \
	$(MAKE) checks || status=1; \
	$(MAKE) flat-timing || status=1; \
	$(MAKE) interface-clocks || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) mutant-proof || status=1; \
	$(MAKE) settle || status=1; \
	$(MAKE) views || status=1; \
	$(MAKE) reports || status=1; \
	$(MAKE) floorplan-picture small-pictures || status=1; \
	wait $$top || status=1; \
	cat $(BUILD)/signoff/towhee_ptg.log; \
	exit $$status
