# ------------------------------------------------------------------------------
# config.mk  ORFS design configuration of hakodate_sic
# ------------------------------------------------------------------------------

HSIC_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

export DESIGN_NAME     = hakodate_sic
export DESIGN_NICKNAME = hakodate_sic
export PLATFORM        = asap7

# ==============================================================================
# Sources and constraints
# ==============================================================================

export VERILOG_FILES      ?= $(sort $(wildcard $(HSIC_HOME)/rtl/*.sv))
export SYNTH_HDL_FRONTEND  = slang

# The flow times the functional mode with the scan controls free. SDC_FILE
# is gone by the clock tree stage, so the hooks read the constraints under
# a name of their own. Synthesis takes only the clock period from them.
export HSIC_FUNC_SDC = $(HSIC_HOME)/constraints/func.sdc
export HSIC_SDC      = $(HSIC_HOME)/flow/flow.sdc
export SDC_FILE      = $(HSIC_SDC)

# ==============================================================================
# Libraries and corners
# ==============================================================================

HSIC_MACROS = fakeram_256x64 fakeram_256x128 fakeregfile_128x64

export ADDITIONAL_LEFS = $(foreach macro,$(HSIC_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(HSIC_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# The macros ship only a typical Liberty view, so it stands in both corners.
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# LVT comes first, so flops and clock buffers are LVT.
export ASAP7_USE_VT    = LVT RVT SLVT

# The platform assigns this list outright, hence the override. DFFHQx4 is
# barred because it has no scan twin; the scan flops stay usable so that
# repair can size them.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# The fakeregfile ships no layout, like the fakerams.
export GDS_ALLOW_EMPTY = fake.*

# ==============================================================================
# Synthesis
# ==============================================================================

export SYNTH_SCRIPT           = $(HSIC_HOME)/flow/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc

# ==============================================================================
# Floorplan
# ==============================================================================

# Sized at the first synthesis of the full design with two per-bin
# multipliers, for 54% utilization of the core by standard cells and macros
# (15,465 um2 of cell outlines over 240.30 x 119.07), with a 1.08 um margin
# and a die of 2:1.
export DIE_AREA  = 0 0 242.460 121.230
export CORE_AREA = 1.080 1.080 241.380 120.150

export FOOTPRINT_TCL       = $(HSIC_HOME)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(HSIC_HOME)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(HSIC_HOME)/flow/scan.tcl
export PDN_TCL             = $(HSIC_HOME)/flow/pdn.tcl

export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.0

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ==============================================================================
# Placement
# ==============================================================================

export PLACE_DENSITY         = 0.55
export PRE_GLOBAL_PLACE_TCL  = $(HSIC_HOME)/flow/bus.tcl
export POST_GLOBAL_PLACE_TCL = $(HSIC_HOME)/flow/place.tcl

# ==============================================================================
# Clock tree
# ==============================================================================

# The tree is built by flow/clock_tree.tcl in place of the flow's tree
# builder, and timing repair follows in the same stage with a 10 ps hold
# margin. Clock wires are estimated on the trunk's layer until routing, in
# the clock script and in the clock check alike.
export HOLD_SLACK_MARGIN = 10
export HSIC_CLOCK_LAYER  = M5

# ==============================================================================
# Routing
# ==============================================================================

# Signals route on M2 to M7 (set above); M8 and M9 carry the supply mesh.
# The layer adjustments are set only for global routing, so that the
# placer's routability model keeps the platform's.
export PRE_GLOBAL_ROUTE_TCL = $(HSIC_HOME)/flow/global_route.tcl

# ==============================================================================
# Finishing
# ==============================================================================

# The platform gives M8 and M9 no resistance, which stops the final report's
# drop analysis; the values are the extraction rules'.
export PRE_FINAL_REPORT_TCL = $(HSIC_HOME)/flow/final_rc.tcl
