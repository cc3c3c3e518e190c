LAYOUT_BUILD ?= build
LAYOUT_THREADS ?= 8
OPENROAD ?= openroad

NETLIST_ptg_pipe ?= $(LAYOUT_BUILD)/ptg_pipe/synth.v
NETLIST_towhee_ptg ?= $(LAYOUT_BUILD)/towhee_ptg/synth.v
FLOW_SDC_ptg_pipe ?= constraints/ptg_pipe_func.sdc
FLOW_SDC_towhee_ptg ?= constraints/towhee_ptg_func.sdc

# The clock period in ps at which each level is laid out, which its sessions
# give the constraints as PERIOD_PS. Both levels are closed at the 1.125 GHz
# grade, so that one layout meets both grades by construction. A partition
# closed at 941 ps met 888 ps in sign-off only by its spare margin, which a
# small change to its RTL took away (-1.9 ps).
FLOW_PERIOD_ptg_pipe ?= 888
FLOW_PERIOD_towhee_ptg ?= 888

# stage, input and script of each step, LEVEL is the level's folder
PLACE_STEPS := \
  2_1_floorplan:NETLIST:common/floorplan.tcl \
  2_2_scan:2_1_floorplan:common/scan.tcl \
  2_3_macros:2_2_scan:LEVEL/macros.tcl \
  2_4_pins:2_3_macros:LEVEL/pins.tcl \
  2_5_taps:2_4_pins:common/taps.tcl \
  2_6_pdn:2_5_taps:LEVEL/pdn.tcl \
  3_1_global_place:2_6_pdn:common/global_place.tcl \
  3_2_scan_chains:3_1_global_place:LEVEL/scan_chains.tcl \
  3_3_detail_place:3_2_scan_chains:common/detail_place.tcl

# from the clock tree on, both modes are repaired from the flow constraints
ROUTE_STEPS := \
  4_1_cts:3_3_detail_place:LEVEL/cts.tcl \
  4_2_repair:4_1_cts:common/repair.tcl \
  5_1_global_route:4_2_repair:common/global_route.tcl \
  5_2_detail_route:5_1_global_route:common/detail_route.tcl \
  5_3_fill:5_2_detail_route:common/fill.tcl \
  5_4_eco:5_3_fill:common/eco.tcl \
  6_final:5_4_eco:common/final.tcl

# At the top the routed clock trees come out 40 to 60 ps faster than their
# estimate, so their delays are trimmed again on the extracted wires. The
# scan outputs, which only the shift mode times, are then repaired under its
# constraints, and logic cells with setup slack to spare take a higher
# threshold voltage (power recovery), which changes no wire.
TOP_TRIM_STEPS := \
  6_1_trim:6_final:towhee_ptg/trim.tcl \
  6_2_shift:6_1_trim:towhee_ptg/shift_eco.tcl \
  6_3_power:6_2_shift:towhee_ptg/power.tcl \
  6_4_final:6_3_power:common/final.tcl

LAST_STAGE_ptg_pipe := 6_final
LAST_STAGE_towhee_ptg := 6_4_final

# the ECOs read the shift mode's sign-off constraints
extra_inputs_5_4_eco = constraints/LEVEL_shift.sdc
extra_inputs_6_2_shift = constraints/LEVEL_shift.sdc

ROUTE_SDC_ptg_pipe := constraints/ptg_pipe_flow.sdc
ROUTE_SDC_towhee_ptg := constraints/towhee_ptg_flow.sdc

FLOW_COMMON := flow/common/open.tcl flow/common/platform.tcl flow/common/floorplan_procs.tcl \
  flow/common/scan_procs.tcl flow/common/clock_procs.tcl

PIPE_PLACED_DEF := $(LAYOUT_BUILD)/ptg_pipe/3_3_detail_place.def
PIPE_PLACED_NETLIST := $(LAYOUT_BUILD)/ptg_pipe/3_3_detail_place.v
TOP_PLACED_DEF := $(LAYOUT_BUILD)/towhee_ptg/3_3_detail_place.def

# partition views for the top
PIPE_LEF := $(LAYOUT_BUILD)/ptg_pipe/ptg_pipe.lef
PIPE_VIEWS := $(foreach corner,slow typical fast,$(LAYOUT_BUILD)/ptg_pipe/ptg_pipe_$(corner).lib)
PIPE_LATENCY := $(PIPE_VIEWS:.lib=.latency)
views_env_towhee_ptg := BLOCK_LEF=$(abspath $(PIPE_LEF)) \
  BLOCK_VIEWS=$(abspath $(LAYOUT_BUILD)/ptg_pipe)/ptg_pipe_%s.lib
views_towhee_ptg := $(PIPE_LEF) $(PIPE_VIEWS) $(LAYOUT_BUILD)/ptg_pipe/clock_latency.txt

stage_input = $(if $(filter NETLIST,$(2)),$(NETLIST_$(1)),$(LAYOUT_BUILD)/$(1)/$(2).odb)

# A stage is redone when the content of one of its inputs changes, not its
# date: the stage waits on a stamp that holds the hashes of its inputs and is
# rewritten only when they differ.
# A stamp of a session that takes the constraints also holds the clock period
# that it gives them (stamp_period, private to the stamp).
define input_stamp
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^)$(if $(stamp_period),; echo "PERIOD_PS $(stamp_period)"); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# level, stage, input, script, constraints
define layout_step
$(LAYOUT_BUILD)/$(1)/stamps/$(2): private stamp_period = $(FLOW_PERIOD_$(1))
$(LAYOUT_BUILD)/$(1)/stamps/$(2): $(3) flow/$(4) flow/$(1)/settings.tcl $(FLOW_COMMON) $(5) $(views_$(1)) \
    $(subst LEVEL,$(1),$(extra_inputs_$(2))) FORCE
	$$(input_stamp)

$(LAYOUT_BUILD)/$(1)/$(2).odb: $(LAYOUT_BUILD)/$(1)/stamps/$(2)
	@mkdir -p $(LAYOUT_BUILD)/$(1)/logs
	FLOW_DIR=$(abspath flow) LEVEL=$(1) BUILD_DIR=$(abspath $(LAYOUT_BUILD)/$(1)) PERIOD_PS=$(FLOW_PERIOD_$(1)) \
	  STAGE=$(2) INPUT=$(abspath $(3)) SDC=$(abspath $(5)) SHIFT_SDC=$(abspath constraints/$(1)_shift.sdc) $(views_env_$(1)) \
	  $(PNR) -exit -threads $(LAYOUT_THREADS) flow/$(4) > $(LAYOUT_BUILD)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -n 30 $(LAYOUT_BUILD)/$(1)/logs/$(2).log; exit 1; }
	@grep -h "^$(2)[: ]" $(LAYOUT_BUILD)/$(1)/logs/$(2).log || true

endef

step_part = $(word $(2),$(subst :, ,$(1)))
step_rule = $(call layout_step,$(1),$(call step_part,$(2),1),$(call stage_input,$(1),$(call step_part,$(2),2)),$(subst LEVEL,$(1),$(call step_part,$(2),3)),$(3))

$(foreach level,ptg_pipe towhee_ptg,$(foreach step,$(PLACE_STEPS),$(eval $(call step_rule,$(level),$(step),$(FLOW_SDC_$(level))))))
$(foreach level,ptg_pipe towhee_ptg,$(foreach step,$(ROUTE_STEPS),$(eval $(call step_rule,$(level),$(step),$(ROUTE_SDC_$(level))))))
$(foreach step,$(TOP_TRIM_STEPS),$(eval $(call step_rule,towhee_ptg,$(step),$(ROUTE_SDC_towhee_ptg))))

$(PIPE_PLACED_DEF) $(PIPE_PLACED_NETLIST): $(LAYOUT_BUILD)/ptg_pipe/3_3_detail_place.odb
$(TOP_PLACED_DEF): $(LAYOUT_BUILD)/towhee_ptg/3_3_detail_place.odb
$(LAYOUT_BUILD)/towhee_ptg_place.png: $(PIPE_LEF)

# final files of each level, written with the last stage
FINAL_FILES = $(foreach file,final.def final.v final.spef clock_latency.txt,$(LAYOUT_BUILD)/$(1)/$(file))
$(foreach level,ptg_pipe towhee_ptg,$(eval $(call FINAL_FILES,$(level)): $(LAYOUT_BUILD)/$(level)/$(LAST_STAGE_$(level)).odb))

# partition views, one session per corner, from the routed partition, each
# with the launch latency that the top's constraints count the capture from
$(LAYOUT_BUILD)/ptg_pipe/stamps/abstract_%: private stamp_period = $(FLOW_PERIOD_ptg_pipe)
$(LAYOUT_BUILD)/ptg_pipe/stamps/abstract_%: $(LAYOUT_BUILD)/ptg_pipe/6_final.odb flow/common/abstract.tcl $(FLOW_COMMON) \
    $(ROUTE_SDC_ptg_pipe) FORCE
	$(input_stamp)

$(LAYOUT_BUILD)/ptg_pipe/ptg_pipe_%.lib $(LAYOUT_BUILD)/ptg_pipe/ptg_pipe_%.latency: $(LAYOUT_BUILD)/ptg_pipe/stamps/abstract_%
	FLOW_DIR=$(abspath flow) LEVEL=ptg_pipe BUILD_DIR=$(abspath $(LAYOUT_BUILD)/ptg_pipe) CORNER=$* \
	  PERIOD_PS=$(FLOW_PERIOD_ptg_pipe) \
	  INPUT=$(abspath $(LAYOUT_BUILD)/ptg_pipe/6_final.odb) SDC=$(abspath $(ROUTE_SDC_ptg_pipe)) \
	  $(PNR) -exit -threads $(LAYOUT_THREADS) flow/common/abstract.tcl > $(LAYOUT_BUILD)/ptg_pipe/logs/abstract_$*.log 2>&1 \
	  || { tail -n 30 $(LAYOUT_BUILD)/ptg_pipe/logs/abstract_$*.log; exit 1; }

$(PIPE_LEF): $(LAYOUT_BUILD)/ptg_pipe/ptg_pipe_slow.lib
.SECONDARY: $(PIPE_VIEWS) $(PIPE_LATENCY) $(foreach corner,slow typical fast,$(LAYOUT_BUILD)/ptg_pipe/stamps/abstract_$(corner)) \
  $(foreach level,ptg_pipe towhee_ptg,$(LAYOUT_BUILD)/$(level)/stamps/gds)
.PHONY: FORCE

# GDS, the kit's cells and the partitions merged into the routed DEF
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
GDS_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS = $(foreach vt,R L SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
gds_lefs_ptg_pipe = $(GDS_LEFS) $(ASAP7_DIR)/lef/fakeregfile_128x64.lef
gds_lefs_towhee_ptg = $(GDS_LEFS) $(ASAP7_DIR)/lef/fakeram_256x128.lef $(abspath $(PIPE_LEF))
gds_files_ptg_pipe = $(CELL_GDS)
gds_files_towhee_ptg = $(CELL_GDS) $(abspath $(LAYOUT_BUILD)/ptg_pipe/final.gds)

# The table and queue macros are abstracts without a drawn layout, so their
# cells stay empty in the GDS.
.SECONDEXPANSION:
$(LAYOUT_BUILD)/%/stamps/gds: $(LAYOUT_BUILD)/%/$$(LAST_STAGE_$$*).odb flow/common/gds.py FORCE
	$(input_stamp)

$(LAYOUT_BUILD)/%/final.gds: $(LAYOUT_BUILD)/%/stamps/gds
	klayout -zz -r flow/common/gds.py -rd technology=$(ASAP7_DIR)/KLayout/asap7.lyt \
	  -rd def_file=$(abspath $(LAYOUT_BUILD)/$*/final.def) -rd lefs="$(gds_lefs_$*)" -rd gds_files="$(gds_files_$*)" \
	  -rd allow_empty="fakeregfile_* fakeram_*" -rd output=$(abspath $@) \
	  > $(LAYOUT_BUILD)/$*/logs/gds.log 2>&1 || { tail -n 20 $(LAYOUT_BUILD)/$*/logs/gds.log; exit 1; }
	@tail -n 1 $(LAYOUT_BUILD)/$*/logs/gds.log

$(LAYOUT_BUILD)/towhee_ptg/stamps/gds: $(LAYOUT_BUILD)/ptg_pipe/final.gds $(PIPE_LEF)

# pictures, cells by unit when placed and with their wires when routed
$(LAYOUT_BUILD)/%_place.png: $(LAYOUT_BUILD)/%/3_3_detail_place.odb flow/common/picture.tcl
	FLOW_DIR=$(abspath flow) LEVEL=$* INPUT=$(abspath $(LAYOUT_BUILD)/$*/3_3_detail_place.def) \
	  OUTPUT=$(abspath $@) $(if $(filter towhee_ptg,$*),BLOCK_LEF=$(abspath $(PIPE_LEF))) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -gui -exit flow/common/picture.tcl \
	  > $(LAYOUT_BUILD)/$*/logs/picture.log 2>&1

$(LAYOUT_BUILD)/%_route.png: $(LAYOUT_BUILD)/%/$$(LAST_STAGE_$$*).odb flow/common/picture.tcl
	FLOW_DIR=$(abspath flow) LEVEL=$* INPUT=$(abspath $(LAYOUT_BUILD)/$*/final.def) OUTPUT=$(abspath $@) ROUTED=1 \
	  $(if $(filter towhee_ptg,$*),BLOCK_LEF=$(abspath $(PIPE_LEF))) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -gui -exit flow/common/picture.tcl \
	  > $(LAYOUT_BUILD)/$*/logs/picture_route.log 2>&1

$(LAYOUT_BUILD)/towhee_ptg_route.png: $(PIPE_LEF)

.PHONY: place-pipe place-top layout-pipe layout-top floorplan-check floorplan-check-top layout-pictures
place-pipe: $(PIPE_PLACED_DEF) $(PIPE_PLACED_NETLIST)
place-top: $(TOP_PLACED_DEF)
layout-pipe: $(call FINAL_FILES,ptg_pipe) $(LAYOUT_BUILD)/ptg_pipe/final.gds $(PIPE_LEF) $(PIPE_VIEWS) \
  $(LAYOUT_BUILD)/ptg_pipe_route.png
layout-top: $(call FINAL_FILES,towhee_ptg) $(LAYOUT_BUILD)/towhee_ptg/final.gds $(LAYOUT_BUILD)/towhee_ptg_route.png
layout-pictures: $(LAYOUT_BUILD)/ptg_pipe_place.png $(LAYOUT_BUILD)/towhee_ptg_place.png \
  $(LAYOUT_BUILD)/ptg_pipe_route.png $(LAYOUT_BUILD)/towhee_ptg_route.png

floorplan-check: $(PIPE_PLACED_DEF)
	CHECK_LEVEL=ptg_pipe CHECK_DEF=$(PIPE_PLACED_DEF) $(OPENROAD) -no_splash -exit scripts/check_layout.tcl

floorplan-check-top: $(TOP_PLACED_DEF) $(PIPE_LEF)
	CHECK_LEVEL=towhee_ptg CHECK_DEF=$(TOP_PLACED_DEF) CHECK_BLOCK_LEF=$(PIPE_LEF) \
	  $(OPENROAD) -no_splash -exit scripts/check_layout.tcl
