LAYOUT_BUILD ?= build
LAYOUT_THREADS ?= 8
OPENROAD ?= openroad

NETLIST_ptg_pipe ?= $(LAYOUT_BUILD)/ptg_pipe/synth.v
NETLIST_towhee_ptg ?= $(LAYOUT_BUILD)/towhee_ptg/synth.v
FLOW_SDC_ptg_pipe ?= constraints/ptg_pipe_func.sdc
FLOW_SDC_towhee_ptg ?= constraints/towhee_ptg_func.sdc

# stage, input and script of each step, LEVEL is the level's folder
LAYOUT_STEPS := \
  2_1_floorplan:NETLIST:common/floorplan.tcl \
  2_2_scan:2_1_floorplan:common/scan.tcl \
  2_3_macros:2_2_scan:LEVEL/macros.tcl \
  2_4_pins:2_3_macros:LEVEL/pins.tcl \
  2_5_taps:2_4_pins:common/taps.tcl \
  2_6_pdn:2_5_taps:LEVEL/pdn.tcl \
  3_1_global_place:2_6_pdn:common/global_place.tcl \
  3_2_scan_chains:3_1_global_place:LEVEL/scan_chains.tcl \
  3_3_detail_place:3_2_scan_chains:common/detail_place.tcl

FLOW_COMMON := flow/common/open.tcl flow/common/platform.tcl flow/common/floorplan_procs.tcl \
  flow/common/scan_procs.tcl

PIPE_PLACED_DEF := $(LAYOUT_BUILD)/ptg_pipe/3_3_detail_place.def
PIPE_PLACED_NETLIST := $(LAYOUT_BUILD)/ptg_pipe/3_3_detail_place.v
TOP_PLACED_DEF := $(LAYOUT_BUILD)/towhee_ptg/3_3_detail_place.def

# partition views for the top
PIPE_LEF := $(LAYOUT_BUILD)/ptg_pipe/ptg_pipe.lef
PIPE_VIEWS := $(foreach corner,slow typical fast,$(LAYOUT_BUILD)/ptg_pipe/ptg_pipe_$(corner).lib)
views_env_towhee_ptg := BLOCK_LEF=$(abspath $(PIPE_LEF)) BLOCK_LIB=$(abspath $(LAYOUT_BUILD)/ptg_pipe/ptg_pipe_slow.lib)
views_towhee_ptg := $(PIPE_LEF) $(LAYOUT_BUILD)/ptg_pipe/ptg_pipe_slow.lib

stage_input = $(if $(filter NETLIST,$(2)),$(NETLIST_$(1)),$(LAYOUT_BUILD)/$(1)/$(2).odb)

# level, stage, input, script
define layout_step
$(LAYOUT_BUILD)/$(1)/$(2).odb: $(3) flow/$(4) flow/$(1)/settings.tcl $(FLOW_COMMON) $(FLOW_SDC_$(1)) $(views_$(1))
	@mkdir -p $(LAYOUT_BUILD)/$(1)/logs
	FLOW_DIR=$(abspath flow) LEVEL=$(1) BUILD_DIR=$(abspath $(LAYOUT_BUILD)/$(1)) \
	  INPUT=$(abspath $(3)) SDC=$(abspath $(FLOW_SDC_$(1))) $(views_env_$(1)) \
	  $(PNR) -exit -threads $(LAYOUT_THREADS) flow/$(4) > $(LAYOUT_BUILD)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -n 30 $(LAYOUT_BUILD)/$(1)/logs/$(2).log; exit 1; }
	@grep -h "^$(2):" $(LAYOUT_BUILD)/$(1)/logs/$(2).log || true

endef

step_part = $(word $(2),$(subst :, ,$(1)))
step_rule = $(call layout_step,$(1),$(call step_part,$(2),1),$(call stage_input,$(1),$(call step_part,$(2),2)),$(subst LEVEL,$(1),$(call step_part,$(2),3)))

$(foreach level,ptg_pipe towhee_ptg,$(foreach step,$(LAYOUT_STEPS),$(eval $(call step_rule,$(level),$(step)))))

$(PIPE_PLACED_DEF) $(PIPE_PLACED_NETLIST): $(LAYOUT_BUILD)/ptg_pipe/3_3_detail_place.odb
$(TOP_PLACED_DEF): $(LAYOUT_BUILD)/towhee_ptg/3_3_detail_place.odb
$(LAYOUT_BUILD)/towhee_ptg_place.png: $(PIPE_LEF)

# one session per corner
$(LAYOUT_BUILD)/ptg_pipe/ptg_pipe_%.lib: $(LAYOUT_BUILD)/ptg_pipe/3_3_detail_place.odb flow/common/abstract.tcl $(FLOW_COMMON)
	FLOW_DIR=$(abspath flow) LEVEL=ptg_pipe BUILD_DIR=$(abspath $(LAYOUT_BUILD)/ptg_pipe) CORNER=$* \
	  INPUT=$(abspath $<) SDC=$(abspath $(FLOW_SDC_ptg_pipe)) \
	  $(PNR) -exit -threads $(LAYOUT_THREADS) flow/common/abstract.tcl > $(LAYOUT_BUILD)/ptg_pipe/logs/abstract_$*.log 2>&1 \
	  || { tail -n 30 $(LAYOUT_BUILD)/ptg_pipe/logs/abstract_$*.log; exit 1; }

$(PIPE_LEF): $(LAYOUT_BUILD)/ptg_pipe/ptg_pipe_slow.lib
.SECONDARY: $(PIPE_VIEWS)

# pictures
$(LAYOUT_BUILD)/%_place.png: $(LAYOUT_BUILD)/%/3_3_detail_place.odb flow/common/picture.tcl
	FLOW_DIR=$(abspath flow) LEVEL=$* INPUT=$(abspath $(LAYOUT_BUILD)/$*/3_3_detail_place.def) \
	  OUTPUT=$(abspath $@) $(if $(filter towhee_ptg,$*),BLOCK_LEF=$(abspath $(PIPE_LEF))) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -gui -exit flow/common/picture.tcl \
	  > $(LAYOUT_BUILD)/$*/logs/picture.log 2>&1

.PHONY: place-pipe place-top floorplan-check floorplan-check-top layout-pictures
place-pipe: $(PIPE_PLACED_DEF) $(PIPE_LEF) $(PIPE_VIEWS)
place-top: $(TOP_PLACED_DEF)
layout-pictures: $(LAYOUT_BUILD)/ptg_pipe_place.png $(LAYOUT_BUILD)/towhee_ptg_place.png

floorplan-check: $(PIPE_PLACED_DEF)
	CHECK_LEVEL=ptg_pipe CHECK_DEF=$(PIPE_PLACED_DEF) $(OPENROAD) -no_splash -exit scripts/check_layout.tcl

floorplan-check-top: $(TOP_PLACED_DEF) $(PIPE_LEF)
	CHECK_LEVEL=towhee_ptg CHECK_DEF=$(TOP_PLACED_DEF) CHECK_BLOCK_LEF=$(PIPE_LEF) \
	  $(OPENROAD) -no_splash -exit scripts/check_layout.tcl
