export DESIGN_NAME = dwo
export DESIGN_NICKNAME = dwo
export PLATFORM = sky130hd

DWO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DWO_FLOW := $(DWO_ROOT)/flow
DWO_VIEWS ?= $(DWO_ROOT)/build/flow/views
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIB = $(DWO_VIEWS)/$(SRAM)_TT_1p8V_25C.lib
# The SRAMs' address and mask pins are held to 0.5 ns in release 1.3 only, so
# that release 1.1's layout stays as built.
ifeq ($(filter base eco,$(FLOW_VARIANT)),)
SRAM_LIB = $(DWO_VIEWS)/$(SRAM)_TT_1p8V_25C_pin_limit.lib
endif
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(DWO_ROOT)/build/flow/synth/dwo.v
export SDC_FILE = $(DWO_ROOT)/constraints/func.sdc
export DWO_SDC = $(SDC_FILE)

# Leaves test_mode and scan_en free in the constraints, so that repair buffers
# both and sees the shift paths. Sign-off holds them by case analysis.
export DWO_TEST_FREE = 1

# macros; the SRAM views are run-time copies made by flow/sram_views.sh
export ADDITIONAL_LEFS = $(DWO_VIEWS)/$(SRAM).lef
export ADDITIONAL_LIBS = $(SRAM_LIB)
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds

# corners; the SRAMs have a typical view only, derated in the constraints
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIB)

# floorplan: 3,120 by 2,080 um for 55% utilization, derived in runs/r02_four_channels.rst
export DIE_AREA ?= 0 0 3120 2080
export CORE_AREA ?= 10 10 3110 2070
export MACRO_PLACE_HALO = 4 4
export MACRO_PLACEMENT_TCL = $(DWO_FLOW)/macros.tcl
export TAPCELL_TCL = $(DWO_FLOW)/tapcell.tcl
export PDN_TCL = $(DWO_FLOW)/pdn.tcl
export POST_PDN_TCL = $(DWO_FLOW)/pdn_feed.tcl
export POST_FLOORPLAN_TCL = $(DWO_FLOW)/scan_swap.tcl

# placement
export PLACE_DENSITY = 0.5
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DWO_FLOW)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(DWO_FLOW)/pins.tcl
export PRE_DETAIL_PLACE_TCL = $(DWO_FLOW)/padding.tcl
# Release 1.3 keeps its port buffers through repair, and repair after the
# tree sees the removal of the reset chains' first flops in shift. Release
# 1.1's layout stays as built.
ifeq ($(filter base eco,$(FLOW_VARIANT)),)
export POST_GLOBAL_PLACE_TCL = $(DWO_FLOW)/port_buffers.tcl
export DWO_SHIFT_REMOVAL = 1
export DWO_PIN_PLAN = $(DWO_ROOT)/release/1.2.pins
export DWO_ROUTE_SLEW_MARGIN = 30
endif

# clock tree, with port delays and repair redone after it
# At 100 um the clk_smp tree was 56 cells deep and 7.6 ns late at ss. Cells
# up to 800 um apart cut it to 13 levels and 3.3 ns.
export CTS_BUF_DISTANCE = 800
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 60
export PRE_CTS_TCL = $(DWO_FLOW)/padding.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DWO_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.15
export SETUP_SLACK_MARGIN = 0.05
export TNS_END_PERCENT = 100
# Repair aims 10% under the 0.75 ns slew limit, because the routed
# extraction of sign-off put one net of the phase evaluator at 0.752 ns where
# the flow's estimate had it under the limit.
export SLEW_MARGIN = 10

# routing: signals and clocks on met1 to met4, met5 for the grid
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3
export PRE_GLOBAL_ROUTE_TCL = $(DWO_FLOW)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(DWO_FLOW)/antenna.tcl

# final report
export POST_FINAL_REPORT_TCL = $(DWO_FLOW)/final_checks.tcl
