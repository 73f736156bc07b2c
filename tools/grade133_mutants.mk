# included by the top Makefile after grade133.mk; the project's own mutant draw on the grade's copy at 7.5 ns, in
# place of the sign-off command's draw, which needs the run errors to pass

MUTANTS_DIR = build/checks/mutants
MUTANTS_SEED = 1
MUTANT_JOBS ?= 2
MUTANTS_SOURCE = build/grade133/source

.PHONY: grade133-mutants grade133-mutants-selftest grade133-mutants-draw

# the draw is redone on every call, so that it always follows the copy's RTL
grade133-mutants-draw: grade133-source
	@if [ ! -f $(MUTANTS_SOURCE)/design.json ]; then \
	    echo "mutants: FAIL, no $(MUTANTS_SOURCE)/design.json (make grade133-source writes it)"; exit 2; fi
	rm -rf $(MUTANTS_DIR)/draw
	python3 scripts/mutant_draw.py $(MUTANTS_SOURCE) $(MUTANTS_DIR)/draw --seed $(MUTANTS_SEED)

grade133-mutants: grade133-mutants-draw
	rm -rf $(MUTANTS_DIR)/grade133
	python3 tools/grade133_mutants.py --source $(MUTANTS_SOURCE) --draw $(MUTANTS_DIR)/draw \
	    --out $(MUTANTS_DIR)/grade133 --jobs $(MUTANT_JOBS) 2>&1 | tee $(MUTANTS_DIR)/grade133.log; \
	    exit $${PIPESTATUS[0]}

grade133-mutants-selftest: grade133-source
	@if [ ! -f $(MUTANTS_SOURCE)/design.json ]; then \
	    echo "mutants: FAIL, no $(MUTANTS_SOURCE)/design.json (make grade133-source writes it)"; exit 2; fi
	scripts/mutants_selftest.sh $(MUTANTS_SOURCE) $(MUTANTS_DIR)/selftest $(MUTANT_JOBS)

# runs written for the draw's survivors: they pass on the grade's copy at 7.5 ns and on release 1.3's at 8.333 ns,
# and each fails on the mutant it was written for (self-test, on the draw's netlists)
.PHONY: grade133-survivors grade133-survivors-selftest

grade133-survivors: grade133-source metal-source
	@status=0; \
	python3 tools/grade133_survivors.py --source build/grade133/source --period 7.5 || status=1; \
	python3 tools/grade133_survivors.py --source build/metal/source --period 8.333 || status=1; \
	exit $$status

grade133-survivors-selftest: grade133-mutants-draw
	python3 tools/grade133_survivors.py --selftest --draw $(MUTANTS_DIR)/draw --period 7.5
