# FLOW SETTINGS
FLOW_WORK ?= build/flow
PLATFORM_OUT ?= build/platform/asap7_7m
RESULTS = $(FLOW_WORK)/results/asap7/shiba_veu/base
REPORTS = $(FLOW_WORK)/reports/asap7/shiba_veu/base
LOGS = $(FLOW_WORK)/logs/asap7/shiba_veu/base

# The platform's config.mk overwrites DONT_USE_CELLS, so the list goes on the command line.
# DFFHQx4 has no scan twin; every flop must map to DFFHQN so that it can be swapped to SDFH.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(FLOW_WORK) PLATFORM_DIR=$(PLATFORM_OUT) DONT_USE_CELLS="$(DONT_USE)"

DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SOURCES = $(or $(VERILOG_FILES),$(filter-out rtl/macros/%,$(or $(DESIGN_FILES),$(wildcard rtl/*.sv))))
FLOORPLAN_INPUTS = flow/config.mk $(FLOW_WORK)/floorplan/floorplan.mk flow/scripts/scan_swap.tcl \
	flow/scripts/macro_placement.tcl flow/scripts/pdn.tcl

.PHONY: platform synth floorplan place cts route final gds place-check triage bench model lint mutants ci

# PLATFORM
platform: $(PLATFORM_OUT)/stack.txt

$(PLATFORM_OUT)/stack.txt: flow/stack/derive_platform.py
	python3 flow/stack/derive_platform.py --out $(PLATFORM_OUT)

# SYNTHESIS
synth: $(RESULTS)/1_synth.odb

$(RESULTS)/1_2_yosys.v: $(SOURCES) design.json constraints/func.sdc flow/config.mk $(PLATFORM_OUT)/stack.txt
	$(ORFS) do-yosys-canonicalize do-yosys

$(RESULTS)/1_synth.odb: $(RESULTS)/1_2_yosys.v
	$(ORFS) do-1_synth

# FLOORPLAN
floorplan: $(RESULTS)/2_floorplan.odb

$(FLOW_WORK)/floorplan/floorplan.mk: $(RESULTS)/1_synth.odb flow/floorplan.py
	python3 flow/floorplan.py --report $(REPORTS)/synth_stat.txt --platform $(PLATFORM_OUT) --out $(FLOW_WORK)/floorplan

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(FLOORPLAN_INPUTS)
	$(ORFS) do-floorplan

# PLACEMENT
place: $(RESULTS)/3_place.odb

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb flow/scripts/pin_placement.tcl flow/scripts/scan_stitch.tcl
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# CLOCK TREE, ROUTING AND FINISH
cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb flow/scripts/pre_cts.tcl flow/scripts/post_cts.tcl
	$(ORFS) do-cts

route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb
	$(ORFS) do-route

final: $(RESULTS)/6_final.odb

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb
	$(ORFS) do-finish

gds: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds

# CI CHECK THROUGH GLOBAL PLACEMENT
# Fails on an unconstrained endpoint, a constraint that names nothing, an illegal macro or
# an unconnected supply, then holds the placed design to sign-off's early checks and to the
# floorplan and scan targets.
flow_setting = $(lastword $(shell $(ORFS) print-$(1)))

place-check: $(RESULTS)/3_3_place_gp.odb
	rm -f $(LOGS)/place_check_*.log
	$(ORFS) run RUN_SCRIPT=flow/scripts/place_check.tcl RUN_LOG_NAME_STEM=place_check_func CHECK_MODE=func
	$(ORFS) run RUN_SCRIPT=flow/scripts/place_check.tcl RUN_LOG_NAME_STEM=place_check_shift CHECK_MODE=shift
	! grep -E "STA-[0-9]+\].* not found" $(LOGS)/place_check_func.log $(LOGS)/place_check_shift.log
	signoff run signoff/shiba_veu.toml --early $(RESULTS)/3_3_place_gp_legal.odb --out build/signoff-early
	python3 tools/check_floorplan.py $(RESULTS)/3_3_place_gp_legal.odb --chains $(RESULTS)/scan_chains.txt \
		--tech-lef $(call flow_setting,TECH_LEF) \
		--min-routing-layer $(call flow_setting,MIN_ROUTING_LAYER) \
		--max-routing-layer $(call flow_setting,MAX_ROUTING_LAYER)

# TIMING TRIAGE
# Worst setup paths of a stage's database at SS, grouped by start and end registers.
TRIAGE_STAGE ?= 3_place

triage: $(RESULTS)/$(TRIAGE_STAGE).odb
	$(ORFS) run RUN_SCRIPT=flow/scripts/report_paths.tcl RUN_LOG_NAME_STEM=triage_$(TRIAGE_STAGE) TRIAGE_STAGE=$(TRIAGE_STAGE)
	python3 tools/timing_triage.py $(REPORTS)/paths_$(TRIAGE_STAGE).rpt

# VERIFICATION
SIGNOFF_CONFIG = signoff/shiba_veu.toml
PYTHON = /usr/bin/python3

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module shiba_veu tb/lint.vlt $(SOURCES) rtl/macros/*.sv tb/ICGx1_ASAP7_75t_L.sv

model:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/tests

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff-bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-mutants

# CI
# Each step fails on its own; signoff exits 0 when every miss is listed in signoff/pending.
ci: lint model mutants place-check
