BENCH_DIR ?= build/bench
BENCH_THREADS ?= 4
BENCH_PERIOD_NS ?= 0.941
VERILATE ?= verilator

BENCH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/towhee_ptg.json"))["files"]))')

# Sign-off brings its own model of the kit's clock gate, so only these rules list ours.
BENCH_FILES := tb/models/fakeregfile_128x64.v tb/models/fakeram_256x128.v tb/models/ICGx1_ASAP7_75t_R.v tb/models/INVx1_ASAP7_75t_R.v tb/models/AO22x1_ASAP7_75t_R.v \
    tb/ptg_model.sv tb/towhee_ptg_tb.sv

BENCH_RUNS := workload single_pipe reset_pipe reset_core reset_axi dedup_hazard ageing parser \
    cdc_ratio axi_regs random1 random2

bench_args = $(if $(filter random%,$1),+test=random +seed=$(patsubst random%,%,$1),+test=$1)

.PHONY: bench $(addprefix bench-,$(BENCH_RUNS))

$(BENCH_DIR)/bench: $(BENCH_RTL) $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)
	$(VERILATE) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-UNOPTFLAT \
	    -j $(BENCH_THREADS) --build-jobs $(BENCH_THREADS) --top-module towhee_ptg_tb -o bench -Mdir $(BENCH_DIR)/obj \
	    $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 || { tail -n 20 $(BENCH_DIR)/build.log; false; }
	cp $(BENCH_DIR)/obj/bench $@

# A run passes when its last line before the simulator's own report is BENCH PASS.
$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_DIR)/bench
	@$(BENCH_DIR)/bench $(call bench_args,$*) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$*.log 2>&1; \
	verdict=`grep -v -e '^- ' -e '^FIGURE ' $(BENCH_DIR)/$*.log | grep -v '^ *$$' | tail -n 1`; \
	grep '^FIGURE ' $(BENCH_DIR)/$*.log || true; \
	echo "$*: $$verdict"; \
	test "$$verdict" = "BENCH PASS" && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$*.log

bench: $(addprefix bench-,$(BENCH_RUNS))
