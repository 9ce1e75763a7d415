# gps_correlator: synthesis, floorplan, placement, clock tree, routing and GDS
#
# Each stage runs again only when the content of its inputs changes: a stamp
# named by a hash of those inputs, and of the stage before, marks it done.

THREADS ?= 4
BUILD ?= build
FLOW_SDC ?= constraints/flow.sdc
MODE_SDCS ?= $(wildcard constraints/high_rate.sdc constraints/low_rate.sdc constraints/scan_shift.sdc)

# Files that the SDCs source beside them
SDC_SOURCES = $(sort $(wildcard $(dir $(FLOW_SDC) $(MODE_SDCS))*.sdc))

SYNTH_DIR = $(BUILD)/synth
FLOW_DIR = $(BUILD)/flow
PLACE_DIR = $(BUILD)/place
VIEWS_DIR = $(FLOW_DIR)/views
STAMPS = $(FLOW_DIR)/stamps
RESULTS = $(FLOW_DIR)/results/sky130hd/gps_correlator/base

RTL_FILES = rtl/gps_correlator_pkg.sv $(filter-out rtl/gps_correlator_pkg.sv,$(sort $(wildcard rtl/*.sv)))

SRAM_MACROS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_LIBS = $(foreach macro,$(SRAM_MACROS),$(VIEWS_DIR)/$(macro).lib)
SRAM_LEFS = $(foreach macro,$(SRAM_MACROS),$(VIEWS_DIR)/$(macro).lef)

# Run-time copies of the SRAM views: the Liberty without the 0.04 ns slew
# limit on address pins, again under another library name for the fast
# corner, and the LEF with an antenna gate area on every input
LIB_EDIT = /max_transition *: *0\.04 *;/d
FAST_LIB_EDIT = s/^\( *library *(\)\([^)]*\))/\1\2_fast)/
LEF_EDIT = /DIRECTION INPUT *;/a\      ANTENNAGATEAREA 0.06 ;

include tools/flow.mk

# Hash of the files in $(1) and the words in $(2)
hash = $(shell (echo '$(2)'; sha256sum $(sort $(1)) 2>&1) | sha256sum | cut -c1-16)

VIEWS_HASH := $(call hash,$(foreach macro,$(SRAM_MACROS),$(SRAM_KIT)/lib/$(macro)_TT_1p8V_25C.lib $(SRAM_KIT)/lef/$(macro).lef),$(LIB_EDIT) $(FAST_LIB_EDIT) $(LEF_EDIT))
SYNTH_HASH := $(call hash,$(RTL_FILES) $(FLOW_SDC) $(SDC_SOURCES) tools/synth.tcl tools/flow.mk tools/register_like.py flow/floorplan.py flow/cell_count.py,$(VIEWS_HASH))
EXCEPTION_CHECK = flow/write_exceptions.tcl scripts/check_exceptions.py
INIT_HASH := $(call hash,flow/config.mk flow/scan_swap.tcl flow/bind_constraints.tcl $(EXCEPTION_CHECK),$(SYNTH_HASH))
MACRO_HASH := $(call hash,,$(INIT_HASH))
TAP_HASH := $(call hash,flow/tapcell.tcl,$(MACRO_HASH))
PDN_HASH := $(call hash,flow/pdn.tcl flow/check_supplies.tcl,$(TAP_HASH))
PINS_HASH := $(call hash,flow/scan_stitch.tcl flow/frozen_pins.tcl flow/frozen_pins_table.tcl,$(PDN_HASH))
GLOBAL_HASH := $(call hash,flow/spare_cells.tcl scripts/spare_plan.py,$(PINS_HASH))
RESIZE_HASH := $(call hash,,$(GLOBAL_HASH))
DETAIL_HASH := $(call hash,flow/tie_padding.tcl flow/detail_place_hooks.tcl flow/write_place_constraints.tcl,$(RESIZE_HASH))
REPAIR_HASH := $(call hash,flow/check_place.tcl,$(DETAIL_HASH))
EXPORT_HASH := $(call hash,flow/export_place.tcl flow/report_timing.tcl $(MODE_SDCS) $(SDC_SOURCES),$(REPAIR_HASH))
PICTURE_HASH := $(call hash,flow/picture.tcl,$(EXPORT_HASH))
CTS_HASH := $(call hash,flow/tie_padding.tcl flow/clock_tree.tcl flow/clock_tree_repair.tcl flow/pll_clock_chain.tcl flow/scan_clock_balance.tcl flow/shift_hold_repair.tcl constraints/scan_shift.sdc,$(REPAIR_HASH))
CTS_REPORT_HASH := $(call hash,flow/report_stage.tcl $(MODE_SDCS) $(SDC_SOURCES),$(CTS_HASH))
GRT_HASH := $(call hash,flow/global_route.tcl flow/antennas.tcl,$(CTS_HASH))
ROUTE_HASH := $(call hash,,$(GRT_HASH))
ROUTE_REPORT_HASH := $(call hash,flow/report_stage.tcl $(MODE_SDCS) $(SDC_SOURCES),$(ROUTE_HASH))
ECO_HASH := $(call hash,flow/eco.tcl flow/tie_padding.tcl flow/global_route.tcl $(SDC_SOURCES),$(ROUTE_HASH))
FINAL_HASH := $(call hash,flow/gds_pins.py flow/check_chains.tcl flow/extract_corner.tcl,$(ECO_HASH))
FINAL_REPORT_HASH := $(call hash,flow/report_stage.tcl flow/picture.tcl $(MODE_SDCS) $(SDC_SOURCES),$(FINAL_HASH))

# The timing exceptions of a stage's written constraints against the flow's
# and each mode's constraints read afresh on the stage's database: none may
# be lost or stale (scripts/check_exceptions.py). $(1) database, $(2) the
# stage's constraints, $(3) 1 once the clock tree is built, $(4) the stage
EXCEPTION_DIR = $(FLOW_DIR)/exceptions
define check_exceptions
	rm -rf $(EXCEPTION_DIR)/$(4) && mkdir -p $(EXCEPTION_DIR)/$(4)
	pids=""; \
	for pair in stage:$(2) flow:$(FLOW_SDC) $(foreach sdc,$(MODE_SDCS),$(basename $(notdir $(sdc))):$(sdc)); do \
	  EXCEPTION_DB=$(1) EXCEPTION_SDC=$${pair#*:} EXCEPTION_TREE=$(3) \
	  EXCEPTION_OUT=$(EXCEPTION_DIR)/$(4)/$${pair%%:*}.sdc TIMING_LIBS="$(SLOW_CELL_LIB) $(SRAM_LIBS)" \
	    $(call run_router,flow/write_exceptions.tcl,$(EXCEPTION_DIR)/$(4)/$${pair%%:*}.log) & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status != 0 ]; then tail -n 5 $(EXCEPTION_DIR)/$(4)/*.log; exit 1; fi
	python3 scripts/check_exceptions.py --name $(4) --stage $(EXCEPTION_DIR)/$(4)/stage.sdc \
	  --flow $(EXCEPTION_DIR)/$(4)/flow.sdc --report $(EXCEPTION_DIR)/$(4)/report.txt \
	  $(foreach sdc,$(MODE_SDCS),--mode $(basename $(notdir $(sdc)))=$(EXCEPTION_DIR)/$(4)/$(basename $(notdir $(sdc))).sdc)
endef

.PHONY: all synth floorplan place picture check-floorplan check-chains cts route final check-clocks signoff clean
all: final

# Run-time copies of the SRAM views, made by the edits above
$(STAMPS)/views.$(VIEWS_HASH):
	mkdir -p $(VIEWS_DIR) $(STAMPS)
	for macro in $(SRAM_MACROS); do \
	  sed '$(LIB_EDIT)' $(SRAM_KIT)/lib/$${macro}_TT_1p8V_25C.lib > $(VIEWS_DIR)/$$macro.lib && \
	  sed '$(FAST_LIB_EDIT)' $(VIEWS_DIR)/$$macro.lib > $(VIEWS_DIR)/$${macro}_fast.lib && \
	  sed '$(LEF_EDIT)' $(SRAM_KIT)/lef/$$macro.lef > $(VIEWS_DIR)/$$macro.lef || exit 1; \
	done
	rm -f $(STAMPS)/views.*
	touch $@

# Synthesis in two builds: the first sizes the outline, the second sees the
# floorplan's macros and pins and gives the netlist
synth: $(STAMPS)/synth.$(SYNTH_HASH)
$(STAMPS)/synth.$(SYNTH_HASH): $(STAMPS)/views.$(VIEWS_HASH)
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)/sizing $(FLOW_DIR)
	$(call run_synthesis,$(SYNTH_DIR)/sizing,)
	python3 flow/floorplan.py --netlist $(SYNTH_DIR)/sizing/gps_correlator.v \
	  --lef $(CELL_LEF) $(SRAM_LEFS) \
	  --tcl $(FLOW_DIR)/floorplan.tcl --make $(FLOW_DIR)/outline.mk \
	  --record $(FLOW_DIR)/floorplan.json --def $(FLOW_DIR)/floorplan.def > $(FLOW_DIR)/floorplan.txt || \
	  { cat $(FLOW_DIR)/floorplan.txt; exit 1; }
	cat $(FLOW_DIR)/floorplan.txt
	$(call synthesis_register_list,$(SYNTH_DIR)/sizing,$(SYNTH_DIR)/registers_like.txt)
	$(call run_synthesis,$(SYNTH_DIR),$(FLOW_DIR)/floorplan.def,$(abspath $(SYNTH_DIR)/registers_like.txt))
	python3 flow/cell_count.py $(SYNTH_DIR)/gps_correlator.v > $(SYNTH_DIR)/cells_by_module.txt
	rm -f $(STAMPS)/synth.*
	touch $@

# Floorplan: outline and macros, scan swap, taps, grid
floorplan: $(STAMPS)/pdn.$(PDN_HASH)
$(STAMPS)/init.$(INIT_HASH): $(STAMPS)/synth.$(SYNTH_HASH)
	echo "source $(abspath $(FLOW_SDC))" > $(FLOW_DIR)/flow.sdc
	$(call flow_steps,yosys 1_synth)
	$(check_constraint_matches)
	$(call flow_steps,2_1_floorplan)
	$(call check_exceptions,$(RESULTS)/2_1_floorplan.odb,$(RESULTS)/2_1_floorplan.sdc,0,2_1_floorplan)
	rm -f $(STAMPS)/init.*
	touch $@

$(STAMPS)/macro.$(MACRO_HASH): $(STAMPS)/init.$(INIT_HASH)
	$(call flow_steps,2_2_floorplan_macro)
	rm -f $(STAMPS)/macro.*
	touch $@

$(STAMPS)/tap.$(TAP_HASH): $(STAMPS)/macro.$(MACRO_HASH)
	$(call flow_steps,2_3_floorplan_tapcell)
	rm -f $(STAMPS)/tap.*
	touch $@

$(STAMPS)/pdn.$(PDN_HASH): $(STAMPS)/tap.$(TAP_HASH)
	$(call flow_steps,2_4_floorplan_pdn 2_floorplan 2_floorplan.sdc)
	$(call check_exceptions,$(RESULTS)/2_floorplan.odb,$(RESULTS)/2_floorplan.sdc,0,2_floorplan)
	rm -f $(STAMPS)/pdn.*
	touch $@

# Placement: pins, timing-driven global placement, electrical repair, legal
# placement, timing repair
place: $(STAMPS)/export.$(EXPORT_HASH)
$(STAMPS)/pins.$(PINS_HASH): $(STAMPS)/pdn.$(PDN_HASH)
	$(call flow_steps,3_1_place_gp_skip_io 3_2_place_iop)
	rm -f $(STAMPS)/pins.*
	touch $@

$(STAMPS)/global.$(GLOBAL_HASH): $(STAMPS)/pins.$(PINS_HASH)
	$(call flow_steps,3_3_place_gp)
	rm -f $(STAMPS)/global.*
	touch $@

$(STAMPS)/resize.$(RESIZE_HASH): $(STAMPS)/global.$(GLOBAL_HASH)
	$(call flow_steps,3_4_place_resized)
	rm -f $(STAMPS)/resize.*
	touch $@

$(STAMPS)/detail.$(DETAIL_HASH): $(STAMPS)/resize.$(RESIZE_HASH)
	$(call flow_steps,3_5_place_dp)
	$(call check_exceptions,$(RESULTS)/3_5_place_dp.odb,$(RESULTS)/3_place.sdc,0,3_5_place_dp)
	rm -f $(STAMPS)/detail.*
	touch $@

# Timing repair on the legal placement, which then stands as the placed design
$(STAMPS)/repair.$(REPAIR_HASH): $(STAMPS)/detail.$(DETAIL_HASH)
	$(call flow_steps,3_6_place_repair_timing)
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb
	$(call check_exceptions,$(RESULTS)/3_place.odb,$(RESULTS)/3_place.sdc,0,3_place)
	rm -f $(STAMPS)/repair.*
	touch $@

# Placed design as database, DEF and netlist, and its timing in every mode
$(STAMPS)/export.$(EXPORT_HASH): $(STAMPS)/repair.$(REPAIR_HASH)
	rm -rf $(PLACE_DIR) && mkdir -p $(PLACE_DIR)
	cp $(RESULTS)/3_place.odb $(PLACE_DIR)/gps_correlator.odb
	PLACE_DB=$(PLACE_DIR)/gps_correlator.odb PLACE_DEF=$(PLACE_DIR)/gps_correlator.def \
	  PLACE_NETLIST=$(PLACE_DIR)/gps_correlator.v \
	  $(call run_router,flow/export_place.tcl,$(PLACE_DIR)/export.log)
	for sdc in $(or $(MODE_SDCS),$(FLOW_SDC)); do \
	  mode=$$(basename $$sdc .sdc); \
	  MODE_SDC=$$sdc PLACE_DB=$(PLACE_DIR)/gps_correlator.odb \
	  TIMING_LIBS="$(SLOW_CELL_LIB) $(SRAM_LIBS)" TIMING_REPORT=$(PLACE_DIR)/timing_$$mode.txt \
	    $(call run_router,flow/report_timing.tcl,$(PLACE_DIR)/timing_$$mode.log) || exit 1; \
	done
	rm -f $(STAMPS)/export.*
	touch $@

picture: $(STAMPS)/picture.$(PICTURE_HASH)
$(STAMPS)/picture.$(PICTURE_HASH): $(STAMPS)/export.$(EXPORT_HASH)
	PICTURE_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" PICTURE_DEF=$(PLACE_DIR)/gps_correlator.def \
	PICTURE=$(PLACE_DIR)/gps_correlator.png PICTURE_RESOLUTION=2 \
	  $(call run_viewer,flow/picture.tcl,$(PLACE_DIR)/picture.log)
	rm -f $(STAMPS)/picture.*
	touch $@

check-floorplan: $(STAMPS)/export.$(EXPORT_HASH)
	python3 scripts/check_floorplan.py --def $(PLACE_DIR)/gps_correlator.def \
	  --lef $(CELL_LEF) $(SRAM_LEFS) --netlist $(SYNTH_DIR)/gps_correlator.v \
	  --config flow/config.mk

# Scan chains of the placed design, each from its scan input to its scan
# output
check-chains: $(STAMPS)/export.$(EXPORT_HASH)
	CHAIN_DB=$(PLACE_DIR)/gps_correlator.odb CHAIN_COUNT=16 \
	  $(call run_router,flow/check_chains.tcl,$(PLACE_DIR)/chains.txt) || { cat $(PLACE_DIR)/chains.txt; exit 1; }
	tail -n 1 $(PLACE_DIR)/chains.txt

# Back end: clock tree, routing and the final layout

CTS_DIR = $(BUILD)/cts
ROUTE_DIR = $(BUILD)/route
FINAL_DIR = $(BUILD)/final
FAST_CELL_LIB = $(CELL_LIBRARY)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
FAST_SRAM_LIBS = $(foreach macro,$(SRAM_MACROS),$(VIEWS_DIR)/$(macro)_fast.lib)

# Extraction at the sign-off corners: the slow one takes the kit's maximum
# RC rules, the fast one its minimum. These are the rules derived from the
# Calibre decks, because the kit's other set gives half the capacitance on
# this layout (289 against 569 pF over all nets at nominal).
SIGNOFF_CORNERS = ss_100C_1v60 ff_n40C_1v95
RC_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
ss_100C_1v60_RULES = $(RC_RULES).max.calibre
ff_n40C_1v95_RULES = $(RC_RULES).min.calibre

# Timing of one stage's database in every mode, setup at the slow corner
# and hold at the fast one: $(1) database, $(2) parasitics (placement,
# global_routing or a SPEF file), $(3) output folder, $(4) the fast corner's
# SPEF file where it has one of its own
define report_stage
	for sdc in $(or $(MODE_SDCS),$(FLOW_SDC)); do \
	  mode=$$(basename $$sdc .sdc); \
	  for corner in slow fast; do \
	    if [ $$corner = slow ]; then libs="$(SLOW_CELL_LIB) $(SRAM_LIBS)"; parasitics=$(2); \
	    else libs="$(FAST_CELL_LIB) $(FAST_SRAM_LIBS)"; parasitics=$(or $(4),$(2)); fi; \
	    MODE_SDC=$$sdc STAGE_DB=$(1) STAGE_PARASITICS=$$parasitics TIMING_LIBS="$$libs" \
	    TIMING_REPORT=$(3)/timing_$${mode}_$$corner.txt CLOCK_REPORT=$(3)/clocks_$${mode}_$$corner.txt \
	      $(call run_router,flow/report_stage.tcl,$(3)/timing_$${mode}_$$corner.log) || exit 1; \
	  done; \
	done
endef

# Clock tree from the switch and root gates at the core centre, then
# timing repair at both corners on the constraints read again
cts: $(STAMPS)/cts_report.$(CTS_REPORT_HASH)
$(STAMPS)/cts.$(CTS_HASH): $(STAMPS)/repair.$(REPAIR_HASH)
	$(call flow_steps,4_1_cts 4_cts)
	STAGE_DB=$(RESULTS)/4_cts.odb SHIFT_SDC=constraints/scan_shift.sdc HOLD_SLACK_MARGIN=0.1 \
	SLOW_LIBS="$(SLOW_CELL_LIB) $(SRAM_LIBS)" FAST_LIBS="$(FAST_CELL_LIB) $(FAST_SRAM_LIBS)" \
	  $(call run_router,flow/shift_hold_repair.tcl,$(FLOW_LOGS)/4_2_shift_hold.log)
	$(call check_exceptions,$(RESULTS)/4_cts.odb,$(RESULTS)/4_cts.sdc,1,4_cts)
	rm -f $(STAMPS)/cts.*
	touch $@

$(STAMPS)/cts_report.$(CTS_REPORT_HASH): $(STAMPS)/cts.$(CTS_HASH)
	rm -rf $(CTS_DIR) && mkdir -p $(CTS_DIR)
	$(call report_stage,$(RESULTS)/4_cts.odb,placement,$(CTS_DIR))
	rm -f $(STAMPS)/cts_report.*
	touch $@

# Global routing with antenna repair, which is judged before any detailed
# routing, then detailed routing on met1 to met4 and filler cells
route: $(STAMPS)/route_report.$(ROUTE_REPORT_HASH)
$(STAMPS)/grt.$(GRT_HASH): $(STAMPS)/cts.$(CTS_HASH) $(STAMPS)/cts_report.$(CTS_REPORT_HASH)
	$(call flow_steps,5_1_grt)
	$(call check_exceptions,$(RESULTS)/5_1_grt.odb,$(RESULTS)/5_1_grt.sdc,1,5_1_grt)
	rm -f $(STAMPS)/grt.*
	touch $@

$(STAMPS)/route.$(ROUTE_HASH): $(STAMPS)/grt.$(GRT_HASH)
	$(call flow_steps,5_2_route)
	cp $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_unrepaired.odb
	rm -f $(STAMPS)/route.*
	touch $@

# Timing ECO on the routed design with each corner's own extraction, then
# filler cells. It reports what it changed, which may be nothing.
ECO_DIR = $(BUILD)/eco
ECO_DONT_USE = sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*
$(STAMPS)/eco.$(ECO_HASH): $(STAMPS)/route.$(ROUTE_HASH)
	rm -rf $(ECO_DIR) && mkdir -p $(ECO_DIR)
	ECO_IN=$(RESULTS)/5_2_route_unrepaired.odb ECO_OUT=$(RESULTS)/5_2_route.odb ECO_REPORT=$(ECO_DIR)/eco.txt \
	LAYOUT_SDC=$(abspath $(FLOW_DIR)/flow.sdc) DONT_USE_CELLS="$(ECO_DONT_USE)" ECO_HOLD_MARGIN=0.05 \
	ECO_SLOW_RULES=$(ss_100C_1v60_RULES) ECO_FAST_RULES=$(ff_n40C_1v95_RULES) \
	SLOW_LIBS="$(SLOW_CELL_LIB) $(SRAM_LIBS)" FAST_LIBS="$(FAST_CELL_LIB) $(FAST_SRAM_LIBS)" \
	  $(call run_router,flow/eco.tcl,$(ECO_DIR)/eco.log) || { tail -n 20 $(ECO_DIR)/eco.log; exit 1; }
	tail -n 1 $(ECO_DIR)/eco.txt
	$(call check_exceptions,$(RESULTS)/5_2_route.odb,$(RESULTS)/5_2_route.sdc,1,5_2_route_eco)
	$(call flow_steps,5_3_fillcell 5_route 5_route.sdc)
	$(call check_exceptions,$(RESULTS)/5_route.odb,$(RESULTS)/5_route.sdc,1,5_route)
	rm -f $(STAMPS)/eco.*
	touch $@

$(STAMPS)/route_report.$(ROUTE_REPORT_HASH): $(STAMPS)/route.$(ROUTE_HASH)
	rm -rf $(ROUTE_DIR) && mkdir -p $(ROUTE_DIR)
	cp $(FLOW_DIR)/reports/sky130hd/gps_correlator/base/congestion.rpt $(ROUTE_DIR)/ 2>/dev/null || true
	$(call report_stage,$(RESULTS)/5_1_grt.odb,global_routing,$(ROUTE_DIR))
	rm -f $(STAMPS)/route_report.*
	touch $@

# Final database, extraction and GDS. The merged GDS has pin shapes on the
# pin datatype only, and gets a copy of them on the drawing datatype.
final: $(STAMPS)/final_report.$(FINAL_REPORT_HASH)
$(STAMPS)/final.$(FINAL_HASH): $(STAMPS)/eco.$(ECO_HASH) $(STAMPS)/route_report.$(ROUTE_REPORT_HASH)
	$(call flow_steps,6_1_fill 6_1_fill.sdc 6_final.sdc 6_report gds)
	$(call check_exceptions,$(RESULTS)/6_final.odb,$(RESULTS)/6_final.sdc,1,6_final)
	rm -rf $(FINAL_DIR) && mkdir -p $(FINAL_DIR)
	cp $(RESULTS)/6_final.def $(FINAL_DIR)/gps_correlator.def
	cp $(RESULTS)/6_final.v $(FINAL_DIR)/gps_correlator.v
	cp $(RESULTS)/6_final.spef $(FINAL_DIR)/gps_correlator.spef
	python3 flow/gds_pins.py $(RESULTS)/6_final.gds $(FINAL_DIR)/gps_correlator.gds
	CHAIN_DB=$(RESULTS)/6_final.odb CHAIN_COUNT=16 \
	  $(call run_router,flow/check_chains.tcl,$(FINAL_DIR)/chains.txt)
	$(foreach corner,$(SIGNOFF_CORNERS), \
	  VIEWS_DB=$(RESULTS)/6_final.odb EXTRACT_CORNER=$(corner) EXTRACT_RULES=$($(corner)_RULES) \
	  VIEWS_SPEF=$(abspath $(FINAL_DIR))/gps_correlator_$(corner).spef \
	    $(call run_router,flow/extract_corner.tcl,$(FINAL_DIR)/extract_$(corner).log) || exit 1;)
	rm -f $(STAMPS)/final.*
	touch $@

$(STAMPS)/final_report.$(FINAL_REPORT_HASH): $(STAMPS)/final.$(FINAL_HASH)
	rm -f $(FINAL_DIR)/timing_* $(FINAL_DIR)/clocks_*
	$(call report_stage,$(RESULTS)/6_final.odb,$(abspath $(FINAL_DIR)/gps_correlator_ss_100C_1v60.spef),$(FINAL_DIR),$(abspath $(FINAL_DIR)/gps_correlator_ff_n40C_1v95.spef))
	PICTURE_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" PICTURE_DEF=$(FINAL_DIR)/gps_correlator.def \
	PICTURE=$(FINAL_DIR)/gps_correlator.png PICTURE_RESOLUTION=2 \
	  $(call run_viewer,flow/picture.tcl,$(FINAL_DIR)/picture.log)
	rm -f $(STAMPS)/final_report.*
	touch $@

# Skew and insertion delay of the final trees against the specification,
# and the core clock's paths to its earliest and latest sinks and to the
# SRAM clock pins, stage by stage, at the slow corner
SRAM_CLOCK_PINS = $(foreach bank,0 1 2 3 4 5 6 7,u_correlator_core.g_bank[$(bank)].u_bank_accumulator.u_bank.u_sram/clk0) \
  $(foreach bank,0 1,u_correlator_core.g_sum_bank[$(bank)].u_sum_bank.u_sram/clk0)
check-clocks: $(STAMPS)/final_report.$(FINAL_REPORT_HASH)
	for mode in high_rate:pll low_rate:fe; do \
	  MODE_SDC=constraints/$${mode%%:*}.sdc CLOCK_START=u_clock_switch.u_$${mode##*:}_gate/C \
	  STAGE_DB=$(RESULTS)/6_final.odb STAGE_PARASITICS=$(abspath $(FINAL_DIR)/gps_correlator_ss_100C_1v60.spef) \
	  TIMING_LIBS="$(SLOW_CELL_LIB) $(SRAM_LIBS)" CLOCK_SINKS="$(SRAM_CLOCK_PINS)" \
	  CLOCK_PATHS=$(FINAL_DIR)/clock_paths_$${mode%%:*}.txt \
	    $(call run_router,flow/clock_paths.tcl,$(FINAL_DIR)/clock_paths_$${mode%%:*}.log) || exit 1; \
	done
	python3 flow/check_clocks.py $(FINAL_DIR)

# The own checks and the whole sign-off. The hand-off layout is the ECO's
# (release 2.2.1): its own checks and the sign-off run on it, and the
# base record, the chain check and the pin check on the release's rebuilt
# layout, which is the ECO's start. Every check runs even when an earlier one fails, and
# the target fails if any did. The sign-off takes most of an hour, so it
# writes only to its log and report, and a lock keeps to one run at a
# time. SIGNOFF_ARGS=--record renews the figures in runs/ after a change
# that moves them.
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=
HANDOFF_CONFIG = signoff/gps_correlator_duty_cycle.toml
signoff: $(STAMPS)/final_report.$(FINAL_REPORT_HASH) duty-cycle
	status=0; \
	$(MAKE) --no-print-directory -k check-chains check-pins base-record base-record-fault || status=1; \
	$(MAKE) --no-print-directory duty-checks || status=1; \
	mkdir -p $(SIGNOFF_OUT); \
	flock --nonblock $(SIGNOFF_OUT)/whole.lock \
	  signoff run $(HANDOFF_CONFIG) -j $(SIGNOFF_JOBS) -D build=$(BUILD) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/whole \
	  > $(SIGNOFF_OUT)/whole.log 2>&1 || status=1; \
	tail -n 5 $(SIGNOFF_OUT)/whole.log; \
	exit $$status

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(PLACE_DIR) $(CTS_DIR) $(ROUTE_DIR) $(FINAL_DIR) $(EQUIVALENCE_DIR)

# Verification: model, test cases, bench and sign-off's function checks

SIGNOFF_CONFIG = signoff/gps_correlator.toml
SIGNOFF_OUT = $(BUILD)/signoff
PYTEST = python3 -m pytest -q -p no:cacheprovider

.PHONY: cases cases-check model-test function early ci

cases:
	python3 model/make_cases.py

# The committed cases must be what the model writes now
cases-check: cases
	git diff --exit-code -- tests/cases

model-test:
	$(PYTEST) model

function:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/function

early: $(STAMPS)/export.$(EXPORT_HASH)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(PLACE_DIR)/gps_correlator.def --out $(SIGNOFF_OUT)/early

# Continuous integration: the checks of every landing
ci: model-test cases-check function portable sync-delay place check-floorplan check-chains check-spares spare-faults check-pins early equivalence

# Equivalence of the placed netlist with the RTL
include tools/equivalence.mk

# The project's own checks, on the final layout
include scripts/own_checks.mk

# Hand-off views and their read-back check
include flow/views.mk

# Reports for the handover: power and clock insertion by pin
include scripts/handoff_reports.mk

# Power by unit and kind of one layout in three windows
include scripts/power_study.mk

# Clock tree by gate and registers clocked while they hold, in the same
# windows
include scripts/clock_activity.mk

# Repair cells on the crossing exceptions' paths
include scripts/exception_study.mk

# Spare cells and the base record
include scripts/spare_checks.mk

# The duty-cycle ECO of release 2.2.1
include flow/duty_cycle.mk
