# included by the top Makefile after grade133.mk; directed aborts at every offset of the locked bench's abort sweep
# (tests/abort_offsets_tb.sv), each placed by moving the fabric clock's phase between trials, for each of the four
# threads, on the grade's copy and release 1.3's

ABORT_OFFSETS_DIR = build/checks/abort_offsets
ABORT_OFFSETS_FAULT = $(ABORT_OFFSETS_DIR)/selftest/source

.PHONY: grade133-abort-offsets grade133-abort-offsets-selftest grade133-abort-offsets-inputs

grade133-abort-offsets-inputs: grade133-source metal-source
	@for source in build/grade133/source build/metal/source; do \
	    if [ ! -f $$source/design.json ]; then \
	        echo "abort offsets: FAIL, no $$source/design.json (make grade133-source metal-source writes it)"; exit 1; \
	    fi; \
	done

# one run after the other, so that the runs take at most two cores; thread 3 aborts in the case b_small, since the
# case errors holds one normal slice on thread 3 and the bench needs two
ABORT_THREAD_ARGS = +aborted_thread=1 +aborted_thread=2 +aborted_thread=3:+case=b_small

grade133-abort-offsets: grade133-abort-offsets-inputs
	@status=0; \
	for seed in 1 2; do tools/abort_offsets.sh build/grade133/source $$seed +period_ns=7.5 || status=1; done; \
	for args in $(ABORT_THREAD_ARGS); do \
	    tools/abort_offsets.sh build/grade133/source 1 +period_ns=7.5 $${args//:/ } || status=1; done; \
	tools/abort_offsets.sh build/metal/source 1 +period_ns=8.333 || status=1; \
	for args in $(ABORT_THREAD_ARGS); do \
	    tools/abort_offsets.sh build/metal/source 1 +period_ns=8.333 $${args//:/ } || status=1; done; \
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
	@for thread in 0 2; do \
	    if tools/abort_offsets.sh $(ABORT_OFFSETS_FAULT) 1 +period_ns=7.5 +aborted_thread=$$thread \
	        > $(ABORT_OFFSETS_DIR)/selftest/fault_$$thread.log 2>&1; then \
	        cat $(ABORT_OFFSETS_DIR)/selftest/fault_$$thread.log; \
	        echo "selftest: FAIL, the bench passed an abort of thread $$thread ignored in the last cycle of context initialization"; \
	        exit 1; \
	    elif grep -q "thread $$thread: STATUS .*waited for state 4" $(ABORT_OFFSETS_DIR)/selftest/fault_$$thread.log; then \
	        grep 'waited for state 4' $(ABORT_OFFSETS_DIR)/selftest/fault_$$thread.log | head -1; \
	        echo "selftest: the bench fails on an abort of thread $$thread ignored in the last cycle of context initialization, as it must"; \
	    else cat $(ABORT_OFFSETS_DIR)/selftest/fault_$$thread.log; echo "selftest: FAIL, the bench failed for another reason"; exit 1; fi; \
	done
	@if tools/abort_offsets.sh build/grade133/source 1 +period_ns=7.5 +aborted_thread=4 \
	    > $(ABORT_OFFSETS_DIR)/selftest/thread_range.log 2>&1; then \
	    echo "selftest: FAIL, the bench took +aborted_thread=4"; exit 1; \
	elif grep -q 'a thread from 0 to 3 needed' $(ABORT_OFFSETS_DIR)/selftest/thread_range.log; then \
	    echo "selftest: the bench refuses +aborted_thread=4, as it must"; \
	else cat $(ABORT_OFFSETS_DIR)/selftest/thread_range.log; echo "selftest: FAIL, the bench failed for another reason"; exit 1; fi
	@if tools/abort_offsets.sh build/grade133/source 1 +period_ns=7.5 +phase_error_ps=3750 \
	    > $(ABORT_OFFSETS_DIR)/selftest/placement.log 2>&1; then \
	    cat $(ABORT_OFFSETS_DIR)/selftest/placement.log; \
	    echo "selftest: FAIL, the bench passed with every START half a clk period off its plan"; exit 1; \
	elif grep -q '^abort offsets: 0 of 70 offsets placed' $(ABORT_OFFSETS_DIR)/selftest/placement.log; then \
	    grep '^abort offsets: 0 of 70' $(ABORT_OFFSETS_DIR)/selftest/placement.log; \
	    echo "selftest: the bench fails when its aborts are not placed, as it must"; \
	else cat $(ABORT_OFFSETS_DIR)/selftest/placement.log; echo "selftest: FAIL, the bench failed for another reason"; exit 1; fi

# The same bench on the grade's flat netlists (kit cell models, no specify blocks), where the bench takes the commands'
# clk edges from the thread state registers: thread 0 with seeds 1 and 2 on the synthesized and the final netlist,
# threads 1 to 3 on the final one, and release 1.3's final netlist at 8.333 ns. Each run takes under two minutes.
ABORT_GATES_SYNTH = $(GRADE_SYNTH_DIR)/cabac_top.v
ABORT_GATES_FINAL = $(GRADE_RESULTS)/6_final.v
ABORT_GATES_METAL = $(METAL_RESULTS)/6_final.v
ABORT_GATES_FAULT = $(ABORT_OFFSETS_DIR)/selftest_gates/fault/6_final.v

.PHONY: grade133-abort-gates grade133-abort-gates-synth grade133-abort-gates-selftest

grade133-abort-gates-synth: grade133-abort-offsets-inputs
	@status=0; \
	for seed in 1 2; do NETLIST=$(ABORT_GATES_SYNTH) tools/abort_offsets.sh build/grade133/source $$seed +period_ns=7.5 \
	    || status=1; done; \
	exit $$status

grade133-abort-gates: grade133-abort-gates-synth
	@status=0; \
	for seed in 1 2; do NETLIST=$(ABORT_GATES_FINAL) tools/abort_offsets.sh build/grade133/source $$seed +period_ns=7.5 \
	    || status=1; done; \
	for args in $(ABORT_THREAD_ARGS); do \
	    NETLIST=$(ABORT_GATES_FINAL) tools/abort_offsets.sh build/grade133/source 1 +period_ns=7.5 $${args//:/ } \
	    || status=1; done; \
	NETLIST=$(ABORT_GATES_METAL) tools/abort_offsets.sh build/metal/source 1 +period_ns=8.333 || status=1; \
	exit $$status

# A copy of the grade's final netlist whose thread 0 state register bit 2 takes a constant 0 at D, so that thread 0
# never reaches state 4, must fail the bench on thread 0; the unchanged final netlist with every START half a clk
# period off its plan must fail on offsets not placed, which the taken edges read from the state registers decide.
grade133-abort-gates-selftest: grade133-abort-offsets-inputs
	rm -rf $(dir $(ABORT_GATES_FAULT)) && mkdir -p $(dir $(ABORT_GATES_FAULT))
	python3 -c 'import sys; source, target = sys.argv[1:]; lines = open(source).read().split("\n"); \
	    name = "\\u_core.thread[0].u_state.state[2]$$_DFF_PP0_ "; \
	    starts = [i for i, line in enumerate(lines) if name in line and "(" in line.split(name, 1)[1]]; \
	    assert len(starts) == 1, f"{len(starts)} instances named {name}"; \
	    ends = [i for i in range(starts[0], len(lines)) if lines[i].rstrip().endswith(");")]; \
	    pins = [i for i in range(starts[0], ends[0] + 1) if ".D(" in lines[i]]; \
	    assert len(pins) == 1, f"{len(pins)} D pins"; \
	    head, rest = lines[pins[0]].split(".D(", 1); \
	    lines[pins[0]] = head + ".D(1'"'"'b0)" + rest[rest.index(")") + 1:]; \
	    open(target, "w").write("\n".join(lines))' $(ABORT_GATES_FINAL) $(ABORT_GATES_FAULT)
	@if [ "$$(diff $(ABORT_GATES_FINAL) $(ABORT_GATES_FAULT) | grep -c '^>')" != 1 ]; then \
	    echo "selftest: FAIL, the fault was not put into the netlist copy"; exit 1; fi
	@if NETLIST=$(ABORT_GATES_FAULT) tools/abort_offsets.sh build/grade133/source 1 +period_ns=7.5 \
	    > $(ABORT_OFFSETS_DIR)/selftest_gates/fault.log 2>&1; then \
	    cat $(ABORT_OFFSETS_DIR)/selftest_gates/fault.log; \
	    echo "selftest: FAIL, the bench passed a netlist whose thread 0 never reaches state 4"; exit 1; \
	elif grep -q "thread 0: STATUS .*waited for state 4" $(ABORT_OFFSETS_DIR)/selftest_gates/fault.log; then \
	    grep 'waited for state 4' $(ABORT_OFFSETS_DIR)/selftest_gates/fault.log | head -1; \
	    echo "selftest: the bench fails on a netlist whose thread 0 never reaches state 4, as it must"; \
	else cat $(ABORT_OFFSETS_DIR)/selftest_gates/fault.log; echo "selftest: FAIL, the bench failed for another reason"; exit 1; fi
	@if NETLIST=$(ABORT_GATES_FINAL) tools/abort_offsets.sh build/grade133/source 1 +period_ns=7.5 +phase_error_ps=3750 \
	    > $(ABORT_OFFSETS_DIR)/selftest_gates/placement.log 2>&1; then \
	    cat $(ABORT_OFFSETS_DIR)/selftest_gates/placement.log; \
	    echo "selftest: FAIL, the bench passed the final netlist with every START half a clk period off its plan"; exit 1; \
	elif grep -q '^abort offsets: 0 of 70 offsets placed' $(ABORT_OFFSETS_DIR)/selftest_gates/placement.log; then \
	    grep '^abort offsets: 0 of 70' $(ABORT_OFFSETS_DIR)/selftest_gates/placement.log; \
	    echo "selftest: the bench fails on the final netlist when its aborts are not placed, as it must"; \
	else cat $(ABORT_OFFSETS_DIR)/selftest_gates/placement.log; echo "selftest: FAIL, the bench failed for another reason"; exit 1; fi
