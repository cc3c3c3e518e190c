BUILD ?= build
SCAN_CUT_NETLIST ?= $(BUILD)/scan/cut/final.v
SCAN_CUT_FLOP ?= 1000

.PHONY: scan-shift scan-shift-fail

scan-shift:
	python3 scripts/scan_shift.py --design ptg_pipe
	python3 scripts/scan_shift.py --design towhee_ptg

# the cut copy must fail on exactly one chain, so a build or tool error does not count as a catch
scan-shift-fail:
	sh tests/cases/scan/cut_chain.sh $(BUILD)/ptg_pipe/final.v $(SCAN_CUT_NETLIST) $(SCAN_CUT_FLOP)
	@python3 scripts/scan_shift.py --design ptg_pipe --netlist $(SCAN_CUT_NETLIST) --name cut > $(BUILD)/scan/cut.out 2>&1; \
	status=$$?; cat $(BUILD)/scan/cut.out; \
	if [ $$status -ne 0 ] && [ "$$(grep -c ', FAIL (pattern' $(BUILD)/scan/cut.out)" -eq 1 ]; then \
	  echo "scan-shift-fail: cut chain caught"; \
	else \
	  echo "scan-shift-fail: cut chain not caught"; exit 1; \
	fi
