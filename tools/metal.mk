# included by the top Makefile after spares.mk; the metal-only change of release 1.3 on release 1.2's routed
# database, through the spare cells already placed
#
# Releases 1.0 to 1.2 stay as they are. The change is a second set of patches in metal/, applied after eco/ to a
# copy in build/metal/source, synthesized on its own for sign-off's equivalence.

METAL_DIR = $(PROJECT_DIR)/build/metal
METAL_SOURCE = $(METAL_DIR)/source
METAL_SYNTH_DIR = $(METAL_DIR)/synth
METAL_PATCHES = $(ECO_PATCHES) $(sort $(wildcard $(PROJECT_DIR)/metal/*.patch))
METAL_RTL_FILES = $(patsubst $(PROJECT_DIR)/rtl/%,$(METAL_SOURCE)/rtl/%,$(RTL_FILES))
METAL_CONFIG := signoff/cabac_metal.toml

INPUTS_metal_source = $(RTL_FILES) $(wildcard $(PROJECT_DIR)/tb/*) $(PROJECT_DIR)/design.json $(METAL_PATCHES)
INPUTS_metal_synth = $(PROJECT_DIR)/tools/synth.tcl $(PROJECT_DIR)/constraints/cabac.sdc $(METAL_RTL_FILES)

.PHONY: metal-source metal-synth metal-bench

metal-source: $(METAL_SOURCE)/design.json
metal-synth: $(METAL_SYNTH_DIR)/cabac_top.v

# the twice-patched copy; its design file names the copy's RTL and bench, and the committed test data
$(METAL_SOURCE)/design.json: $(STAMPS)/metal/metal_source.sha
	rm -rf $(METAL_SOURCE) && mkdir -p $(METAL_SOURCE)
	cp -r $(PROJECT_DIR)/rtl $(PROJECT_DIR)/tb $(PROJECT_DIR)/design.json $(METAL_SOURCE)/
	for patch in $(METAL_PATCHES); do patch -s -p1 -d $(METAL_SOURCE) < $$patch || exit 1; done
	python3 -c 'import json, sys; path, prefix = sys.argv[1:]; design = json.load(open(path)); \
	    design["files"] = [prefix + name for name in design["files"]]; \
	    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	    open(path, "w").write(json.dumps(design, indent=2) + "\n")' $@ build/metal/source/

$(STAMPS)/metal/metal_synth.sha: $(METAL_SOURCE)/design.json

$(METAL_SYNTH_DIR)/cabac_top.v: $(STAMPS)/metal/metal_synth.sha
	rm -rf $(METAL_SYNTH_DIR) && mkdir -p $(METAL_SYNTH_DIR)
	env PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_OUT_DIR=$(METAL_SYNTH_DIR) NUM_CORES=$(NUM_CORES) DESIGN_NAME=cabac_top \
	    SYNTH_RTL_FILES="$(METAL_RTL_FILES)" SDC_FILE=$(PROJECT_DIR)/constraints/cabac.sdc \
	    timeout $(STAGE_TIMEOUT) gatesyn --run-record $(METAL_SYNTH_DIR)/synth.run.json \
	    $(PROJECT_DIR)/tools/synth.tcl > $(METAL_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(METAL_SYNTH_DIR)/synth.log; exit 1)

metal-bench: metal-source
	signoff run $(METAL_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/metal-bench
