.PHONY: grade133-assertion-proof grade133-assertion-proof-selftest

# decode-stage assertions of the grade, proved by k-induction on its thrice-patched copy
grade133-assertion-proof: grade133-source
	$(PROJECT_DIR)/formal/assertion_proof.sh proof

# two faulty copies must each give a counterexample
grade133-assertion-proof-selftest: grade133-source
	$(PROJECT_DIR)/formal/assertion_proof.sh selftest

# the draw's mutant c08, equal to the design on every reachable state of the sequencer step; the same proof without
# the invariant must find the difference
.PHONY: grade133-level-scan-proof
grade133-level-scan-proof: grade133-mutants-draw
	$(PROJECT_DIR)/formal/level_scan_proof.sh build/checks/mutants/draw build/checks/level_scan_proof
