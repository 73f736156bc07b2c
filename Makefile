# Brookite CABAC decoder: build, checks and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := ci

variant ?= base
CONFIG := signoff/cabac.toml
SIGNOFF_OUT := build/signoff

include tools/flow.mk

PLATFORM_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)

.PHONY: cases model-check bench mutants reset-check scan-check check-floorplan equivalence ci ci-flow signoff

# reference model and generated cases
cases:
	python3 model/gen_cases.py

model-check:
	python3 model/check.py

# testbench and mutants through the sign-off command
bench:
	signoff run $(CONFIG) -D variant=$(variant) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(CONFIG) -D variant=$(variant) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/mutants

# own checks
reset-check:
	tools/reset_x.sh

scan-check: place
	tools/scan_flush.sh $(variant)

check-floorplan: place
	env CHECK_DEF=$(RESULTS)/3_place.def CHECK_VARIANT=$(variant) CHECK_CONFIG=flow/config.mk \
	    CHECK_LEFS="$(PLATFORM_LEFS)" CHECK_POSITIONS=$(FLOW_BUILD)/positions \
	    timeout 20m openroad -no_init -exit scripts/check_floorplan.tcl > $(REPORTS)/check_floorplan.log 2>&1; \
	    status=$$?; grep -E "^(pass|FAIL|chain|note|floorplan check)" $(REPORTS)/check_floorplan.log; exit $$status

# the continuous-integration set: bench, mutants, both outlines placed and checked, equivalence, early checks
ci: model-check mutants reset-check
	rm -f $(FLOW_BUILD)/positions.*
	$(MAKE) ci-flow variant=reduced
	$(MAKE) ci-flow variant=base

ci-flow: place check-floorplan scan-check equivalence early

equivalence: place
	tools/equivalence.sh $(variant)
