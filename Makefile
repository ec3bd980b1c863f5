ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
BUILD ?= $(ROOT)/build/flow
NUM_CORES = 8
# The detailed router runs alone, and its memory (36 GB at 104,000 cells) leaves room for no other
# run beside it, so it takes all but one of the machine's 15 cores, also at a fixed count.
ROUTE_CORES = 14
NTM_BUILD = $(BUILD)
export FLOW_HOME NUM_CORES NTM_BUILD
SHELL = /bin/bash

# A stage that fails leaves no database behind that a later make could take as built.
.DELETE_ON_ERROR:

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
FLOW_SDC = constraints/flow.sdc constraints/clocks.sdc constraints/ports.sdc

# INPUT STAMPS
# Each stage depends on a hash of its inputs' names and contents, so a checkout or a touch that
# leaves them as they were rebuilds nothing. The stamp is rewritten only when the hash changes.
STAMPS = $(BUILD)/stamps
FLOW_COMMON = flow/setup.tcl flow/settings.tcl $(FLOW_SDC)
STAMP_synth = $(RTL) flow/config.mk $(FLOW_SDC)
STAMP_SETTINGS_synth = $(DONT_USE_CELLS)
STAMP_floorplan = flow/floorplan.tcl flow/pins.tcl $(FLOW_COMMON)
STAMP_tapcell = flow/tapcell.tcl $(FLOW_COMMON)
STAMP_pdn = flow/pdn.tcl $(FLOW_COMMON)
STAMP_scan = flow/scan.tcl $(FLOW_COMMON)
STAMP_global_place = flow/global_place.tcl flow/pins.tcl $(FLOW_COMMON)
STAMP_detail_place = flow/detail_place.tcl $(FLOW_COMMON)
STAMP_scan_stitch = flow/scan_stitch.tcl $(FLOW_COMMON)
STAMP_cts = flow/cts.tcl flow/clock_tune.tcl flow/clock_report.tcl $(FLOW_COMMON)
STAMP_global_route = flow/global_route.tcl flow/clock_report.tcl $(FLOW_COMMON)
STAMP_detail_route = flow/detail_route.tcl $(FLOW_COMMON)
STAMP_eco = flow/eco.tcl flow/eco_extract.tcl flow/eco_names.tcl flow/eco_hold.tcl flow/eco_slew.tcl flow/eco_ready.tcl flow/eco_clock.tcl flow/eco_route.tcl flow/eco_trim.tcl $(FLOW_COMMON)
STAMP_trim = flow/trim.tcl flow/eco_extract.tcl flow/eco_names.tcl flow/eco_hold.tcl flow/eco_slew.tcl flow/eco_route.tcl flow/eco_trim.tcl flow/trim_skew.tcl flow/trim_route.tcl $(FLOW_COMMON)
STAMP_swap = flow/swap.tcl flow/vt_swap.tcl flow/trim_skew.tcl flow/swap_extract.tcl flow/eco_names.tcl flow/eco_slew.tcl flow/eco_trim.tcl $(FLOW_COMMON)
STAMP_final = flow/final.tcl $(FLOW_COMMON)
STAMP_report = flow/report_timing.tcl $(FLOW_COMMON)
STAMP_gds = flow/gds.sh

$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(@D)
	@cd $(ROOT) && set -o pipefail && \
		hash=$$({ echo '$(STAMP_SETTINGS_$*)'; sha256sum $(STAMP_$*); } | sha256sum | cut -c1-64) && \
		if [ "$$hash" != "$$(cat $@ 2>/dev/null)" ]; then echo $$hash > $@; echo "inputs of $* changed"; fi

.PHONY: FORCE
FORCE:

.PHONY: synth
synth: $(BUILD)/results/1_synth.v

$(BUILD)/results/1_synth.v: $(STAMPS)/synth.sha256
	mkdir -p $(BUILD)/logs
	$(ORFS) clean_synth
	$(ORFS) $(BUILD)/results/1_2_yosys.v
	cp $(BUILD)/results/1_2_yosys.v $@

# OWN STAGES
# Each stage reads the previous stage's database and writes its own, from the project's root.
STAGES = floorplan tapcell pdn scan global_place detail_place scan_stitch cts global_route detail_route eco trim swap final
OPENROAD = openroad -no_init -no_splash -exit

.PHONY: $(STAGES)
$(STAGES): %: $(BUILD)/%.odb

$(BUILD)/floorplan.odb: $(BUILD)/results/1_synth.v $(STAMPS)/floorplan.sha256
$(BUILD)/tapcell.odb: $(BUILD)/floorplan.odb $(STAMPS)/tapcell.sha256
$(BUILD)/pdn.odb: $(BUILD)/tapcell.odb $(STAMPS)/pdn.sha256
$(BUILD)/scan.odb: $(BUILD)/pdn.odb $(STAMPS)/scan.sha256
$(BUILD)/global_place.odb: $(BUILD)/scan.odb $(STAMPS)/global_place.sha256
$(BUILD)/detail_place.odb: $(BUILD)/global_place.odb $(STAMPS)/detail_place.sha256
$(BUILD)/scan_stitch.odb: $(BUILD)/detail_place.odb $(STAMPS)/scan_stitch.sha256
$(BUILD)/cts.odb: $(BUILD)/scan_stitch.odb $(STAMPS)/cts.sha256
$(BUILD)/global_route.odb: $(BUILD)/cts.odb $(STAMPS)/global_route.sha256
$(BUILD)/detail_route.odb: $(BUILD)/global_route.odb $(STAMPS)/detail_route.sha256
$(BUILD)/detail_route.odb: private NUM_CORES = $(ROUTE_CORES)
$(BUILD)/eco.odb: $(BUILD)/detail_route.odb $(STAMPS)/eco.sha256
	mkdir -p $(BUILD)/logs
	cd $(ROOT) && $(OPENROAD) flow/eco_extract.tcl 2>&1 | tee $(BUILD)/logs/eco_extract.log; test $${PIPESTATUS[0]} -eq 0
	cd $(ROOT) && start=$$SECONDS && $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD)/logs/eco.log; \
		status=$${PIPESTATUS[0]}; echo "stage eco took $$((SECONDS - start)) s" | tee -a $(BUILD)/logs/eco.log; test $$status -eq 0
$(BUILD)/eco.odb: private NUM_CORES = $(ROUTE_CORES)
$(BUILD)/trim.odb: $(BUILD)/eco.odb $(STAMPS)/trim.sha256
	mkdir -p $(BUILD)/logs
	cd $(ROOT) && NTM_EXTRACT_STAGE=eco $(OPENROAD) flow/eco_extract.tcl 2>&1 | tee $(BUILD)/logs/trim_extract.log; test $${PIPESTATUS[0]} -eq 0
	cd $(ROOT) && start=$$SECONDS && $(OPENROAD) flow/trim.tcl 2>&1 | tee $(BUILD)/logs/trim.log; \
		status=$${PIPESTATUS[0]}; echo "stage trim took $$((SECONDS - start)) s" | tee -a $(BUILD)/logs/trim.log; test $$status -eq 0
$(BUILD)/trim.odb: private NUM_CORES = $(ROUTE_CORES)
$(BUILD)/swap.odb: $(BUILD)/trim.odb $(STAMPS)/swap.sha256
	mkdir -p $(BUILD)/logs
	cd $(ROOT) && $(OPENROAD) flow/swap_extract.tcl 2>&1 | tee $(BUILD)/logs/swap_extract.log; test $${PIPESTATUS[0]} -eq 0
	cd $(ROOT) && start=$$SECONDS && $(OPENROAD) flow/swap.tcl 2>&1 | tee $(BUILD)/logs/swap.log; \
		status=$${PIPESTATUS[0]}; echo "stage swap took $$((SECONDS - start)) s" | tee -a $(BUILD)/logs/swap.log; test $$status -eq 0
$(BUILD)/final.odb: $(BUILD)/swap.odb $(STAMPS)/final.sha256

$(BUILD)/%.odb:
	mkdir -p $(BUILD)/logs
	cd $(ROOT) && start=$$SECONDS && $(OPENROAD) flow/$*.tcl 2>&1 | tee $(BUILD)/logs/$*.log; \
		status=$${PIPESTATUS[0]}; echo "stage $* took $$((SECONDS - start)) s" | tee -a $(BUILD)/logs/$*.log; test $$status -eq 0

# GDS
.PHONY: gds
gds: $(BUILD)/final.gds

$(BUILD)/final.gds: $(BUILD)/final.odb $(STAMPS)/gds.sha256
	cd $(ROOT) && flow/gds.sh $(BUILD) 2>&1 | tee $(BUILD)/logs/gds.log; test $${PIPESTATUS[0]} -eq 0

# SUPPLY FEED POINTS
# The bump plan's feed points follow the M9 straps, so they are generated from the power grid.
.PHONY: sources
sources: $(BUILD)/pdn.odb
	cd $(ROOT) && NTM_ODB=$< $(OPENROAD) scripts/bump_sources.tcl

# REPORTS AND CHECKS
# The slow-corner report writes the placement outline last, so that file stands for all of it.
.PHONY: timing
timing: $(BUILD)/reports/placement.txt

$(BUILD)/reports/placement.txt: $(BUILD)/detail_place.odb $(STAMPS)/report.sha256
	rm -f $@
	cd $(ROOT) && $(OPENROAD) flow/report_timing.tcl 2>&1 | tee $(BUILD)/logs/report_timing.log; test $${PIPESTATUS[0]} -eq 0

.PHONY: picture
picture: $(BUILD)/reports/placement.txt
	cd $(ROOT) && $(PYTHON_EXE) flow/layout_image.py $< runs/ntm_placed.png

# The routed picture is drawn from the DEF that the final stage writes beside its database. Its
# title line names the run and the flow's commit, which are given on the command line
# (make routed-picture RUN=6 FLOW=d174f22).
.PHONY: routed-picture
routed-picture: $(BUILD)/final.odb
	test -n "$(RUN)" && test -n "$(FLOW)"
	cd $(ROOT) && $(PYTHON_EXE) flow/routed_image.py $(BUILD)/final.def runs/ntm_routed.png \
		--title "Run $(RUN), final database of flow $(FLOW)"

# A tree-stage database (PROBE_ODB) routed globally without repair, and its clock tree report on
# global-route parasitics (reports/clock_tree_probe.txt), for judging a change to the tree stage
# before the global-route stage's repair.
PROBE_ODB ?= $(BUILD)/cts.odb
.PHONY: tree-probe
tree-probe: $(PROBE_ODB)
	cd $(ROOT) && NTM_PROBE_DB=$(PROBE_ODB) $(OPENROAD) flow/tree_probe.tcl 2>&1 | tee $(BUILD)/logs/tree_probe.log; \
		test $${PIPESTATUS[0]} -eq 0

.PHONY: check-floorplan
check-floorplan: $(BUILD)/global_place.odb
	cd $(ROOT) && $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on settings that break the specification's targets: here signals allowed up
# to M9 and the core sized for 60% utilization. It passes only when both are named, so a crash of
# the check does not count as the expected failure.
.PHONY: check-floorplan-broken
check-floorplan-broken: $(BUILD)/global_place.odb
	mkdir -p $(BUILD)/broken
	sed -e 's/^set signal_layers .*/set signal_layers M2-M9/' \
		-e 's/^set core_utilization .*/set core_utilization 0.60/' \
		flow/settings.tcl > $(BUILD)/broken/settings.tcl
	cd $(ROOT) && NTM_SETTINGS=$(BUILD)/broken/settings.tcl $(OPENROAD) scripts/check_floorplan.tcl \
		> $(BUILD)/broken/check.log 2>&1; status=$$?; cat $(BUILD)/broken/check.log; \
		test $$status -eq 1 && grep -q '^FAIL settings_signal_layers' $(BUILD)/broken/check.log && \
		grep -q '^FAIL settings_utilization' $(BUILD)/broken/check.log

# PROJECT CHECKS
# Checks that the sign-off command does not make. Each prints PASS or FAIL with its key and exits
# non-zero on a miss. The loop report reads the parasitics of the last full sign-off run.
CHECKS = $(ROOT)/build/checks
CHECK_ODB ?= $(BUILD)/final.odb
START_ODB ?= $(BUILD)/scan.odb
SIGNOFF_OUT ?= $(ROOT)/build/signoff/ntm
SPEF_SLOW ?= $(SIGNOFF_OUT)/parasitics/SS.spef
SPEF_FAST ?= $(SIGNOFF_OUT)/parasitics/FF.spef

.PHONY: four-state slvt-share start-utilization forwarding-loop scan-sim scan-sim-broken scan-sim-enable-broken
.PHONY: project-checks checks-broken swap-guard-broken
four-state:
	cd $(ROOT) && python3 scripts/four_state.py --odb $(CHECK_ODB) --out $(CHECKS)/four_state
	cd $(ROOT) && python3 scripts/four_state.py --rtl --out $(CHECKS)/four_state_rtl

slvt-share:
	cd $(ROOT) && python3 scripts/slvt_share.py $(CHECK_ODB)

start-utilization:
	cd $(ROOT) && python3 scripts/start_utilization.py $(START_ODB)

forwarding-loop:
	cd $(ROOT) && python3 scripts/forwarding_loop.py $(CHECK_ODB) \
		$(if $(SPEF_SLOW),--spef-slow $(SPEF_SLOW)) $(if $(SPEF_FAST),--spef-fast $(SPEF_FAST)) \
		--report $(CHECKS)/forwarding_loop.txt

# The scan chains are read from reports/scan_chains.txt beside the database.
SCAN_ODB ?= $(CHECK_ODB)
scan-sim:
	cd $(ROOT) && python3 scripts/scan_shift.py $(SCAN_ODB)

# Chain 7 is cut halfway in a copy of the netlist; the check passes only if chain 7 alone fails.
scan-sim-broken:
	cd $(ROOT) && python3 scripts/scan_shift.py $(SCAN_ODB) --break-chain 7

# scan_en is low for 4 cycles between the two loads, under the 11 clk and 5 aclk cycles of the flow
# constraints' multicycle. Every chain must still shift, and the check must fail on scan_en alone.
scan-sim-enable-broken:
	mkdir -p $(CHECKS)/broken
	cd $(ROOT) && python3 scripts/scan_shift.py $(SCAN_ODB) --capture-cycles 4 > $(CHECKS)/broken/scan_enable.log 2>&1; \
		status=$$?; cat $(CHECKS)/broken/scan_enable.log; test $$status -eq 1 && \
		grep -q '^FAIL scan_shift scan_en held under 11 clk or 5 aclk cycles after 1 of 3 changes' $(CHECKS)/broken/scan_enable.log && \
		! grep -q '^FAIL scan_shift chains' $(CHECKS)/broken/scan_enable.log

# The swap stage's guard (flow/vt_swap.tcl) must stop on a resized, moved or added cell and on a net
# without its wire, each made in memory on the final database.
swap-guard-broken:
	cd $(ROOT) && NTM_ODB=$(CHECK_ODB) $(OPENROAD) scripts/swap_guard_broken.tcl

# Every check runs, and the target fails if any of them missed.
project-checks:
	@failed=""; \
	for check in four-state slvt-share start-utilization forwarding-loop scan-sim; do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "project checks missed:$$failed"; exit 1; fi

# Each check must fail on a bad input: the s_axi_awready register without its reset, an SLVT bar
# of 1%, a utilization target of 60% and a multicycle exception on the plate loop; and the swap
# stage's guard on forbidden edits.
checks-broken: scan-sim-broken scan-sim-enable-broken swap-guard-broken
	mkdir -p $(CHECKS)/broken
	cd $(ROOT) && python3 scripts/four_state.py --odb $(CHECK_ODB) --out $(CHECKS)/broken/four_state \
		--drop-reset s_axi_awready > $(CHECKS)/broken/four_state.log 2>&1; status=$$?; \
		cat $(CHECKS)/broken/four_state.log; test $$status -eq 1 && \
		grep -q '^FAIL four_state_reset .*unknown on s_axi_awready$$' $(CHECKS)/broken/four_state.log
	cd $(ROOT) && python3 scripts/slvt_share.py $(CHECK_ODB) --max-pct 1 > $(CHECKS)/broken/slvt_share.log 2>&1; \
		status=$$?; cat $(CHECKS)/broken/slvt_share.log; test $$status -eq 1 && \
		grep -q '^FAIL slvt_share .*SLVT share above the bar$$' $(CHECKS)/broken/slvt_share.log
	cd $(ROOT) && python3 scripts/start_utilization.py $(START_ODB) --target-pct 60 > $(CHECKS)/broken/start_utilization.log 2>&1; \
		status=$$?; cat $(CHECKS)/broken/start_utilization.log; test $$status -eq 1 && \
		grep -q '^FAIL start_utilization .*utilization off the target$$' $(CHECKS)/broken/start_utilization.log
	printf '%s\n' 'source constraints/func.sdc' \
		'set_multicycle_path -setup 2 -from [get_cells u_plate_acc/sum_result*] -to [get_cells u_plate_acc/sum_result*]' \
		'set_multicycle_path -hold 1 -from [get_cells u_plate_acc/sum_result*] -to [get_cells u_plate_acc/sum_result*]' \
		> $(CHECKS)/broken/multicycle.sdc
	cd $(ROOT) && python3 scripts/forwarding_loop.py $(CHECK_ODB) --sdc $(CHECKS)/broken/multicycle.sdc \
		--report $(CHECKS)/broken/forwarding_loop.txt > $(CHECKS)/broken/forwarding_loop.log 2>&1; \
		status=$$?; cat $(CHECKS)/broken/forwarding_loop.log; test $$status -eq 1 && \
		grep -q '^FAIL forwarding_loop_slow .*not captured one period after launch$$' $(CHECKS)/broken/forwarding_loop.log

# The static drop map of VDD and VSS from the sign-off run's ir check, at the typical corner's 0.7 V.
.PHONY: drop-map
drop-map:
	cd $(ROOT) && $(PYTHON_EXE) scripts/drop_map.py $(SIGNOFF_OUT)/ir/VDD.voltage.csv 0.7 runs/ntm_ir_vdd.png
	cd $(ROOT) && $(PYTHON_EXE) scripts/drop_map.py $(SIGNOFF_OUT)/ir/VSS.voltage.csv 0.7 runs/ntm_ir_vss.png --ground

# HAND-OFF VIEWS
# Abstract, Liberty at SS, TT and FF, netlist, GDS, SPEF and the SDC of each mode, each read back
# once. VIEWS_FROM may name another flow folder, whose final database is then only read.
VIEWS ?= $(ROOT)/build/views
VIEWS_FROM ?= $(BUILD)

.PHONY: views
views: $(VIEWS_FROM)/final.gds
	mkdir -p $(VIEWS)
	cd $(ROOT) && flow/views.sh $(VIEWS_FROM) $(SIGNOFF_OUT)/parasitics $(VIEWS) 2>&1 | tee $(VIEWS)/views.log; \
		test $${PIPESTATUS[0]} -eq 0

# SIGN-OFF
# From a clean checkout: the flow to GDS, the hand-off views (which sign-off compares with the
# committed ones), the full sign-off run, then the project's own checks.
.PHONY: signoff
signoff: $(BUILD)/final.gds
	$(MAKE) --no-print-directory views; status=$$?; \
		cd $(ROOT) && signoff run signoff/ntm.toml -D build=$(patsubst $(ROOT)/%,%,$(BUILD)) -j $(NUM_CORES) || status=1; \
		$(MAKE) --no-print-directory project-checks checks-broken || status=1; exit $$status

# CONTINUOUS INTEGRATION
# The sign-off command's function checks run beside the flow through global placement, which stops
# on constraints that match nothing or leave endpoints open and on a supply that misses the grid.
# The floorplan and scan check and the early sign-off run on the placed database follow. The two
# sign-off runs write to their own folders (build/signoff/ntm and build/signoff/ntm.early).
.PHONY: ci ci-function ci-flow
ci:
	$(MAKE) --no-print-directory -j2 ci-function ci-flow
	$(MAKE) --no-print-directory check-floorplan check-floorplan-broken
	cd $(ROOT) && signoff run signoff/ntm.toml --early $(BUILD)/global_place.odb

ci-function:
	cd $(ROOT) && signoff run signoff/ntm.toml --only lock,design,bench,mutants,coverage -j 4

ci-flow: $(BUILD)/global_place.odb

.PHONY: clean-flow
clean-flow:
	rm -rf $(BUILD)
