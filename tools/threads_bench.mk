# included by the top Makefile after grade133.mk; the locked bench at three and five threads, on the grade's copy at
# 7.5 ns and on release 1.3's copy at its own 8.333 ns

THREADS_OUT = $(PROJECT_DIR)/build/checks/threads
THREADS_COUNTS = 3 5
THREADS_TESTS = workload unequal i_small p_small b_small multislice skip_runs reset_core reset_fabric reset_pulse \
                reset_table
THREADS_SEED = 1

.PHONY: grade133-threads grade133-threads-selftest

# every run goes ahead after a miss, and the target fails at the end if any run missed; the four pairs of copy and
# thread count run side by side, each on one core
grade133-threads: grade133-source metal-source
	@mkdir -p $(THREADS_OUT)
	@rm -f $(THREADS_OUT)/summary*.txt
	@for source in build/grade133/source:+period_ns=7.5 build/metal/source:; do \
	    IFS=: read dir period <<< "$$source"; \
	    for threads in $(THREADS_COUNTS); do \
	        summary=$(THREADS_OUT)/summary_$$(echo $$dir | tr / _)_$$threads.txt; \
	        for test in $(THREADS_TESTS); do \
	            $(PROJECT_DIR)/tools/threads_bench.sh $$dir $$threads $$test $(THREADS_SEED) $$period >> $$summary; \
	        done & \
	    done; \
	done; wait
	@cat $(THREADS_OUT)/summary_*.txt > $(THREADS_OUT)/summary.txt; grep -E '^threads_bench: ' $(THREADS_OUT)/summary.txt
	@passed=$$(grep -c '^threads_bench: PASS' $(THREADS_OUT)/summary.txt); \
	    failed=$$(grep -c '^threads_bench: FAIL' $(THREADS_OUT)/summary.txt); \
	    echo "grade133-threads: $$passed passed, $$failed failed"; \
	    [ $$failed = 0 ] && [ $$passed = $$((2 * $(words $(THREADS_COUNTS)) * $(words $(THREADS_TESTS)))) ]

# Faults that only show at three or five threads, each in its own copy of the grade's RTL: the idle slot loads
# thread 0's activity (three threads), and the read stage takes slot 4 for a slot without a thread (five). Each
# must fail on an assertion, and the first must still pass at four threads. A wrong expected word of thread 4
# on the unchanged RTL must fail the compare.
THREADS_MUTANT_idle_slot = s/^\(            decode_active <= active_next_padded\[read_owner\]\) & read_in_range;$$/\1;/
THREADS_MUTANT_fifth_slot = s/^\(    wire       read_in_range = (read_thread < \)NUM_THREADS);$$/\14);/

$(THREADS_OUT)/mutant_%/design.json: $(PROJECT_DIR)/tools/threads_bench.mk \
        $(PROJECT_DIR)/build/grade133/source/rtl/syntax_sequencer.v
	rm -rf $(dir $@) && mkdir -p $(dir $@)
	cp -r $(PROJECT_DIR)/build/grade133/source/rtl $(dir $@)rtl
	sed -i '$(THREADS_MUTANT_$*)' $(dir $@)rtl/syntax_sequencer.v
	@changed=$$(diff $(PROJECT_DIR)/build/grade133/source/rtl/syntax_sequencer.v $(dir $@)rtl/syntax_sequencer.v \
	    | grep -c '^>'); \
	    [ "$$changed" = 1 ] || { echo "grade133-threads-selftest: FAIL (mutant $* changed $$changed lines)"; exit 1; }
	sed 's#build/grade133/source/rtl/#build/checks/threads/mutant_$*/rtl/#' $(PROJECT_DIR)/build/grade133/source/design.json > $@

grade133-threads-selftest: grade133-source $(THREADS_OUT)/mutant_idle_slot/design.json $(THREADS_OUT)/mutant_fifth_slot/design.json
	@fault() { \
	    log=$(THREADS_OUT)/$$1/run.log; pattern=$$2; shift 2; \
	    if "$$@" > /dev/null; then echo "grade133-threads-selftest: FAIL ($$* passed with its fault)"; return 1; fi; \
	    if ! grep -q "$$pattern" $$log; then \
	        echo "grade133-threads-selftest: FAIL ($$* failed, but not with '$$pattern')"; return 1; fi; \
	    echo "fault seen: $$*"; grep -m1 "$$pattern" $$log; \
	}; \
	fault build_checks_threads_mutant_idle_slot_threads3_i_small_seed1_clk7.5 'syntax_sequencer.v.*assert' \
	    $(PROJECT_DIR)/tools/threads_bench.sh build/checks/threads/mutant_idle_slot 3 i_small 1 +period_ns=7.5 \
	    || exit 1; \
	fault build_checks_threads_mutant_fifth_slot_threads5_i_small_seed1_clk7.5 'syntax_sequencer.v.*assert' \
	    $(PROJECT_DIR)/tools/threads_bench.sh build/checks/threads/mutant_fifth_slot 5 i_small 1 +period_ns=7.5 \
	    || exit 1; \
	fault build_grade133_source_threads5_i_small_seed1_clk7.5_corrupt4 'case i_small thread 4 slice 0 word 0 ' \
	    env CORRUPT_THREAD=4 $(PROJECT_DIR)/tools/threads_bench.sh build/grade133/source 5 i_small 1 +period_ns=7.5 \
	    || exit 1; \
	$(PROJECT_DIR)/tools/threads_bench.sh build/checks/threads/mutant_idle_slot 4 i_small 1 +period_ns=7.5 \
	    || { echo "grade133-threads-selftest: FAIL (the idle-slot fault shows at four threads)"; exit 1; }; \
	echo "grade133-threads-selftest: PASS"
