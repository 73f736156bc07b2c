.PHONY: grade133-assertion-proof grade133-assertion-proof-selftest

# decode-stage assertions of the grade, proved by k-induction on its thrice-patched copy
grade133-assertion-proof: grade133-source
	$(PROJECT_DIR)/formal/assertion_proof.sh proof

# two faulty copies must each give a counterexample
grade133-assertion-proof-selftest: grade133-source
	$(PROJECT_DIR)/formal/assertion_proof.sh selftest
