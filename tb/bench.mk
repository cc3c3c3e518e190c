BENCH_DIR ?= build/bench
BENCH_THREADS ?= 4
BENCH_PERIOD_NS ?= 0.941
VERILATE ?= verilator

BENCH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/towhee_ptg.json"))["files"]))')

# Sign-off brings its own model of the kit's clock gate, so only these rules list ours.
BENCH_FILES := tb/models/fakeregfile_128x64.v tb/models/fakeram_256x128.v tb/models/ICGx1_ASAP7_75t_R.v tb/models/INVx1_ASAP7_75t_R.v tb/models/AO22x1_ASAP7_75t_R.v \
    tb/ptg_model.sv tb/towhee_ptg_tb.sv

BENCH_RUNS := workload single_pipe reset_pipe reset_core reset_axi reset_overlap reset_handover axi_reset_grant \
    dedup_hazard ageing parser cdc_ratio axi_regs random1 random2

bench_args = $(if $(filter random%,$1),+test=random +seed=$(patsubst random%,%,$1),+test=$1)

# The status crossing between ptg_pipe_ctrl and ptg_axil runs in a testbench of
# its own, with a routed delay on every snapshot wire, because the full bench
# gives every wire the same delay and cannot tear a snapshot.
STATUS_RTL := $(filter %/ptg_clock_gate.v %/ptg_reset_sync.v %/ptg_sync.v %/ptg_pipe_ctrl.v %/ptg_axil.v %/ptg_regs.v,$(BENCH_RTL))
STATUS_FILES := tb/models/ICGx1_ASAP7_75t_R.v tb/models/INVx1_ASAP7_75t_R.v tb/models/AO22x1_ASAP7_75t_R.v tb/ptg_status_tb.sv
STATUS_RUNS := status_reset

.PHONY: bench $(addprefix bench-,$(BENCH_RUNS) $(STATUS_RUNS))

$(BENCH_DIR)/bench: $(BENCH_RTL) $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)
	$(VERILATE) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-UNOPTFLAT \
	    -j $(BENCH_THREADS) --build-jobs $(BENCH_THREADS) --top-module towhee_ptg_tb -o bench -Mdir $(BENCH_DIR)/obj \
	    $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 || { tail -n 20 $(BENCH_DIR)/build.log; false; }
	cp $(BENCH_DIR)/obj/bench $@

# $(call status_verilate,FILES,FOLDER)
define status_verilate
@mkdir -p $2
$(VERILATE) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-UNOPTFLAT \
    -j $(BENCH_THREADS) --build-jobs $(BENCH_THREADS) --top-module ptg_status_tb -o bench -Mdir $2/obj \
    $1 > $2/build.log 2>&1 || { tail -n 20 $2/build.log; false; }
cp $2/obj/bench $2/bench
endef

$(BENCH_DIR)/status/bench: $(STATUS_RTL) $(STATUS_FILES)
	$(call status_verilate,$(STATUS_RTL) $(STATUS_FILES),$(@D))

# A run passes when its last line before the simulator's own report is BENCH PASS.
# $(call bench_run,BINARY,ARGUMENTS,NAME)
define bench_run
@$1 $2 +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$3.log 2>&1; \
verdict=`grep -v -e '^- ' -e '^FIGURE ' $(BENCH_DIR)/$3.log | grep -v '^ *$$' | tail -n 1`; \
grep '^FIGURE ' $(BENCH_DIR)/$3.log || true; \
echo "$3: $$verdict"; \
test "$$verdict" = "BENCH PASS" && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$3.log
endef

$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_DIR)/bench
	$(call bench_run,$(BENCH_DIR)/bench,$(call bench_args,$*),$*)

$(addprefix bench-,$(STATUS_RUNS)): bench-%: $(BENCH_DIR)/status/bench
	$(call bench_run,$(BENCH_DIR)/status/bench,+test=$*,$*)

bench: $(addprefix bench-,$(BENCH_RUNS) $(STATUS_RUNS))

# Settling runs: the same bench on the design with the synchronizer models of
# tb/settle, whose first stage takes a changed input at this edge or the next,
# chosen per bit from +settle_seed. Each run repeats exactly for its seed, and
# a run in which no change was taken late fails.
SETTLE_DIR ?= build/settle
SETTLE_SEEDS ?= 11 23 37 41 53 67
SETTLE_RUNS := reset_pipe reset_overlap reset_core reset_axi reset_handover axi_reset_grant cdc_ratio workload
SETTLE_MODELS := tb/settle/ptg_settle_source.sv tb/settle/ptg_sync.sv tb/settle/ptg_reset_sync.sv
SETTLE_RTL := $(filter-out rtl/common/ptg_sync.v rtl/common/ptg_reset_sync.v,$(BENCH_RTL))
SETTLE_JOBS := $(foreach run,$(SETTLE_RUNS),$(foreach seed,$(SETTLE_SEEDS),settle-$(run)-$(seed)))
SETTLE_STATUS_RTL := $(filter-out %/ptg_sync.v %/ptg_reset_sync.v,$(STATUS_RTL))
SETTLE_STATUS_JOBS := $(foreach run,$(STATUS_RUNS),$(foreach seed,$(SETTLE_SEEDS),settle-$(run)-$(seed)))

# the FIFO mutant that the sign-off bench cannot reach, and the run that catches it
SETTLE_MUTANT_PATCH := tests/cases/settle/peer_reset_last.patch
SETTLE_MUTANT_RUN := reset_overlap
SETTLE_MUTANT_FIFO := $(SETTLE_DIR)/mutant/ptg_cdc_fifo.v

.PHONY: settle settle-repeat settle-mutant settle-fail $(SETTLE_JOBS) $(SETTLE_STATUS_JOBS)

settle: $(SETTLE_JOBS) $(SETTLE_STATUS_JOBS) settle-repeat settle-mutant settle-fail

# $(call settle_verilate,RTL,FOLDER)
define settle_verilate
@mkdir -p $2
$(VERILATE) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-UNOPTFLAT \
    -j $(BENCH_THREADS) --build-jobs $(BENCH_THREADS) --top-module towhee_ptg_tb -o bench -Mdir $2/obj \
    $1 $(BENCH_FILES) $(SETTLE_MODELS) > $2/build.log 2>&1 || { tail -n 20 $2/build.log; false; }
cp $2/obj/bench $2/bench
endef

# $(call settle_run,BINARY,TEST,SEED,LOG) prints the verdict and the late choices
define settle_run
$1 +test=$2 +settle_seed=$3 +period_ns=$(BENCH_PERIOD_NS) > $4 2>&1; \
verdict=`grep -v -e '^- ' -e '^FIGURE ' $4 | grep -v '^ *$$' | tail -n 1`; \
late=`awk '$$2 == "settle" { late += $$4; changes += $$6 } END { print late + 0, "of", changes + 0 }' $4`; \
echo "$2 seed $3: $$verdict, $$late changes taken an edge late"
endef

$(SETTLE_DIR)/bench: $(SETTLE_RTL) $(SETTLE_MODELS) $(BENCH_FILES)
	$(call settle_verilate,$(SETTLE_RTL),$(SETTLE_DIR))

$(SETTLE_JOBS): settle-%: $(SETTLE_DIR)/bench
	@test=$(firstword $(subst -, ,$*)); seed=$(lastword $(subst -, ,$*)); log=$(SETTLE_DIR)/$$test.$$seed.log; \
	$(call settle_run,$(SETTLE_DIR)/bench,$$test,$$seed,$$log); \
	test "$$verdict" = "BENCH PASS" && ! grep -q 'BENCH FAIL' $$log && test "$${late%% *}" -gt 0

$(SETTLE_DIR)/status/bench: $(SETTLE_STATUS_RTL) $(SETTLE_MODELS) $(STATUS_FILES)
	$(call status_verilate,$(SETTLE_STATUS_RTL) $(SETTLE_MODELS) $(STATUS_FILES),$(@D))

$(SETTLE_STATUS_JOBS): settle-%: $(SETTLE_DIR)/status/bench
	@test=$(firstword $(subst -, ,$*)); seed=$(lastword $(subst -, ,$*)); log=$(SETTLE_DIR)/$$test.$$seed.log; \
	$(call settle_run,$(SETTLE_DIR)/status/bench,$$test,$$seed,$$log); \
	test "$$verdict" = "BENCH PASS" && ! grep -q 'BENCH FAIL' $$log && test "$${late%% *}" -gt 0

settle-repeat: $(SETTLE_DIR)/bench
	@seed=$(firstword $(SETTLE_SEEDS)); \
	for copy in 1 2; do \
	    $(SETTLE_DIR)/bench +test=reset_pipe +settle_seed=$$seed +period_ns=$(BENCH_PERIOD_NS) 2>&1 \
	        | grep -v -e walltime -e 'cpu .* on .* thread' > $(SETTLE_DIR)/repeat.$$copy.log; \
	done; \
	cmp -s $(SETTLE_DIR)/repeat.1.log $(SETTLE_DIR)/repeat.2.log \
	    && echo "reset_pipe seed $$seed: two runs give the same log" \
	    || { echo "reset_pipe seed $$seed: two runs differ"; diff $(SETTLE_DIR)/repeat.1.log $(SETTLE_DIR)/repeat.2.log | head; false; }

$(SETTLE_MUTANT_FIFO): rtl/pipe/ptg_cdc_fifo.v $(SETTLE_MUTANT_PATCH)
	@mkdir -p $(@D)
	cp rtl/pipe/ptg_cdc_fifo.v $@.new
	patch --quiet --no-backup-if-mismatch $@.new $(SETTLE_MUTANT_PATCH)
	! cmp -s rtl/pipe/ptg_cdc_fifo.v $@.new
	mv $@.new $@

$(SETTLE_DIR)/mutant/bench: $(SETTLE_MUTANT_FIFO) $(SETTLE_RTL) $(SETTLE_MODELS) $(BENCH_FILES)
	$(call settle_verilate,$(subst rtl/pipe/ptg_cdc_fifo.v,$(SETTLE_MUTANT_FIFO),$(SETTLE_RTL)),$(SETTLE_DIR)/mutant)

# every seed of the catching run must fail on the patched copy
settle-mutant: $(SETTLE_DIR)/mutant/bench
	@status=0; \
	for seed in $(SETTLE_SEEDS); do \
	    log=$(SETTLE_DIR)/mutant/$(SETTLE_MUTANT_RUN).$$seed.log; \
	    $(call settle_run,$(SETTLE_DIR)/mutant/bench,$(SETTLE_MUTANT_RUN),$$seed,$$log); \
	    errors=`grep -c '^ERROR' $$log`; \
	    if [ "$$verdict" = "BENCH FAIL" ] && [ "$$errors" -gt 0 ]; then \
	        echo "  caught: $$errors errors, first: `grep -m 1 '^ERROR' $$log`"; \
	    else \
	        echo "  the peer_reset_last mutant survived"; status=1; \
	    fi; \
	done; \
	exit $$status

# the checks of the runs refuse a run with the design's own synchronizers, and
# the logs of two seeds differ, so the repeat check can fail
settle-fail: $(BENCH_DIR)/bench $(SETTLE_DIR)/bench
	@log=$(SETTLE_DIR)/fail.fixed.log; \
	$(call settle_run,$(BENCH_DIR)/bench,reset_axi,$(firstword $(SETTLE_SEEDS)),$$log); \
	if [ "$${late%% *}" -gt 0 ]; then echo "  a run without the settling models counted late changes"; exit 1; fi; \
	echo "  refused as a settling run, since no change was taken late"; \
	for seed in $(wordlist 1,2,$(SETTLE_SEEDS)); do \
	    $(SETTLE_DIR)/bench +test=reset_axi +settle_seed=$$seed +period_ns=$(BENCH_PERIOD_NS) 2>&1 \
	        | grep -v -e walltime -e 'cpu .* on .* thread' > $(SETTLE_DIR)/fail.$$seed.log; \
	done; \
	if cmp -s $(addprefix $(SETTLE_DIR)/fail.,$(addsuffix .log,$(wordlist 1,2,$(SETTLE_SEEDS)))); then \
	    echo "  seeds $(wordlist 1,2,$(SETTLE_SEEDS)) gave the same log"; exit 1; \
	fi; \
	echo "  seeds $(wordlist 1,2,$(SETTLE_SEEDS)) give different logs"

