# Build of czt_recon

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := synth

LANES ?= 3
BUILD := build

include tools/tools.mk

# kit views
KIT := $(PDK_ROOT)/sky130A/libs.ref
CELL_LIB_SLOW := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
TECH_LEF := $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef

# SRAM views for the flow, made at run time from the kit's
MACROS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
VIEWS := $(BUILD)/views
MACRO_LIBS := $(MACROS:%=$(VIEWS)/%.lib)
MACRO_LEFS := $(MACROS:%=$(VIEWS)/%.lef)
MACRO_HOLD_LIBS := $(MACROS:%=$(VIEWS)/hold/%.lib)

# sources, from design.json
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS := $(wildcard constraints/*.sdc constraints/*.tcl)

# synthesis
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/czt_recon.v

.PHONY: macro_views synth equiv bench sim reset_random model early checks route_check signoff ci clean

macro_views: $(MACRO_LIBS) $(MACRO_LEFS) $(MACRO_HOLD_LIBS)

$(MACRO_LIBS) $(MACRO_LEFS) &: scripts/macro_views.py
	python3 scripts/macro_views.py --pdk-root $(PDK_ROOT) --out $(VIEWS) $(MACROS)

# Hold views for the ECO stage only, in a folder of their own so that no earlier stage reads them
$(MACRO_HOLD_LIBS) &: $(MACRO_LIBS) scripts/sram_hold_views.py
	python3 scripts/sram_hold_views.py --out $(VIEWS)/hold $(MACRO_LIBS)

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(CONSTRAINTS) $(SYNTH_SCRIPT) $(MACRO_LIBS) design.json
	mkdir -p $(SYNTH_DIR)
	printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/rtl.f
	$(SYNTH_CMD) out $(SYNTH_DIR) threads $(THREADS) lanes $(LANES) files $(SYNTH_DIR)/rtl.f \
	  sdc constraints/func.sdc cell_lib $(CELL_LIB_SLOW) macro_libs "$(MACRO_LIBS)" \
	  tech_lef $(TECH_LEF) 2>&1 | tee $(SYNTH_DIR)/synth.log

# layout, on the run-time SRAM views
LAYOUT_VIEWS := $(VIEWS)
LAYOUT_VIEW_FILES := $(MACRO_LIBS) $(MACRO_LEFS)
LAYOUT_HOLD_VIEW_FILES := $(MACRO_HOLD_LIBS)
include flow/layout.mk
include scripts/checks.mk
include eco/b1.mk
include flow/views.mk

# Prove the last netlist of the flow equal to the RTL. The routed netlist is taken if it exists,
# else the synthesized one, so that this target never starts the layout.
EQUIV_NETLIST ?= $(or $(wildcard $(LAYOUT_FINAL_NETLIST)),$(SYNTH_NETLIST))

equiv: $(SYNTH_NETLIST)
	mkdir -p $(BUILD)/eq
	THREADS=$(THREADS) EQUIV_WALL_SECONDS=$(EQUIV_WALL_SECONDS) $(EQUIV_CMD) $(EQUIV_NETLIST) \
	  $(SYNTH_DIR)/stages $(SYNTH_DIR)/rtl.f $(LANES) $(CELL_LIB_SLOW) "$(MACRO_LIBS)" $(BUILD)/eq \
	  2>&1 | tee $(BUILD)/eq/equiv.log

# testbench: every run in Verilator, and the first in the simulator
bench:
	python3 tools/bench.py --out $(BUILD)/testbench --simulator "$(SIM_CMD)" --threads $(THREADS)

sim:
	python3 tools/bench.py --out $(BUILD)/testbench --simulator "$(SIM_CMD)" --only simulator

# Random-start runs in the simulator, each reset at its minimum length. Sign-off's bench holds
# twelve runs at most, so these run here.
RESET_RANDOM_SEEDS := 1 2 3 4

reset_random:
	python3 tools/bench.py --out $(BUILD)/reset_random --simulator "$(SIM_CMD)" --random-start tb/random_start.txt \
	  --seeds "$(RESET_RANDOM_SEEDS)"

# test cases from the reference model
model:
	python3 model/gen_cases.py --out tests/cases

# sign-off
SIGNOFF_CONFIG := signoff/czt_recon.toml
CHECKS ?= lock,design,bench

# Early sign-off judges the placed layout, whose scan chains the exceptions name; the synthesized
# netlist has none yet.
EARLY_INPUT ?= $(LAYOUT_PLACED_DEF)

early: $(EARLY_INPUT)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT) --out $(BUILD)/signoff_early

checks:
	signoff run $(SIGNOFF_CONFIG) --only $(CHECKS) --out $(BUILD)/signoff_only

# Sign-off: the whole run of the command, then the project's own checks, for A0 and then for B1,
# and last the proof of the final netlist against the RTL, the longest of the own checks
# Give SIGNOFF_FLAGS=--record to renew runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff: gds
	$(MAKE) scan_sim xcheck reset_random
	verdict=0; signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/czt_recon || verdict=$$?; \
	  $(MAKE) layout_check scan_sim xcheck reset_random sram_capture clock_report CLOCK_STAGE=6_eco || verdict=1; \
	  $(MAKE) b1_signoff B1_A0_DIR=$(LAYOUT_DIR) || verdict=1; \
	  $(MAKE) equiv || verdict=1; \
	  exit $$verdict

# Judge the routed layout: illegal macros, unconnected supplies, unrouted nets, router
# violations, antennas and negative slack. Unconstrained endpoints and exceptions that match
# nothing are judged by the early run on the placed layout.
ROUTE_CHECKS := macros,grid,routing,antenna,slack

ROUTE_STAGE ?= 6_eco

route_check: $(LAYOUT_DIR)/$(ROUTE_STAGE).def
	signoff run $(SIGNOFF_CONFIG) -D stage=$(ROUTE_STAGE) --only $(ROUTE_CHECKS) --out $(BUILD)/signoff_route

# continuous integration
# CI judges the final database, after the ECO stage, and makes B1 on it and proves B1 equal to the
# patched RTL. The GDS and the checks that need it, the layer comparison among them, belong to
# make signoff.
ci:
	$(MAKE) checks CHECKS=lock,design,bench,mutants,coverage
	$(MAKE) reset_random
	$(MAKE) eco
	$(MAKE) layout_check
	$(MAKE) early
	$(MAKE) route_check
	$(MAKE) sram_capture
	$(MAKE) scan_sim xcheck
	$(MAKE) equiv
	$(MAKE) b1_layout b1_equiv

clean:
	rm -rf $(BUILD)/*
