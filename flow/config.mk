# Conduit-ICG flow settings

# Design
export DESIGN_NAME     = conduit_icg
export DESIGN_NICKNAME = conduit_icg
export PLATFORM        = asap7

export FLOW_DIR        = $(PROJECT_ROOT)/flow
export VERILOG_FILES   = $(RTL_FILES)
export VERILOG_INCLUDE_DIRS = $(RTL_DIR)
export SDC_FILE        = $(FLOW_SDC)

# Macros, by path from the platform
export MACRO_NAME      = fakeregfile_128x64
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/$(MACRO_NAME).lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/$(MACRO_NAME).lib
export GDS_ALLOW_EMPTY = fakeregfile.*

# Libraries and corners
export ASAP7_USE_VT    = LVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = FILTER_LANES $(FILTER_LANES)
export SYNTH_BLACKBOXES   = $(MACRO_NAME)
export SYNTH_ARGS         = -noabc
export ADDER_MAP_FILE     =
export ABC_CLOCK_PERIOD_IN_PS = 1250
export SYNTH_REPEATABLE_BUILD = 1

# Floorplan plan, read by the floorplan script and its checker
export FLOORPLAN_UTILIZATION = 52
export FLOORPLAN_ASPECT      = 1.6
export FLOORPLAN_MARGIN      = 2.16
# Core of the outline fixed at RTL freeze (commit c252d8a), which the floorplan keeps
export FLOORPLAN_CORE_SIZE   = 212.976 133.110
export FLOORPLAN_COLUMNS     = 0.30 0.40 0.30
export MACRO_CHANNEL         = 8
export MACRO_ROWS_HALO_X     = 1.08
export MACRO_ROWS_HALO_Y     = 1.08
export PINS_WEST             = axi_*
export PINS_EAST             = cmd_*
export PINS_NORTH            = desc_* reg_* scan_* clk_* rst_*
export PINS_NORTH_MIDDLE     = clk_core
export PINS_NORTH_WEST       = clk_reg rst_*

# Floorplan stage
export POST_FLOORPLAN_TCL    = $(FLOW_DIR)/scan_replace.tcl
export IO_CONSTRAINTS        = $(FLOW_DIR)/io_pins.tcl
export PDN_TCL               = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5
# At least 0.25 um between pins, so that each edge's ports spread along their region (flow/io_pins.tcl)
export PLACE_PINS_ARGS       = -min_distance 0.25
-include $(FLOW_WORK)/floorplan_size.mk

# Placement stage
export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place_post.tcl
export SCAN_CHAINS_CORE      = 7
export SCAN_CHAINS_REG       = 1

# Clock tree stage
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL           = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL          = $(FLOW_DIR)/cts_post.tcl
# Hold margin of the repairs at the tree and at global route, in ps
# With 10 ps, the ninth layout's sign-off hold at FF was +3.3 ps: about 7 ps is lost from the global
# route estimate to the extracted wires, on scan links from QN to SI. 14 ps leaves the 4 to 6 ps that
# a block needs for hold at its top.
export HOLD_SLACK_MARGIN     = 14

# Global route stage
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/grt_pre.tcl

# Final report
export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/final_report_pre.tcl
