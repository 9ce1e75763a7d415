# Layout settings of gps_correlator for the stock flow, by stage

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)
BUILD_DIR ?= $(PROJECT_ROOT)/build
FLOW_FILES = $(PROJECT_ROOT)/flow
FLOW_BUILD = $(BUILD_DIR)/flow
VIEWS_DIR = $(FLOW_BUILD)/views

export DESIGN_NAME = gps_correlator
export DESIGN_NICKNAME = gps_correlator
export PLATFORM = sky130hd

# Netlist and constraints. The flow copies the SDC away from the files that it
# sources, so it is given a one-line SDC that sources the real one in place.
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth/gps_correlator.v
export SDC_FILE = $(FLOW_BUILD)/flow.sdc

# Memories, from run-time copies of the kit's views: the Liberty without the
# 0.04 ns slew limit on the address pins that no cell meets, and the LEF with
# an antenna gate area on every input pin
SRAM_MACROS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(VIEWS_DIR)/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(VIEWS_DIR)/$(macro).lib)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(macro).gds)

# Corners: setup is judged at the slow one, hold at the fast one. The SRAMs
# have typical views only; the timer takes a library once by its name, so
# the fast corner reads a renamed copy.
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib \
  $(foreach macro,$(SRAM_MACROS),$(VIEWS_DIR)/$(macro)_fast.lib)

# Floorplan: outline, macro places and pin sides come from the floorplan
# script, which sizes the core from the synthesized area
include $(FLOW_BUILD)/outline.mk
export MACRO_PLACEMENT_TCL = $(FLOW_BUILD)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_FILES)/scan_swap.tcl
export TAPCELL_TCL = $(FLOW_FILES)/tapcell.tcl
export PDN_TCL = $(FLOW_FILES)/pdn.tcl
export POST_PDN_TCL = $(FLOW_FILES)/check_supplies.tcl

# Routing layers: signals on met1 to met4, met5 carries only power
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3
export IO_PLACER_H = met3
export IO_PLACER_V = met2
export PRE_IO_PLACEMENT_TCL = $(FLOW_FILES)/frozen_pins.tcl

# Placement. The chains are stitched by location after the first global
# placement, before the pins and the timing-driven placement.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_FILES)/scan_stitch.tcl
# The stages after the stitch read the floorplan's constraints, which the
# lockup latches postdate: each placement stage that times reads the flow's
# constraints again first, and legal placement writes them for the rest.
export PRE_GLOBAL_PLACE_TCL = $(FLOW_FILES)/bind_constraints.tcl
# Spare cell groups for metal-only fixes, on the global placement, before
# electrical repair and legal placement; the stage's database keeps them
export POST_GLOBAL_PLACE_TCL = $(FLOW_FILES)/spare_cells.tcl
export SPARE_SCRIPT = $(PROJECT_ROOT)/scripts/spare_plan.py
export SPARE_NETLIST = $(BUILD_DIR)/synth/gps_correlator.v
export SPARE_WORK = $(FLOW_BUILD)/spares
export PRE_RESIZE_TCL = $(FLOW_FILES)/bind_constraints.tcl
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_FILES)/check_place.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_FILES)/detail_place_hooks.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_FILES)/write_place_constraints.tcl

# Clock tree. Timing repair waits until the constraints are read again on
# the built tree, so the hook needs the flow's SDC under a name of its own.
export PRE_CTS_TCL = $(FLOW_FILES)/clock_tree.tcl
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 150
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_FILES)/clock_tree_repair.tcl
export LAYOUT_SDC = $(FLOW_BUILD)/flow.sdc
export HOLD_SLACK_MARGIN = 0.1

# Global and detailed routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_FILES)/global_route.tcl
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_FILES)/antennas.tcl

export SKIP_REPORT_METRICS = 1
