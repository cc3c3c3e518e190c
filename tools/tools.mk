FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
THREADS ?= 4

SYNTH := gatesyn
PNR := laypnr -no_init
SIM := poppy sim
VERILATE := poppy verilate
EQUIV := eqcheck

.PHONY: tools-present
tools-present:
	@for tool in $(SYNTH) $(firstword $(PNR)) $(firstword $(SIM)) $(EQUIV); do \
	    command -v $$tool > /dev/null || { echo "missing: $$tool"; exit 1; }; \
	done

# $(call synthesize,TOP,FOLDER,SDC,FILE_LIST[,BLACK_BOX[,BLOCK_LIBERTY]])
# A constraint that synthesis cannot apply is only a warning (SDC-002) to it,
# so the log is searched and the stage fails on the first one.
define synthesize
rm -rf $2/stages
$(SYNTH) tools/synth.tcl -top $1 -out $2 -sdc $3 -files $4 \
    $(if $5,-blackbox $5) $(if $6,-block_lib $6) > $2/synth.log 2>&1 \
    || { tail -n 20 $2/synth.log; false; }
! grep -E 'SDC-002' $2/synth.log
grep -E 'FLOW-04[012]' $2/synth.log
endef

# $(call equivalence,TOP,FILE_LIST,NETLIST,STAGES,FOLDER,CLOCKS)
equivalence = THREADS=$(THREADS) SYNTH=$(SYNTH) EQUIV=$(EQUIV) tools/equiv.sh $1 $2 $3 $4 $5 $6

# equivalence of the surviving ptg_aclk_gen mutant, and of copies of the module
.PHONY: mutant-proof
mutant-proof:
	THREADS=2 SYNTH=$(SYNTH) EQUIV=$(EQUIV) tools/mutant_equiv.sh rtl/top/ptg_aclk_gen.v \
	    rtl/common/ptg_clock_gate.v $(BUILD)/mutant_proof
