# ==============================================================================
# config.mk : OpenROAD-flow-scripts settings for whitchurch_fdc
# ==============================================================================

export PLATFORM          = ihp-sg13g2
export DESIGN_NAME       = whitchurch_fdc
export DESIGN_NICKNAME   = whitchurch_fdc

PROJECT_ROOT            := $(abspath $(dir $(DESIGN_CONFIG))/..)
FLOW_HOOKS              := $(PROJECT_ROOT)/flow/hooks
SRAM_NAME                = RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_DIR                 = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ------------------------------------------------------------------------------
# Sources, macros and corners
# ------------------------------------------------------------------------------

export VERILOG_FILES     = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE          = $(PROJECT_ROOT)/constraints/func.sdc
export FDC_SDC_FILE      = $(SDC_FILE)

export ADDITIONAL_LEFS   = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS    = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_LIBS   = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export CORNERS           = slow fast

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND  = slang
export SYNTH_HIERARCHICAL  = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# ABC's area script, mapping against the typical library, rebuilt the
# accumulators' prefix adders as ripple chains (-6.8 ns placed); the speed
# script keeps them at 3.2 ns of slack before placement for 6% more cells.
export ABC_AREA            = 0
export REMOVE_ABC_BUFFERS  = 1
export VERILOG_TOP_PARAMS ?= FRAC_BITS 6
# Source attributes carry the clone's path into the netlist, so they are
# dropped before synthesis; the database never held them.
export SYNTH_REPEATABLE_BUILD = 1

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The outline hook replaces these with the sizes derived from the netlist.
export DIE_AREA            = 0 0 2200 1470
export CORE_AREA           = 30 30 2170 1440
export FDC_UTILIZATION     = 0.52
export FDC_MARGIN          = 30
export PRE_FLOORPLAN_TCL   = $(FLOW_HOOKS)/outline.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_HOOKS)/regions.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_HOOKS)/floorplan.tcl
export IO_CONSTRAINTS      = $(FLOW_HOOKS)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_HOOKS)/macros.tcl
export MACRO_PLACE_HALO    = 10 10
export TAPCELL_TCL         = $(FLOW_HOOKS)/tapcell.tcl
export MAKE_TRACKS         = $(FLOW_HOOKS)/tracks.tcl
export FASTROUTE_TCL       = $(FLOW_HOOKS)/fastroute.tcl
export PDN_TCL             = $(FLOW_HOOKS)/pdn.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export POST_GLOBAL_PLACE_TCL = $(FLOW_HOOKS)/global_place_post.tcl
export PRE_RESIZE_TCL        = $(FLOW_HOOKS)/resize_pre.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_HOOKS)/place_repair.tcl
export PLACE_DENSITY       = 0.62
export GPL_TIMING_DRIVEN   = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SETUP_SLACK_MARGIN  = 0.25
export FDC_SETUP_MARGIN    = 0.25
export HOLD_SLACK_MARGIN   = 0.05
export TNS_END_PERCENT     = 100

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

# The placer's routability model reads these too; the clock tree, routing
# and finishing settings are in backend.mk.
export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = Metal5
export SKIP_REPORT_METRICS ?= 0
