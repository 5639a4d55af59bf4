# DESIGN
export DESIGN_NAME = shiba_veu
export DESIGN_NICKNAME = shiba_veu
export PLATFORM = asap7
export PLATFORM_DIR ?= build/platform/asap7_7m

DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
DESIGN_INCLUDES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["inc"]))')
export VERILOG_FILES ?= $(filter-out rtl/macros/%,$(or $(DESIGN_FILES),$(sort $(wildcard rtl/*.sv))))
export VERILOG_INCLUDE_DIRS ?= $(DESIGN_INCLUDES)
export SDC_FILE = constraints/func.sdc
export NUM_CORES ?= 4

# The SDC leaves scan_en free in the flow, so that shift paths are timed and get hold repair.
export SCAN_ENABLE_FREE = 1

# SRAM MACROS
# The RTL's macro models are for simulation only; synthesis takes the macros as black boxes
# from their Liberty views.
MACROS = fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# The kit has no layout for these macros.
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
# Repair sees SS and FF together. The macros have one typical view, used at both.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = flow/scripts/set_rc.tcl

# SYNTHESIS
# LVT comes first, so flops and clock buffers are LVT; ABC may take SLVT where it needs speed.
export ASAP7_USE_VT = LVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1250

# FLOORPLAN
# The outline, macro slots and pin regions come from the synthesized area.
-include $(WORK_HOME)/floorplan/floorplan.mk
ifeq ($(DIE_AREA),)
export CORE_UTILIZATION ?= 50
export CORE_ASPECT_RATIO ?= 1.5
export CORE_MARGIN ?= 2
endif
export MACRO_PLACEMENT_TCL = flow/scripts/macro_placement.tcl
export PDN_TCL = flow/scripts/pdn.tcl
export POST_FLOORPLAN_TCL = flow/scripts/scan_swap.tcl

# PLACEMENT
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_IO_PLACEMENT_TCL = flow/scripts/pin_placement.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY ?= 0.60
export PRE_GLOBAL_PLACE_TCL = flow/scripts/host_fence.tcl
export POST_GLOBAL_PLACE_TCL = flow/scripts/post_global_place.tcl

# Repair after placement and global routing leaves 20% of Liberty's slew and capacitance
# limits. On the routed block of run r06, extracted slews at the scan-enable pins came out up
# to 24% above the global-route estimate.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# CLOCK TREE
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = flow/scripts/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/scripts/post_cts.tcl
export FUNC_SDC = constraints/func.sdc
# In run r06, FF hold slack of the endpoints within 20 ps after the tree fell by up to 13 ps
# on the routed block, and sign-off's extraction read about 1 ps below the flow's.
export HOLD_SLACK_MARGIN = 15
# Setup repair after the tree and at global routing aims 20 ps above zero. In run r12 the
# worst SS path (wake lookup into the wake queue's count) read +0.9 ps at global routing and
# -9.1 ps at sign-off after detailed routing, a loss of 10 ps to the routed wires.
export SETUP_SLACK_MARGIN = 20
