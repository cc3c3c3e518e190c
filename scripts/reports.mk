BUILD ?= build
OPENROAD ?= openroad
PYTHON ?= python3
REPORTS_DIR ?= $(BUILD)/reports
REPORT_SESSIONS := $(REPORTS_DIR)/sessions
REPORT_LOGS := $(REPORTS_DIR)/logs
REPORT_CORNERS := slow typical fast
REPORT_JOBS ?= 4

# Like the checks, the sessions read the final files under names of their own
# and never build them. Only the outer target asks the flow for the layouts.
REPORT_PIPE_DEF ?= $(BUILD)/ptg_pipe/final.def
REPORT_TOP_DEF ?= $(BUILD)/towhee_ptg/final.def
REPORT_TOP_PLACED_DEF ?= $(BUILD)/towhee_ptg/3_3_detail_place.def
REPORT_PIPE_SPEF ?= $(BUILD)/ptg_pipe/final.spef
REPORT_TOP_SPEF ?= $(BUILD)/towhee_ptg/final.spef
REPORT_PIPE_LEF ?= $(BUILD)/ptg_pipe/ptg_pipe.lef
report_pipe_lib = $(BUILD)/ptg_pipe/ptg_pipe_$(1).lib

# $(call report_tables,KIND,SESSIONS,OUTPUT) writes OUTPUT.txt and OUTPUT.rst
report_tables = $(PYTHON) scripts/report_tables.py $(1) --sessions $(2) --out $(3)

REPORT_HOLD_FILES := $(foreach level,ptg_pipe towhee_ptg,$(REPORT_SESSIONS)/$(level).hold)
REPORT_CLOCK_FILES := $(foreach corner,$(REPORT_CORNERS),$(REPORT_SESSIONS)/ptg_pipe_$(corner).clocks \
  $(REPORT_SESSIONS)/towhee_ptg_$(corner).clocks $(REPORT_SESSIONS)/towhee_ptg_$(corner).hierarchy)
REPORT_BAND_FILE := $(REPORT_SESSIONS)/towhee_ptg.bands
REPORT_PLACED_BAND_FILE := $(REPORT_SESSIONS)/towhee_ptg_placed.bands

# cells that each stage of the top adds after synthesis, from the stage
# databases (the layout tool reads them), with the scan stage as the
# synthesized netlist
ADDED_STAGES := 2_2_scan 3_1_global_place 3_3_detail_place 4_1_cts 4_2_repair 5_1_global_route 5_4_eco 6_2_shift 6_3_power 6_4_final
ADDED_DIR := $(REPORT_SESSIONS)/added
ADDED_LISTS := $(foreach stage,$(ADDED_STAGES),$(ADDED_DIR)/$(stage).tsv)

# hold of the capture ports, which the flow does not repair, on the placed
# top (the placement's estimate) and the routed one (its extraction), one
# corner a session with the partition's view of that corner
CAPTURE_FILES := $(foreach layout,placed routed,$(foreach corner,$(REPORT_CORNERS),$(REPORT_SESSIONS)/capture_$(layout)_$(corner).txt))
capture_def_placed := $(BUILD)/towhee_ptg/3_3_detail_place.def
capture_def_routed := $(REPORT_TOP_DEF)
capture_spef_placed :=
capture_spef_routed := $(REPORT_TOP_SPEF)

# worst setup slack by path group, of each level at each grade on its routed
# layout, one session a level and grade at SS
PATH_GROUP_FILES := $(foreach grade,$(GRADES),$(foreach level,ptg_pipe towhee_ptg,$(REPORT_SESSIONS)/groups_$(level)_$(grade).txt))
group_def_ptg_pipe = $(REPORT_PIPE_DEF)
group_def_towhee_ptg = $(REPORT_TOP_DEF)
group_spef_ptg_pipe = $(REPORT_PIPE_SPEF)
group_spef_towhee_ptg = $(REPORT_TOP_SPEF)

.PHONY: reports report-tables report-sessions reports-fail added-cells capture-hold capture-hold-fail path-groups

reports: layout-pipe layout-top
	$(MAKE) report-tables

# The sub-make holds the sessions to REPORT_JOBS at a time, whatever -j the
# caller gave, because each session loads a whole level.
report-tables:
	@rm -f $(REPORTS_DIR)/hold_buffers.txt $(REPORTS_DIR)/hold_buffers.rst \
	  $(REPORTS_DIR)/clock_insertion.txt $(REPORTS_DIR)/clock_insertion.rst $(REPORTS_DIR)/cell_counts.txt \
	  $(REPORTS_DIR)/bands.txt $(REPORTS_DIR)/bands.rst
	@$(MAKE) --no-print-directory -j $(REPORT_JOBS) report-sessions
	@status=0; \
	$(call report_tables,hold,$(REPORT_SESSIONS),$(REPORTS_DIR)/hold_buffers) || status=1; \
	$(call report_tables,clocks,$(REPORT_SESSIONS),$(REPORTS_DIR)/clock_insertion) || status=1; \
	$(call report_tables,bands,$(REPORT_SESSIONS),$(REPORTS_DIR)/bands) || status=1; \
	$(PYTHON) scripts/cell_counts.py --build $(BUILD) --output $(REPORTS_DIR)/cell_counts.txt || status=1; \
	$(MAKE) --no-print-directory added-cells || status=1; \
	$(MAKE) --no-print-directory capture-hold || status=1; \
	$(MAKE) --no-print-directory path-groups || status=1; \
	exit $$status

# The table holds every session's groups, and fails on a negative slack.
path-groups:
	@rm -f $(REPORTS_DIR)/path_groups.txt
	@$(MAKE) --no-print-directory -j $(REPORT_JOBS) $(PATH_GROUP_FILES)
	@cat $(PATH_GROUP_FILES) > $(REPORTS_DIR)/path_groups.txt
	@awk -F '\t' '/^# [a-z_]+ at / { print } !/^#/ && NR > 0 { n++ } END { print n " groups" }' $(REPORTS_DIR)/path_groups.txt
	@awk -F '\t' '!/^#/ && $$4 < 0 { print "negative slack: " $$0; bad = 1 } END { exit bad }' $(REPORTS_DIR)/path_groups.txt \
	  || { echo "path groups: FAIL, a negative slack"; exit 1; }

$(REPORT_SESSIONS)/groups_%.txt: FORCE
	$(call report_session,CHECK_LEVEL=$(patsubst %_$(lastword $(subst _, ,$*)),%,$*) \
	  PERIOD_PS=$(PERIOD_PS_$(lastword $(subst _, ,$*))) \
	  CHECK_DEF=$(group_def_$(patsubst %_$(lastword $(subst _, ,$*)),%,$*)) \
	  CHECK_SPEF=$(group_spef_$(patsubst %_$(lastword $(subst _, ,$*)),%,$*)) \
	  CHECK_SDC=constraints/$(patsubst %_$(lastword $(subst _, ,$*)),%,$*)_func.sdc \
	  CHECK_BLOCK_LEF=$(REPORT_PIPE_LEF) CHECK_BLOCK_LIB=$(call report_pipe_lib,slow) \
	  CHECK_GROUPS_OUT=$@,scripts/path_groups.tcl,$(REPORT_LOGS)/groups_$*.log,$@)

capture-hold:
	@rm -f $(REPORTS_DIR)/capture_hold.txt
	@$(MAKE) --no-print-directory -j $(REPORT_JOBS) $(CAPTURE_FILES)
	@cat $(CAPTURE_FILES) > $(REPORTS_DIR)/capture_hold.txt
	@cat $(REPORTS_DIR)/capture_hold.txt
	@if grep -q ' hold -' $(REPORTS_DIR)/capture_hold.txt; then echo "capture hold: FAIL, a negative slack"; exit 1; fi

# the capture session on the placed top with an early capture window, and
# on a missing layout; the constraints find the partition's latency files
# from their own folder, so the case's copy names the build's instead
CAPTURE_CASES_DIR = $(REPORT_CASES_DIR)/capture

capture-hold-fail: $(BUILD)/towhee_ptg/3_3_detail_place.def
	@rm -rf $(CAPTURE_CASES_DIR) && mkdir -p $(CAPTURE_CASES_DIR)
	sed -e 's/-min 25 \$$capture/-min -700 $$capture/' \
	  -e 's#\[file dirname \[file dirname \[file normalize \[info script\]\]\]\]/build#$(abspath $(BUILD))#' \
	  constraints/towhee_ptg_func.sdc > $(CAPTURE_CASES_DIR)/early_capture.sdc
	grep -q -- '-min -700 \$$capture' $(CAPTURE_CASES_DIR)/early_capture.sdc
	grep -q 'latency_file $(abspath $(BUILD))/ptg_pipe' $(CAPTURE_CASES_DIR)/early_capture.sdc
	@CORNER=fast CHECK_DEF=$(capture_def_placed) CHECK_SDC=$(CAPTURE_CASES_DIR)/early_capture.sdc \
	  CHECK_BLOCK_LEF=$(REPORT_PIPE_LEF) CHECK_BLOCK_LIB=$(call report_pipe_lib,fast) \
	  CHECK_CAPTURE_OUT=$(CAPTURE_CASES_DIR)/early_capture.txt $(OPENROAD) -threads 1 -exit -no_init \
	  scripts/capture_hold.tcl > $(CAPTURE_CASES_DIR)/early_capture.out 2>&1; status=$$?; \
	  grep '^capture_hold: ' $(CAPTURE_CASES_DIR)/early_capture.out; \
	  if [ $$status -eq 0 ]; then echo "early_capture passed"; exit 1; fi; \
	  grep -q 'capture_hold: FAIL fast worst -' $(CAPTURE_CASES_DIR)/early_capture.out \
	    || { echo "early_capture failed, but without a negative slack"; exit 1; }
	@CORNER=fast CHECK_DEF=$(CAPTURE_CASES_DIR)/none.def CHECK_SDC=constraints/towhee_ptg_func.sdc \
	  CHECK_BLOCK_LEF=$(REPORT_PIPE_LEF) CHECK_BLOCK_LIB=$(call report_pipe_lib,fast) \
	  CHECK_CAPTURE_OUT=$(CAPTURE_CASES_DIR)/none.txt $(OPENROAD) -threads 1 -exit -no_init \
	  scripts/capture_hold.tcl > $(CAPTURE_CASES_DIR)/none.out 2>&1; status=$$?; \
	  grep '^capture_hold: ' $(CAPTURE_CASES_DIR)/none.out; \
	  if [ $$status -eq 0 ]; then echo "the missing layout passed"; exit 1; fi; \
	  grep -q 'cannot read .*none.def' $(CAPTURE_CASES_DIR)/none.out \
	    || { echo "the missing layout failed, but without 'cannot read'"; exit 1; }
	@echo "the capture session failed on both bad inputs"

$(REPORT_SESSIONS)/capture_%.txt: FORCE
	$(call report_session,CORNER=$(lastword $(subst _, ,$*)) CHECK_DEF=$(capture_def_$(firstword $(subst _, ,$*))) \
	  CHECK_SPEF=$(capture_spef_$(firstword $(subst _, ,$*))) CHECK_SDC=constraints/towhee_ptg_func.sdc \
	  CHECK_BLOCK_LEF=$(REPORT_PIPE_LEF) CHECK_BLOCK_LIB=$(call report_pipe_lib,$(lastword $(subst _, ,$*))) \
	  CHECK_CAPTURE_OUT=$@,scripts/capture_hold.tcl,$(REPORT_LOGS)/capture_$*.log,$@)

# the table of added cells, from the stage databases as they stand
added-cells:
	@rm -f $(REPORTS_DIR)/added_cells.txt
	@$(MAKE) --no-print-directory -j $(REPORT_JOBS) $(ADDED_LISTS)
	$(PYTHON) scripts/added_cells.py --lists $(ADDED_DIR) --stages $(ADDED_STAGES) --output $(REPORTS_DIR)/added_cells.txt

$(ADDED_DIR)/2_2_scan.tsv: FORCE
	@mkdir -p $(ADDED_DIR) $(REPORT_LOGS)
	@rm -f $@
	@ADDED_DB=$(BUILD)/towhee_ptg/2_2_scan.odb ADDED_OUT=$@ $(PNR) -threads 1 -exit scripts/added_cells.tcl \
	  > $(REPORT_LOGS)/added_2_2_scan.log 2>&1 || { tail -n 5 $(REPORT_LOGS)/added_2_2_scan.log; exit 1; }
	@cut -f 1 $@ > $(ADDED_DIR)/synthesized.txt

$(ADDED_DIR)/%.tsv: $(ADDED_DIR)/2_2_scan.tsv FORCE
	@rm -f $@
	@ADDED_DB=$(BUILD)/towhee_ptg/$*.odb ADDED_SYNTH=$(ADDED_DIR)/synthesized.txt ADDED_OUT=$@ \
	  $(PNR) -threads 1 -exit scripts/added_cells.tcl > $(REPORT_LOGS)/added_$*.log 2>&1 \
	  || { tail -n 5 $(REPORT_LOGS)/added_$*.log; exit 1; }

report-sessions: $(REPORT_HOLD_FILES) $(REPORT_CLOCK_FILES) $(REPORT_BAND_FILE) $(REPORT_PLACED_BAND_FILE)

# $(call report_session,ENVIRONMENT,SCRIPT,LOG,OUTPUT) runs one single-thread session.
# A session that wrote its figures goes on whatever its own verdict, so that
# the tables show a miss, and the formatter then fails on it.
define report_session
@mkdir -p $(REPORT_SESSIONS) $(REPORT_LOGS)
@rm -f $(4)
@env $(1) $(OPENROAD) -threads 1 -exit -no_init $(2) > $(3) 2>&1; status=$$?; \
  grep -E '^[a-z_]+: (PASS|FAIL)' $(3); \
  if [ ! -s $(4) ]; then tail -n 20 $(3); echo "no figures in $(4) (exit status $$status, log $(3))"; exit 1; fi
endef

# hold buffers
$(REPORT_SESSIONS)/ptg_pipe.hold: FORCE
	$(call report_session,CHECK_LEVEL=ptg_pipe CHECK_DEF=$(REPORT_PIPE_DEF) \
	  CHECK_HOLD_OUT=$@,scripts/hold_buffers.tcl,$(REPORT_LOGS)/hold_buffers_ptg_pipe.log,$@)

$(REPORT_SESSIONS)/towhee_ptg.hold: FORCE
	$(call report_session,CHECK_LEVEL=towhee_ptg CHECK_DEF=$(REPORT_TOP_DEF) CHECK_BLOCK_LEF=$(REPORT_PIPE_LEF) \
	  CHECK_HOLD_OUT=$@,scripts/hold_buffers.tcl,$(REPORT_LOGS)/hold_buffers_towhee_ptg.log,$@)

# clock trees, one corner a session; the top reads the partition's figures
$(REPORT_SESSIONS)/ptg_pipe_%.clocks: FORCE
	$(call report_session,CHECK_LEVEL=ptg_pipe CORNER=$* CHECK_DEF=$(REPORT_PIPE_DEF) \
	  CHECK_SDC=constraints/ptg_pipe_func.sdc CHECK_SPEF=$(REPORT_PIPE_SPEF) \
	  CHECK_CLOCKS_OUT=$@,scripts/clock_report.tcl,$(REPORT_LOGS)/clock_report_ptg_pipe_$*.log,$@)

$(REPORT_SESSIONS)/towhee_ptg_%.hierarchy: $(REPORT_SESSIONS)/ptg_pipe_%.clocks
	@rm -f $(REPORT_SESSIONS)/towhee_ptg_$*.clocks
	$(call report_session,CHECK_LEVEL=towhee_ptg CORNER=$* CHECK_DEF=$(REPORT_TOP_DEF) \
	  CHECK_SDC=constraints/towhee_ptg_func.sdc CHECK_SPEF=$(REPORT_TOP_SPEF) \
	  CHECK_BLOCK_LEF=$(REPORT_PIPE_LEF) CHECK_BLOCK_LIB=$(call report_pipe_lib,$*) \
	  CHECK_BLOCK_CLOCKS=$< CHECK_CLOCKS_OUT=$(REPORT_SESSIONS)/towhee_ptg_$*.clocks \
	  CHECK_HIERARCHY_OUT=$@,scripts/clock_report.tcl,$(REPORT_LOGS)/clock_report_towhee_ptg_$*.log,$@)

$(REPORT_SESSIONS)/towhee_ptg_%.clocks: $(REPORT_SESSIONS)/towhee_ptg_%.hierarchy
	@test -s $@ || { echo "no figures in $@"; exit 1; }

# standard cells by region, the cuts of the queue band and the port buffers,
# of the routed top and of the placed top
$(REPORT_BAND_FILE): FORCE
	$(call report_session,CHECK_DEF=$(REPORT_TOP_DEF) CHECK_BLOCK_LEF=$(REPORT_PIPE_LEF) \
	  CHECK_BANDS_OUT=$@,scripts/band_utilization.tcl,$(REPORT_LOGS)/band_utilization.log,$@)

$(REPORT_PLACED_BAND_FILE): FORCE
	$(call report_session,CHECK_DEF=$(REPORT_TOP_PLACED_DEF) CHECK_BLOCK_LEF=$(REPORT_PIPE_LEF) \
	  CHECK_BANDS_OUT=$@,scripts/band_utilization.tcl,$(REPORT_LOGS)/band_utilization_placed.log,$@)

.SECONDARY: $(REPORT_HOLD_FILES) $(REPORT_CLOCK_FILES) $(REPORT_BAND_FILE) $(REPORT_PLACED_BAND_FILE) $(CAPTURE_FILES) \
  $(PATH_GROUP_FILES)

# the formatter on inputs that must fail
REPORT_CASES := tests/cases/reports
REPORT_CASES_DIR := $(REPORTS_DIR)/cases

# $(call report_case,NAME,KIND,TEXT) passes when the formatter exits non-zero on the case and prints TEXT
define report_case
@$(call report_tables,$(2),$(REPORT_CASES_DIR)/$(1),$(REPORT_CASES_DIR)/$(1)/$(2)) \
  > $(REPORT_CASES_DIR)/$(1).out 2>&1; status=$$?; \
  grep '^report_tables: FAIL' $(REPORT_CASES_DIR)/$(1).out | head -n 3; \
  if [ $$status -eq 0 ]; then echo "$(1) passed a bad input"; exit 1; fi; \
  if ! grep -q -e '$(3)' $(REPORT_CASES_DIR)/$(1).out; then echo "$(1) failed, but without '$(3)'"; exit 1; fi
endef

# $(call band_case,NAME,DEF,TEXT) passes when the band session fails on DEF,
# prints TEXT and writes no figures
BAND_CASES_DIR := $(REPORT_CASES_DIR)/bands

define band_case
@rm -f $(BAND_CASES_DIR)/$(1).bands
@env CHECK_DEF=$(2) CHECK_BLOCK_LEF=$(BAND_CASES_DIR)/ptg_pipe.lef CHECK_BANDS_OUT=$(BAND_CASES_DIR)/$(1).bands \
  $(OPENROAD) -threads 1 -exit -no_init scripts/band_utilization.tcl > $(BAND_CASES_DIR)/$(1).out 2>&1; status=$$?; \
  grep '^band_utilization: ' $(BAND_CASES_DIR)/$(1).out; \
  if [ $$status -eq 0 ]; then echo "$(1) passed a bad input"; exit 1; fi; \
  if [ -e $(BAND_CASES_DIR)/$(1).bands ]; then echo "$(1) wrote figures from a bad input"; exit 1; fi; \
  if ! grep -q -e '$(3)' $(BAND_CASES_DIR)/$(1).out; then echo "$(1) failed, but without '$(3)'"; exit 1; fi
endef

# $(call added_case,NAME,SED,TEXT) passes when the added-cells table fails on
# the small case with SED applied to its placement list, and prints TEXT; the
# case missing_stage takes the placement list away instead
define added_case
@rm -rf $(REPORT_CASES_DIR)/added_$(1) && mkdir -p $(REPORT_CASES_DIR)/added_$(1)
@cp $(REPORT_CASES)/added/* $(REPORT_CASES_DIR)/added_$(1)/
@if [ $(1) = missing_stage ]; then rm $(REPORT_CASES_DIR)/added_$(1)/3_1_global_place.tsv; \
  else sed -i -e '$(2)' $(REPORT_CASES_DIR)/added_$(1)/3_1_global_place.tsv; fi
@$(PYTHON) scripts/added_cells.py --lists $(REPORT_CASES_DIR)/added_$(1) --stages 2_2_scan 3_1_global_place \
  --output $(REPORT_CASES_DIR)/added_$(1)/table.txt > $(REPORT_CASES_DIR)/added_$(1).out 2>&1; status=$$?; \
  grep '^added_cells: FAIL' $(REPORT_CASES_DIR)/added_$(1).out; \
  if [ $$status -eq 0 ]; then echo "$(1) passed a bad input"; exit 1; fi; \
  if ! grep -q -e '$(3)' $(REPORT_CASES_DIR)/added_$(1).out; then echo "$(1) failed, but without '$(3)'"; exit 1; fi
endef

# $(call group_case,NAME,ENVIRONMENT,TEXT,written|none) passes when the path
# group session on the partition fails with ENVIRONMENT and prints TEXT, and
# writes its table only where the case says so
define group_case
@rm -f $(REPORT_CASES_DIR)/groups_$(1).txt
@mkdir -p $(REPORT_CASES_DIR)
@sed 's/\$$::env(PERIOD_PS)/941/' constraints/ptg_pipe_func.sdc > $(REPORT_CASES_DIR)/groups_941.sdc
@env CHECK_LEVEL=ptg_pipe CHECK_DEF=$(REPORT_PIPE_DEF) CHECK_SDC=constraints/ptg_pipe_func.sdc \
  CHECK_GROUPS_OUT=$(REPORT_CASES_DIR)/groups_$(1).txt $(2) \
  $(OPENROAD) -threads 1 -exit -no_init scripts/path_groups.tcl > $(REPORT_CASES_DIR)/groups_$(1).out 2>&1; status=$$?; \
  grep '^path_groups: ' $(REPORT_CASES_DIR)/groups_$(1).out; \
  if [ $$status -eq 0 ]; then echo "$(1) passed a bad input"; exit 1; fi; \
  if ! grep -q -e '$(3)' $(REPORT_CASES_DIR)/groups_$(1).out; then echo "$(1) failed, but without '$(3)'"; exit 1; fi; \
  if [ $(4) = written ] && [ ! -s $(REPORT_CASES_DIR)/groups_$(1).txt ]; then echo "$(1) wrote no table"; exit 1; fi; \
  if [ $(4) = none ] && [ -e $(REPORT_CASES_DIR)/groups_$(1).txt ]; then echo "$(1) wrote a table"; exit 1; fi
endef

# $(call report_copy,NAME) copies the good session outputs for one case
report_copy = rm -rf $(REPORT_CASES_DIR)/$(1) && mkdir -p $(REPORT_CASES_DIR)/$(1) && \
  cp $(REPORT_CASES)/sessions/* $(REPORT_CASES_DIR)/$(1)/

reports-fail:
	@$(call report_copy,good)
	@{ $(call report_tables,hold,$(REPORT_CASES_DIR)/good,$(REPORT_CASES_DIR)/good/hold) && \
	  $(call report_tables,clocks,$(REPORT_CASES_DIR)/good,$(REPORT_CASES_DIR)/good/clocks) && \
	  $(call report_tables,bands,$(REPORT_CASES_DIR)/good,$(REPORT_CASES_DIR)/good/bands); } \
	  > $(REPORT_CASES_DIR)/good.out 2>&1 \
	  || { cat $(REPORT_CASES_DIR)/good.out; echo "the formatter failed on the good case"; exit 1; }
	@$(call report_copy,missing_corner)
	rm $(REPORT_CASES_DIR)/missing_corner/ptg_pipe_typical.clocks
	$(call report_case,missing_corner,clocks,missing session output .*ptg_pipe_typical.clocks)
	@$(call report_copy,over_cap)
	sed -i -f $(REPORT_CASES)/over_cap.sed $(REPORT_CASES_DIR)/over_cap/towhee_ptg_slow.clocks
	$(call report_case,over_cap,clocks,towhee_ptg aclk SS insertion 431.0 ps over the cap of 420 ps)
	@$(call report_copy,hold_over_budget)
	sed -i -f $(REPORT_CASES)/hold_over_budget.sed $(REPORT_CASES_DIR)/hold_over_budget/ptg_pipe.hold
	$(call report_case,hold_over_budget,hold,ptg_pipe hold buffers 8.57% of the standard-cell area)
	@$(call report_copy,unparsed_line)
	sed -i -f $(REPORT_CASES)/unparsed_line.sed $(REPORT_CASES_DIR)/unparsed_line/towhee_ptg_fast.hierarchy
	$(call report_case,unparsed_line,clocks,unparsed line 6 in .*towhee_ptg_fast.hierarchy)
	@$(call report_copy,band_units)
	sed -i -f $(REPORT_CASES)/band_units.sed $(REPORT_CASES_DIR)/band_units/towhee_ptg.bands
	$(call report_case,band_units,bands,the units of the pin strip give 949 cells and 707.162 um2)
	@$(call report_copy,port_far)
	sed -i -f $(REPORT_CASES)/port_far.sed $(REPORT_CASES_DIR)/port_far/towhee_ptg.bands
	$(call report_case,port_far,bands,final layout north port buffer 87.16 um from its pin)
	@$(call report_copy,missing_placed)
	rm $(REPORT_CASES_DIR)/missing_placed/towhee_ptg_placed.bands
	$(call report_case,missing_placed,bands,missing session output .*towhee_ptg_placed.bands)
	@mkdir -p $(BAND_CASES_DIR)
	@OUTPUT=$(BAND_CASES_DIR) $(OPENROAD) -threads 1 -exit -no_init $(REPORT_CASES)/band_layouts.tcl \
	  > $(BAND_CASES_DIR)/band_layouts.log 2>&1 || { tail -n 20 $(BAND_CASES_DIR)/band_layouts.log; exit 1; }
	@env CHECK_DEF=$(BAND_CASES_DIR)/good.def CHECK_BLOCK_LEF=$(BAND_CASES_DIR)/ptg_pipe.lef \
	  CHECK_BANDS_OUT=$(BAND_CASES_DIR)/good.bands $(OPENROAD) -threads 1 -exit -no_init scripts/band_utilization.tcl \
	  > $(BAND_CASES_DIR)/good.out 2>&1 && test -s $(BAND_CASES_DIR)/good.bands \
	  || { grep '^band_utilization: ' $(BAND_CASES_DIR)/good.out; echo "the band session failed on the small layout"; exit 1; }
	$(call band_case,missing_def,$(BAND_CASES_DIR)/none.def,cannot read .*none.def)
	$(call band_case,no_rows,$(BAND_CASES_DIR)/no_rows.def,the pin strip holds no row)
	$(call band_case,blocked_band,$(BAND_CASES_DIR)/blocked_band.def,the pin strip holds no placement row outside the keep-outs)
	$(call band_case,empty_band,$(BAND_CASES_DIR)/empty_band.def,no standard cell in the gap between queue pairs 1 and 2)
	@$(PYTHON) scripts/cell_counts.py --build $(BUILD) --output $(REPORT_CASES_DIR)/cell_counts.txt \
	  --file ptg_pipe:final=tests/cases/cells/short_components.def > $(REPORT_CASES_DIR)/cell_counts.out 2>&1; \
	  status=$$?; cat $(REPORT_CASES_DIR)/cell_counts.out; \
	  if [ $$status -eq 0 ]; then echo "cell_counts passed a bad input"; exit 1; fi; \
	  grep -q '2 components read of 3' $(REPORT_CASES_DIR)/cell_counts.out \
	    || { echo "cell_counts failed, but without '2 components read of 3'"; exit 1; }
	@rm -rf $(REPORT_CASES_DIR)/added && mkdir -p $(REPORT_CASES_DIR)/added
	@cp $(REPORT_CASES)/added/* $(REPORT_CASES_DIR)/added/
	@$(PYTHON) scripts/added_cells.py --lists $(REPORT_CASES_DIR)/added --stages 2_2_scan 3_1_global_place \
	  --output $(REPORT_CASES_DIR)/added/good.txt > $(REPORT_CASES_DIR)/added_good.out 2>&1 \
	  || { cat $(REPORT_CASES_DIR)/added_good.out; echo "added_cells failed on the good case"; exit 1; }
	$(call added_case,unparsed_line,s/^input1\t[^\t]*\t/input1\t/,unparsed line 4 in)
	$(call added_case,unknown_step,s/^rebuffer7/resynth7/,1 added cells with a name of no known step)
	$(call added_case,missing_stage,1d,missing_stage)
	@ADDED_DB=$(REPORT_CASES_DIR)/added/none.odb ADDED_OUT=$(REPORT_CASES_DIR)/added/none.tsv \
	  $(PNR) -threads 1 -exit scripts/added_cells.tcl > $(REPORT_CASES_DIR)/added_none.out 2>&1; status=$$?; \
	  grep '^added_cells: ' $(REPORT_CASES_DIR)/added_none.out; \
	  if [ $$status -eq 0 ]; then echo "added_cells.tcl passed a missing database"; exit 1; fi; \
	  grep -q 'cannot read .*none.odb' $(REPORT_CASES_DIR)/added_none.out \
	    || { echo "added_cells.tcl failed, but without 'cannot read'"; exit 1; }
	$(call group_case,period_500,PERIOD_PS=500 CHECK_SPEF=$(REPORT_PIPE_SPEF),path_groups: FAIL ptg_pipe 500 ps worst -,written)
	$(call group_case,missing_spef,PERIOD_PS=888 CHECK_SPEF=$(REPORT_CASES_DIR)/none.spef,cannot read .*none.spef,none)
	$(call group_case,other_period,PERIOD_PS=888 CHECK_SPEF=$(REPORT_PIPE_SPEF) CHECK_SDC=$(REPORT_CASES_DIR)/groups_941.sdc,the constraints give the periods 941,none)
	@echo "the report formatter, the band session, the added-cells table and the path groups failed on every bad input"
