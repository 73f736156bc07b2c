# included by the top Makefile after grade133.mk; directed aborts at every offset of the locked bench's abort sweep
# (tests/abort_offsets_tb.sv), each placed by moving the fabric clock's phase between trials, on the grade's copy and
# release 1.3's

ABORT_OFFSETS_DIR = build/checks/abort_offsets
ABORT_OFFSETS_FAULT = $(ABORT_OFFSETS_DIR)/selftest/source

.PHONY: grade133-abort-offsets grade133-abort-offsets-selftest grade133-abort-offsets-inputs

grade133-abort-offsets-inputs: grade133-source metal-source
	@for source in build/grade133/source build/metal/source; do \
	    if [ ! -f $$source/design.json ]; then \
	        echo "abort offsets: FAIL, no $$source/design.json (make grade133-source metal-source writes it)"; exit 1; \
	    fi; \
	done

# one run after the other, so that the runs take at most two cores
grade133-abort-offsets: grade133-abort-offsets-inputs
	@status=0; \
	for seed in 1 2; do tools/abort_offsets.sh build/grade133/source $$seed +period_ns=7.5 || status=1; done; \
	tools/abort_offsets.sh build/metal/source 1 +period_ns=8.333 || status=1; \
	tools/abort_offsets.sh build/metal/source 1 +period_ns=7.5 || status=1; \
	exit $$status

# The grade's copy with an abort ignored in the last cycle of context initialization, which one offset of each slot
# group meets (464 clk edges after the START), must fail the bench on that abort. The unchanged copy with every START put half a clk
# period off its plan must fail on offsets not placed.
grade133-abort-offsets-selftest: grade133-abort-offsets-inputs
	rm -rf $(ABORT_OFFSETS_FAULT) && mkdir -p $(ABORT_OFFSETS_FAULT)
	cp -r build/grade133/source/rtl $(ABORT_OFFSETS_FAULT)/
	sed -i 's/wire abort_taken = abort_request & ((state == STATE_CONTEXT_INIT) |/wire abort_taken = abort_request \& (((state == STATE_CONTEXT_INIT) \& ~init_done) |/' \
	    $(ABORT_OFFSETS_FAULT)/rtl/thread_state.v
	@if [ "$$(diff build/grade133/source/rtl/thread_state.v $(ABORT_OFFSETS_FAULT)/rtl/thread_state.v | grep -c '^>')" != 1 ]; then \
	    echo "selftest: FAIL, the fault was not put into thread_state.v"; exit 1; fi
	python3 -c 'import json, sys; source, target, old, new = sys.argv[1:]; design = json.load(open(source)); \
	    design["files"] = [name.replace(old, new, 1) for name in design["files"]]; \
	    open(target, "w").write(json.dumps(design, indent=2) + "\n")' \
	    build/grade133/source/design.json $(ABORT_OFFSETS_FAULT)/design.json build/grade133/source/ $(ABORT_OFFSETS_FAULT)/
	@if tools/abort_offsets.sh $(ABORT_OFFSETS_FAULT) 1 +period_ns=7.5 > $(ABORT_OFFSETS_DIR)/selftest/fault.log 2>&1; then \
	    cat $(ABORT_OFFSETS_DIR)/selftest/fault.log; \
	    echo "selftest: FAIL, the bench passed an abort ignored in the last cycle of context initialization"; exit 1; \
	elif grep -q 'waited for state 4' $(ABORT_OFFSETS_DIR)/selftest/fault.log; then \
	    grep 'waited for state 4' $(ABORT_OFFSETS_DIR)/selftest/fault.log | head -1; \
	    echo "selftest: the bench fails on an abort ignored in the last cycle of context initialization, as it must"; \
	else cat $(ABORT_OFFSETS_DIR)/selftest/fault.log; echo "selftest: FAIL, the bench failed for another reason"; exit 1; fi
	@if tools/abort_offsets.sh build/grade133/source 1 +period_ns=7.5 +phase_error_ps=3750 \
	    > $(ABORT_OFFSETS_DIR)/selftest/placement.log 2>&1; then \
	    cat $(ABORT_OFFSETS_DIR)/selftest/placement.log; \
	    echo "selftest: FAIL, the bench passed with every START half a clk period off its plan"; exit 1; \
	elif grep -q '^abort offsets: 0 of 70 offsets placed' $(ABORT_OFFSETS_DIR)/selftest/placement.log; then \
	    grep '^abort offsets: 0 of 70' $(ABORT_OFFSETS_DIR)/selftest/placement.log; \
	    echo "selftest: the bench fails when its aborts are not placed, as it must"; \
	else cat $(ABORT_OFFSETS_DIR)/selftest/placement.log; echo "selftest: FAIL, the bench failed for another reason"; exit 1; fi
