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

.PHONY: all platform synth floorplan place cts route final gds eco place-check triage bench bench-64 model lint mutants ci FORCE

all: gds

# STAGE INPUTS
# A stage reruns when the content of its committed inputs changes, not their dates, so a
# fresh checkout over a kept build folder redoes only what changed. Each stamp holds the
# checksums of its inputs and is rewritten only when they differ.
STAMPS = $(FLOW_WORK)/stamps
STAGE_platform = flow/stack/derive_platform.py
STAGE_synth = $(SOURCES) constraints/func.sdc flow/config.mk
STAGE_floorplan = flow/floorplan.py flow/scripts/scan_swap.tcl flow/scripts/macro_placement.tcl flow/scripts/pdn.tcl
STAGE_place = flow/scripts/pin_placement.tcl flow/scripts/post_global_place.tcl flow/scripts/clock_gate_split.tcl \
	flow/scripts/scan_stitch.tcl flow/scripts/scan_enable_tree.tcl flow/scripts/host_fence.tcl \
	flow/scripts/spare_cells.tcl
STAGE_cts = flow/scripts/pre_cts.tcl flow/scripts/post_cts.tcl flow/scripts/set_rc.tcl \
	flow/scripts/port_registers.tcl flow/scripts/port_clock_balance.tcl

# Synthesis reads design.json's sources and clocks, so a change to its bench alone keeps the
# stamp.
DESIGN_KEYS = python3 -c 'import json; d = json.load(open("design.json")); d.pop("bench"); print(json.dumps(d, sort_keys=True))'

$(STAMPS)/%.sha: FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(STAGE_$*) > $@.new
	@if [ $* = synth ]; then $(DESIGN_KEYS) | sha256sum | sed 's/-$$/design.json without its bench/' >> $@.new; fi
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# PLATFORM
platform: $(PLATFORM_OUT)/stack.txt

$(PLATFORM_OUT)/stack.txt: $(STAMPS)/platform.sha
	python3 flow/stack/derive_platform.py --out $(PLATFORM_OUT)

# SYNTHESIS
synth: $(RESULTS)/1_synth.odb

$(RESULTS)/1_2_yosys.v: $(STAMPS)/synth.sha $(PLATFORM_OUT)/stack.txt
	$(ORFS) do-yosys-canonicalize do-yosys

$(RESULTS)/1_synth.odb: $(RESULTS)/1_2_yosys.v
	$(ORFS) do-1_synth

# FLOORPLAN
floorplan: $(RESULTS)/2_floorplan.odb

$(FLOW_WORK)/floorplan/floorplan.mk: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.sha
	python3 flow/floorplan.py --report $(REPORTS)/synth_stat.txt --platform $(PLATFORM_OUT) --out $(FLOW_WORK)/floorplan

$(RESULTS)/2_floorplan.odb: $(FLOW_WORK)/floorplan/floorplan.mk
	$(ORFS) do-floorplan

# PLACEMENT
place: $(RESULTS)/3_place.odb

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sha
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# CLOCK TREE, ROUTING AND FINISH
cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sha
	$(ORFS) do-cts

route: $(RESULTS)/5_route.odb

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb
	$(ORFS) do-5_1_grt

# Detailed routing repeats exactly only at one thread count; run r06 used 8.
ROUTE_CORES = 8

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

final: $(RESULTS)/6_final.odb

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb
	$(ORFS) do-finish

gds: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds

# ECO ON THE ROUTED DATABASE
# Repairs what the flow left on the routed block (slew, capacitance, fanout, clock leaf
# slew, hold) from its extracted wires and routes the touched nets again, as the flow
# variant eco. With nothing left it passes the database through unchanged. Sign-off
# reads this variant.
ECO_RESULTS = $(FLOW_WORK)/results/asap7/shiba_veu/eco
ECO_LOGS = $(FLOW_WORK)/logs/asap7/shiba_veu/eco
STAGE_eco = flow/scripts/eco.tcl flow/scripts/eco_route.tcl
ECO_CORES = 4
ECO_ORFS = $(ORFS) FLOW_VARIANT=eco NUM_CORES=$(ECO_CORES)

eco: $(ECO_RESULTS)/6_final.gds

# eco.tcl writes 6_1_fill directly when nothing is left, and 6_0_eco for routing otherwise.
# A route attempt that stops with DRT-1231 is repeated, up to eight attempts. Run r22 needed four.
$(ECO_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.odb $(STAMPS)/eco.sha
	rm -f $(ECO_RESULTS)/6_0_eco.odb $(ECO_RESULTS)/6_0_eco_no_access.txt $@
	$(ECO_ORFS) run RUN_SCRIPT=flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	for attempt in 1 2 3 4 5 6 7 8; do test -f $@ && break; \
		$(ECO_ORFS) run RUN_SCRIPT=flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route_$$attempt || \
		grep -q "DRT-1231" $(ECO_LOGS)/6_0_eco_route_$$attempt.log || exit 1; done; test -f $@

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_report
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ECO_ORFS) do-gds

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

SIGNOFF_JOBS ?= 8

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff-bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff-mutants

# The sign-off bench runs the design at its default NUM_TAGS. This builds the same bench
# with Verilator at 64, the top of the specification's range, and runs every run.
BENCH_JOBS = 4

bench-64:
	python3 tools/bench_tags.py --num-tags 64 --jobs $(BENCH_JOBS) --out build/bench-64 --pending-key bench_64

# BLOCK REPORTS
# Own checks of the targets that sign-off does not measure, on the signed-off ECO database
# unless REPORT_VARIANT or REPORT_STAGE names another.
REPORT_STAGE ?= 6_final
REPORT_VARIANT ?= eco
REPORT_RESULTS = $(FLOW_WORK)/results/asap7/shiba_veu/$(REPORT_VARIANT)
REPORT_ORFS = $(ORFS) FLOW_VARIANT=$(REPORT_VARIANT)
SCANCHECK = build/scancheck

.PHONY: block-report clock-report track-share scan-shift reset-x-check gate-reset-check own-checks

block-report: $(REPORT_RESULTS)/$(REPORT_STAGE).odb
	$(REPORT_ORFS) run RUN_SCRIPT=flow/scripts/block_report.tcl RUN_LOG_NAME_STEM=block_report_$(REPORT_STAGE) \
		REPORT_STAGE=$(REPORT_STAGE) SLVT_LIMIT=28

clock-report: $(REPORT_RESULTS)/$(REPORT_STAGE).odb
	$(REPORT_ORFS) run RUN_SCRIPT=flow/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_$(REPORT_STAGE)_slow \
		REPORT_STAGE=$(REPORT_STAGE) CORNERS=slow PORT_SKEW_LIMIT=30
	$(REPORT_ORFS) run RUN_SCRIPT=flow/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_$(REPORT_STAGE)_fast \
		REPORT_STAGE=$(REPORT_STAGE) CORNERS=fast PORT_SKEW_LIMIT=30

# The report is written first and shown after, so that the check's own status decides.
track-share: $(REPORT_RESULTS)/$(REPORT_STAGE).odb
	python3 tools/track_share.py $< > $(REPORTS)/track_share.txt; status=$$?; cat $(REPORTS)/track_share.txt; exit $$status

scan-shift: $(REPORT_RESULTS)/$(REPORT_STAGE).odb
	mkdir -p $(SCANCHECK)
	SCAN_DATABASE=$< SCAN_NETLIST=$(SCANCHECK)/$(REPORT_STAGE).v openroad -no_splash -exit tools/scan_shift_netlist.tcl
	python3 tools/scan_shift.py $(SCANCHECK)/$(REPORT_STAGE).v $(RESULTS)/scan_chains.json --work $(SCANCHECK)

# Four-state simulation of the final netlist from three start states of the reset
# controller, and a proof over all of them that its registers are known when each pin rises.
reset-x-check: $(REPORT_RESULTS)/6_final.odb
	python3 tools/reset_x_check.py $(REPORT_RESULTS)/6_final.v --work build/resetcheck --jobs 2

# Four-state simulation of the RTL from an unknown start, in which the clock-gated scoreboard
# must be known after the power-up reset and after the core reset alone. It needs no flow build.
GATE_RESET_DIR = build/gate-reset-check

gate-reset-check:
	mkdir -p $(GATE_RESET_DIR)
	iverilog -g2012 -s gate_reset_check -o $(GATE_RESET_DIR)/sim tb/gate_reset_check.sv $(SOURCES) \
		rtl/macros/*.sv tb/ICGx1_ASAP7_75t_L.sv
	vvp -n $(GATE_RESET_DIR)/sim

# Every check runs, and the target fails at the end if any of them failed.
OWN_CHECKS = scan-shift reset-x-check gate-reset-check block-report clock-report track-share

own-checks:
	@failed=""; for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks passed"

# HAND-OFF VIEWS
# Written from the database that signs off, the ECO variant (VIEW_VARIANT=base for the flow's own).
# Each timing model comes from a session that loads only its own corner. The small views
# that chip integration reads are committed in views/. make views-update copies them there,
# and sign-off's rebuilt check holds the committed copies equal to the ones just built.
VIEW_VARIANT ?= eco
VIEW_RESULTS = $(FLOW_WORK)/results/asap7/shiba_veu/$(VIEW_VARIANT)
VIEW_DIR = $(FLOW_WORK)/views
VIEW_RUN = $(ORFS) FLOW_VARIANT=$(VIEW_VARIANT) run RUN_SCRIPT=flow/scripts/write_views.tcl
FUNC_CORNERS = slow typical fast
SHIFT_CORNERS = slow fast
HANDOFF_VIEWS = shiba_veu.lef shiba_veu_func_SS.lib shiba_veu_func_TT.lib shiba_veu_func_FF.lib \
	shiba_veu_shift_SS.lib shiba_veu_shift_FF.lib shiba_veu_func.sdc shiba_veu_shift.sdc track_share.txt

.PHONY: views views-update views-compare feed-spacing

views: $(VIEW_RESULTS)/6_final.gds
	rm -rf $(VIEW_DIR)
	$(VIEW_RUN) RUN_LOG_NAME_STEM=views_parasitics VIEW_STEP=parasitics
	$(VIEW_RUN) RUN_LOG_NAME_STEM=views_func VIEW_STEP=constraints VIEW_MODE=func
	$(VIEW_RUN) RUN_LOG_NAME_STEM=views_shift VIEW_STEP=constraints VIEW_MODE=shift
	for corner in $(FUNC_CORNERS); do \
		$(VIEW_RUN) RUN_LOG_NAME_STEM=views_func_$$corner VIEW_STEP=model VIEW_MODE=func VIEW_CORNER=$$corner || exit 1; \
	done
	for corner in $(SHIFT_CORNERS); do \
		$(VIEW_RUN) RUN_LOG_NAME_STEM=views_shift_$$corner VIEW_STEP=model VIEW_MODE=shift VIEW_CORNER=$$corner || exit 1; \
	done
	python3 flow/scripts/model_limits.py $(VIEW_DIR)/shiba_veu_*.lib
	cp $(VIEW_RESULTS)/6_final.gds $(VIEW_DIR)/shiba_veu.gds
	{ echo "Generated by make views (tools/track_share.py) from $(VIEW_RESULTS)/6_final.odb. Do not edit."; \
		python3 tools/track_share.py $(VIEW_RESULTS)/6_final.odb; } > $(VIEW_DIR)/track_share.txt
	ls -l $(VIEW_DIR)

views-update:
	mkdir -p views
	cp $(addprefix $(VIEW_DIR)/,$(HANDOFF_VIEWS)) views/

# Each model read back in OpenSTA against the netlist and its wires, at the port registers.
views-compare:
	for corner in $(FUNC_CORNERS); do \
		$(ORFS) FLOW_VARIANT=$(VIEW_VARIANT) run RUN_SCRIPT=tools/compare_model.tcl \
			RUN_LOG_NAME_STEM=views_compare_$$corner VIEW_CORNER=$$corner || exit 1; \
	done

# Static drop of the block against the spacing of the feed points on its M7 straps, on the
# parasitics that make views wrote. The two nets are solved side by side, two threads each.
FEED_RUN = $(ORFS) FLOW_VARIANT=$(VIEW_VARIANT) NUM_CORES=2 run RUN_SCRIPT=tools/feed_spacing.tcl

feed-spacing:
	$(FEED_RUN) RUN_LOG_NAME_STEM=feed_spacing_VDD FEED_NET=VDD > /dev/null & vdd=$$!; \
	$(FEED_RUN) RUN_LOG_NAME_STEM=feed_spacing_VSS FEED_NET=VSS > /dev/null; vss=$$?; \
	wait $$vdd && [ $$vss -eq 0 ]
	cat $(FLOW_WORK)/feed_spacing/VDD.txt $(FLOW_WORK)/feed_spacing/VSS.txt

# LAYOUT PICTURE
# Macros, standard cells coloured by their top-level unit, the M6 and M7 straps and the pins
# of one database (REPORT_VARIANT and REPORT_STAGE as for the block reports), drawn off screen
# by the OpenROAD GUI. The target reads the database and never builds it, so FLOW_WORK may
# name another build's folder. Its log and the image go to build/picture only.
PICTURE_DIR = build/picture
PICTURE ?= $(PICTURE_DIR)/layout_$(REPORT_VARIANT)_$(REPORT_STAGE).png
PICTURE_RUN = $(REPORT_ORFS) NUM_CORES=2 LOG_DIR=$(abspath $(PICTURE_DIR)) REPORTS_DIR=$(abspath $(PICTURE_DIR)) \
	OBJECTS_DIR=$(abspath $(PICTURE_DIR)) run RUN_SCRIPT=flow/scripts/picture.tcl

.PHONY: picture

picture:
	test -f $(REPORT_RESULTS)/$(REPORT_STAGE).odb
	mkdir -p $(PICTURE_DIR) $(dir $(PICTURE))
	rm -f $(PICTURE)
	$(PICTURE_RUN) RUN_LOG_NAME_STEM=picture_$(REPORT_VARIANT)_$(REPORT_STAGE) REPORT_STAGE=$(REPORT_STAGE) \
		PICTURE=$(abspath $(PICTURE))
	test -s $(PICTURE)

# SIGN-OFF
# Builds through the ECO stage to GDS and the hand-off views from it, then runs sign-off in
# full and the own checks on the ECO variant. Both always run.
.PHONY: signoff

signoff: $(ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory views
	@status=0; signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record --out build/signoff || status=1; \
	$(MAKE) --no-print-directory own-checks REPORT_VARIANT=eco || status=1; exit $$status

# STACK CHECK
# The derived platform may differ from the installed kit only by the removed layers. A
# planted change to a kept layer must fail with the message that its case file names.
STACK_CASE = tests/cases/stack_m7_pitch.sed
STACK_BAD = build/stack-check/asap7_7m_bad

.PHONY: stack-check

stack-check: $(PLATFORM_OUT)/stack.txt
	python3 flow/stack/check_stack.py --platform $(PLATFORM_OUT)
	rm -rf $(STACK_BAD)
	mkdir -p $(dir $(STACK_BAD))
	cp -a $(PLATFORM_OUT) $(STACK_BAD)
	sed -i -f $(STACK_CASE) $(STACK_BAD)/lef/asap7_tech_1x_201209.lef
	! python3 flow/stack/check_stack.py --platform $(STACK_BAD) > $(STACK_BAD).log
	cat $(STACK_BAD).log
	grep -qF "$$(sed -n 's/^#   //p' $(STACK_CASE))" $(STACK_BAD).log

# PLANTED FAULTS IN THE OWN CHECKS
# Each own check runs on its planted input under tests/cases and must fail with its message.
# The floorplan and track-share cases take copies of the databases that place-check leaves,
# the others small inputs; case-block builds a small block for the clock and Vt reports.
.PHONY: checks-fail case-block

checks-fail: $(PLATFORM_OUT)/stack.txt
	$(PYTHON) tests/cases/run_cases.py --results $(RESULTS) --work build/cases --floorplan-settings \
		"--tech-lef $(call flow_setting,TECH_LEF) --min-routing-layer $(call flow_setting,MIN_ROUTING_LAYER) \
		--max-routing-layer $(call flow_setting,MAX_ROUTING_LAYER)"

case-block:
	$(ORFS) run RUN_SCRIPT=tests/cases/tiny_block.tcl RUN_LOG_NAME_STEM=case_$(CASE_STAGE)

# CI
# Each step fails on its own; signoff exits 0 when every miss is listed in signoff/pending.
ci: lint model mutants bench-64 place-check stack-check checks-fail
