ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
BUILD ?= $(ROOT)/build/flow
NUM_CORES = 8
NTM_BUILD = $(BUILD)
export FLOW_HOME NUM_CORES NTM_BUILD
SHELL = /bin/bash

.PHONY: all
all: timing

ifneq ($(wildcard $(ROOT)/tb/tb.mk),)
include $(ROOT)/tb/tb.mk
endif

# SYNTHESIS
# The platform sets DONT_USE_CELLS itself, so the flow's list must come from the command line.
# DFFHQx4 has no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk \
	WORK_HOME=$(BUILD)/orfs \
	RESULTS_DIR=$(BUILD)/results \
	LOG_DIR=$(BUILD)/logs \
	REPORTS_DIR=$(BUILD)/reports \
	OBJECTS_DIR=$(BUILD)/objects \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	VERILOG_FILES="$(addprefix $(ROOT)/,$(RTL))"

RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(ROOT)/design.json'))['files']))")
SDC = $(wildcard $(ROOT)/constraints/*.sdc)

.PHONY: synth
synth: $(BUILD)/results/1_synth.v

$(BUILD)/results/1_synth.v: $(addprefix $(ROOT)/,$(RTL)) $(ROOT)/flow/config.mk $(SDC)
	mkdir -p $(BUILD)/logs
	$(ORFS) clean_synth
	$(ORFS) $(BUILD)/results/1_2_yosys.v
	cp $(BUILD)/results/1_2_yosys.v $@

# OWN STAGES
# Each stage reads the previous stage's database and writes its own, from the project's root.
STAGES = floorplan tapcell pdn scan global_place detail_place
OPENROAD = openroad -no_init -no_splash -exit

.PHONY: $(STAGES)
$(STAGES): %: $(BUILD)/%.odb

$(BUILD)/floorplan.odb: $(BUILD)/results/1_synth.v flow/floorplan.tcl flow/pins.tcl flow/setup.tcl $(SDC)
$(BUILD)/tapcell.odb: $(BUILD)/floorplan.odb flow/tapcell.tcl
$(BUILD)/pdn.odb: $(BUILD)/tapcell.odb flow/pdn.tcl
$(BUILD)/scan.odb: $(BUILD)/pdn.odb flow/scan.tcl
$(BUILD)/global_place.odb: $(BUILD)/scan.odb flow/global_place.tcl flow/pins.tcl
$(BUILD)/detail_place.odb: $(BUILD)/global_place.odb flow/detail_place.tcl

$(BUILD)/%.odb:
	mkdir -p $(BUILD)/logs
	cd $(ROOT) && start=$$SECONDS && $(OPENROAD) flow/$*.tcl 2>&1 | tee $(BUILD)/logs/$*.log; \
		status=$${PIPESTATUS[0]}; echo "stage $* took $$((SECONDS - start)) s" | tee -a $(BUILD)/logs/$*.log; test $$status -eq 0

# REPORTS AND CHECKS
.PHONY: timing
timing: $(BUILD)/detail_place.odb
	cd $(ROOT) && $(OPENROAD) flow/report_timing.tcl 2>&1 | tee $(BUILD)/logs/report_timing.log; test $${PIPESTATUS[0]} -eq 0

.PHONY: picture
picture: timing
	cd $(ROOT) && $(PYTHON_EXE) flow/layout_image.py $(BUILD)/reports/placement.txt runs/ntm_placed.png

.PHONY: check-floorplan
check-floorplan: $(BUILD)/global_place.odb
	cd $(ROOT) && $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on settings that break the specification's targets: here signals allowed up
# to M9 and the core sized for 60% utilization.
.PHONY: check-floorplan-broken
check-floorplan-broken: $(BUILD)/global_place.odb
	mkdir -p $(BUILD)/broken
	sed -e 's/^set signal_layers .*/set signal_layers M2-M9/' \
		-e 's/^set core_utilization .*/set core_utilization 0.60/' \
		flow/settings.tcl > $(BUILD)/broken/settings.tcl
	cd $(ROOT) && ! NTM_SETTINGS=$(BUILD)/broken/settings.tcl $(OPENROAD) scripts/check_floorplan.tcl

# CI runs synthesis through global placement, which stops on constraints that match nothing or leave
# endpoints open and on a supply that misses the grid, then the floorplan and scan check.
.PHONY: flow-ci
flow-ci: check-floorplan check-floorplan-broken

# The sign-off command's landing checks and its early run on the placed database close CI.
.PHONY: ci
ci: flow-ci
	cd $(ROOT) && signoff run signoff/ntm.toml --only lock,design,bench
	cd $(ROOT) && signoff run signoff/ntm.toml --early $(BUILD)/global_place.odb

.PHONY: clean-flow
clean-flow:
	rm -rf $(BUILD)
