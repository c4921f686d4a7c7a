# B1 stepping

B1_DIR ?= $(BUILD)/b1
B1_TREE := $(B1_DIR)/tree
B1_SYNTH_DIR ?= $(B1_DIR)/synth
B1_PATCHES := eco/b1_pairing.patch eco/b1_overflow.patch eco/b1_model.patch eco/b1_bench.patch
B1_RTL_FILES = $(RTL_FILES:%=$(B1_TREE)/%)

.PHONY: b1_tree b1_synth b1_cases b1_bench

b1_tree: $(B1_TREE)/design.json

# Copy the A0 RTL, bench and model, and patch the copies
$(B1_TREE)/design.json: design.json $(RTL_FILES) $(wildcard tb/* model/*.py) $(B1_PATCHES) eco/b1_design.py
	rm -rf $(B1_TREE)
	mkdir -p $(B1_TREE)
	cp -r rtl tb model $(B1_TREE)/
	for patch in $(B1_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --forward --no-backup-if-mismatch -d $(B1_TREE) < $$patch; \
	done
	python3 eco/b1_design.py design.json $@

# Synthesize the patched RTL as A0 is synthesized
b1_synth: $(B1_TREE)/design.json
	$(MAKE) synth SYNTH_DIR=$(B1_SYNTH_DIR) RTL_FILES="$(B1_RTL_FILES)"

# Write the test cases from the B1 model
b1_cases: $(B1_TREE)/design.json
	python3 $(B1_TREE)/model/gen_cases.py --b1 --out $(B1_TREE)/tests/cases

# Run the model tests and the patched testbench on the patched RTL
# The case files are written afresh here, so the check of stored case files against the model is
# left to A0.
b1_bench: b1_cases
	python3 -m pytest -q -k "not case_files" -p no:cacheprovider $(B1_TREE)/model/test_model.py
	cd $(B1_TREE) && BUILD_DIR=$(abspath $(B1_DIR)/bench) tb/run.sh
