# Release 1.2: the saturation flags as an ECO on the routed layout of
# release 1.1
#
# The frozen sources are copied and patched, the patched RTL is synthesized
# with the release's script, and the new logic is copied into the release's
# routed database as the cones of the new and changed registers. Each stage
# runs again only when the content of its inputs changes, as in the release.

SATURATION = $(BUILD)/saturation
SATURATION_PATCH = eco/saturation_flags.patch
SATURATION_SRC = $(SATURATION)/src
SATURATION_SYNTH = $(SATURATION)/synth
SATURATION_CONES = $(SATURATION)/cones
SATURATION_LAYOUT = $(SATURATION)/layout
SATURATION_TIMING = $(SATURATION)/eco
SATURATION_FINAL = $(SATURATION)/final
SATURATION_STAMPS = $(SATURATION)/stamps
SATURATION_DESIGN = $(SATURATION)/design.json
SATURATION_RESULTS = $(FLOW_DIR)/results/sky130hd/gps_correlator/saturation
SATURATION_PREFIX = eco_sat_

# The new clip paths end in the adders' carry, like the release's critical
# path into the banks, so the timing ECO repairs them with margin
SATURATION_SETUP_MARGIN = 1.0

FROZEN_RTL := $(RTL_FILES)
SATURATION_RTL = $(addprefix $(SATURATION_SRC)/,$(FROZEN_RTL))
FROZEN_SOURCES = design.json $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv tests/cases/*.hex model/*.py))

SATURATION_SOURCES_HASH := $(call hash,$(FROZEN_SOURCES) $(SATURATION_PATCH) scripts/eco_design.py,)
SATURATION_SYNTH_HASH := $(call hash,tools/synth.tcl tools/flow.mk flow/cell_count.py $(FLOW_SDC) $(SDC_SOURCES),$(SATURATION_SOURCES_HASH) $(SYNTH_HASH))
SATURATION_CONES_HASH := $(call hash,scripts/eco_cones.py scripts/eco_change_list.py tools/eco_proof.mk,$(SATURATION_SYNTH_HASH) $(FINAL_HASH))
# The ECO layout script reads its settings from the environment, so they
# join its hash
SATURATION_ENV = ECO_START=$(RESULTS)/5_2_route.odb ECO_CHANGES=$(SATURATION_CONES)/changes.txt \
  ECO_FOLDER=$(SATURATION_LAYOUT) ECO_PREFIX=$(SATURATION_PREFIX) ECO_LEAVES=$(SATURATION_LAYOUT)/leaves.txt \
  ECO_LEAF_MARGIN=0.100 ECO_LEAF_REACH_UM=150 \
  ECO_LEAF_BUFFER=sky130_fd_sc_hd__clkbuf_1 ECO_LEAF_INVERTER=sky130_fd_sc_hd__clkinv_1 \
  ECO_LEAF_BUFFERS="sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s25_1" \
  ECO_LEAF_INVERTERS="sky130_fd_sc_hd__clkinv_1 sky130_fd_sc_hd__clkinv_2" ECO_LEAF_SLEW_NS=0.150 MODE_SDC=constraints/high_rate.sdc \
  ECO_SLOW_RULES=$(ss_100C_1v60_RULES) SLOW_LIBS="$(SLOW_CELL_LIB) $(SRAM_LIBS)"

SATURATION_LAYOUT_HASH := $(call hash,flow/saturation_eco.tcl flow/global_route.tcl flow/tie_padding.tcl constraints/high_rate.sdc $(SDC_SOURCES),$(SATURATION_CONES_HASH) $(ECO_HASH) $(SATURATION_ENV))
SATURATION_TIMING_HASH := $(call hash,flow/eco.tcl flow/tie_padding.tcl flow/global_route.tcl flow/extract_corner.tcl flow/report_stage.tcl $(MODE_SDCS) $(SDC_SOURCES),$(SATURATION_LAYOUT_HASH) $(SATURATION_SETUP_MARGIN))
SATURATION_FINAL_HASH := $(call hash,flow/gds_pins.py flow/check_chains.tcl flow/extract_corner.tcl,$(SATURATION_TIMING_HASH))
SATURATION_REPORT_HASH := $(call hash,flow/report_stage.tcl flow/picture.tcl $(MODE_SDCS) $(SDC_SOURCES),$(SATURATION_FINAL_HASH))

.PHONY: saturation-sources saturation-synth saturation-cones saturation-layout saturation saturation-synthesis

# Frozen sources, patched. The patch must apply exactly: no fuzz and no
# offset. The patched model then writes the cases that the patched bench
# reads, and the sign-off reads the patched design through its own JSON.
saturation-sources: $(SATURATION_STAMPS)/sources.$(SATURATION_SOURCES_HASH)
$(SATURATION_STAMPS)/sources.$(SATURATION_SOURCES_HASH):
	rm -rf $(SATURATION_SRC) && mkdir -p $(SATURATION_SRC)/tests $(SATURATION_STAMPS)
	cp -r rtl tb design.json $(SATURATION_SRC)/
	mkdir -p $(SATURATION_SRC)/model && cp model/*.py $(SATURATION_SRC)/model/
	cp -r tests/cases $(SATURATION_SRC)/tests/
	patch -d $(SATURATION_SRC) -p1 -F0 -N --dry-run -i $(abspath $(SATURATION_PATCH)) > $(SATURATION)/patch.txt 2>&1 || \
	  { cat $(SATURATION)/patch.txt; echo "saturation: the patch does not apply to the frozen sources"; exit 1; }
	! grep -E -i 'offset|fuzz|reversed|ignor|malformed' $(SATURATION)/patch.txt
	patch -d $(SATURATION_SRC) -p1 -F0 -N -s -i $(abspath $(SATURATION_PATCH))
	cat $(SATURATION)/patch.txt
	python3 $(SATURATION_SRC)/model/make_cases.py > $(SATURATION)/cases.txt
	python3 scripts/eco_design.py --source $(SATURATION_SRC) --out $(SATURATION_DESIGN)
	rm -f $(SATURATION_STAMPS)/sources.*
	touch $@

# The patched RTL through the release's synthesis, with the release's
# floorplan, whose outline and macros the ECO keeps
saturation-synth: $(SATURATION_STAMPS)/synth.$(SATURATION_SYNTH_HASH)
$(SATURATION_STAMPS)/synth.$(SATURATION_SYNTH_HASH): $(SATURATION_STAMPS)/sources.$(SATURATION_SOURCES_HASH) $(STAMPS)/synth.$(SYNTH_HASH)
	rm -rf $(SATURATION_SYNTH) && mkdir -p $(SATURATION_SYNTH)
	$(MAKE) --no-print-directory saturation-synthesis RTL_FILES="$(SATURATION_RTL)"
	python3 flow/cell_count.py $(SATURATION_SYNTH)/gps_correlator.v > $(SATURATION_SYNTH)/cells_by_module.txt
	rm -f $(SATURATION_STAMPS)/synth.*
	touch $@

saturation-synthesis:
	$(call run_synthesis,$(SATURATION_SYNTH),$(FLOW_DIR)/floorplan.def)

# What to copy into the routed database: the cones of the new and changed
# registers, cut where the frozen netlist already computes a net, each cut
# proved by the equivalence checker
saturation-cones: $(SATURATION_STAMPS)/cones.$(SATURATION_CONES_HASH)
$(SATURATION_STAMPS)/cones.$(SATURATION_CONES_HASH): $(SATURATION_STAMPS)/synth.$(SATURATION_SYNTH_HASH) $(STAMPS)/final.$(FINAL_HASH)
	rm -rf $(SATURATION_CONES) && mkdir -p $(SATURATION_CONES)
	python3 scripts/eco_cones.py --frozen $(FINAL_DIR)/gps_correlator.v --patched $(SATURATION_SYNTH)/gps_correlator.v \
	  --liberty $(SLOW_CELL_LIB) $(SRAM_LIBS) --rtl $(SATURATION_SRC)/rtl --prefix $(SATURATION_PREFIX) \
	  --threads $(THREADS) --max-cells 300 --out $(SATURATION_CONES)/changes.json --report $(SATURATION_CONES)/cones.txt \
	  --proof-dir $(SATURATION_CONES)/proofs --prove '$(ECO_PROVE)' > $(SATURATION_CONES)/cones.log 2>&1 || \
	  { tail -n 20 $(SATURATION_CONES)/cones.log; exit 1; }
	python3 scripts/eco_change_list.py $(SATURATION_CONES)/changes.json --out $(SATURATION_CONES)/changes.txt
	head -n 20 $(SATURATION_CONES)/cones.txt
	rm -f $(SATURATION_STAMPS)/cones.*
	touch $@

# The functional ECO on the release's routed database, before its fill.
# A survey in a session of its own first measures how much each clock tree
# net's sinks move with load.
saturation-layout: $(SATURATION_STAMPS)/layout.$(SATURATION_LAYOUT_HASH)
$(SATURATION_STAMPS)/layout.$(SATURATION_LAYOUT_HASH): $(SATURATION_STAMPS)/cones.$(SATURATION_CONES_HASH) $(STAMPS)/eco.$(ECO_HASH)
	rm -rf $(SATURATION_LAYOUT) && mkdir -p $(SATURATION_LAYOUT)
	$(SATURATION_ENV) ECO_SURVEY=$(SATURATION_LAYOUT)/leaves.txt \
	  $(call run_router,flow/saturation_eco.tcl,$(SATURATION_LAYOUT)/survey.log) || { tail -n 20 $(SATURATION_LAYOUT)/survey.log; exit 1; }
	$(SATURATION_ENV) \
	  $(call run_router,flow/saturation_eco.tcl,$(SATURATION_LAYOUT)/eco.log) || { tail -n 20 $(SATURATION_LAYOUT)/eco.log; exit 1; }
	grep -E '^(Start|Step)' $(SATURATION_LAYOUT)/eco_layout.txt
	rm -f $(SATURATION_STAMPS)/layout.*
	touch $@

# The release's timing ECO stage, with the start cells kept in place and a
# setup margin for the new paths, then the release's fill, final report and
# GDS as a variant of the stock flow. Each mode is timed at both corners
# with each corner's extraction before and after the timing ECO.
SATURATION_ORFS = $(ORFS) FLOW_VARIANT=saturation

# $(1) database, $(2) folder
define saturation_modes
	mkdir -p $(2)
	$(foreach corner,$(SIGNOFF_CORNERS), \
	  VIEWS_DB=$(1) EXTRACT_CORNER=$(corner) EXTRACT_RULES=$($(corner)_RULES) VIEWS_SPEF=$(abspath $(2))/$(corner).spef \
	    $(call run_router,flow/extract_corner.tcl,$(2)/extract_$(corner).log) || exit 1;)
	$(call report_stage,$(1),$(abspath $(2))/ss_100C_1v60.spef,$(2),$(abspath $(2))/ff_n40C_1v95.spef)
	grep -H 'worst slack' $(2)/timing_*.txt
endef

$(SATURATION_STAMPS)/timing.$(SATURATION_TIMING_HASH): $(SATURATION_STAMPS)/layout.$(SATURATION_LAYOUT_HASH)
	rm -rf $(SATURATION_TIMING) $(SATURATION_RESULTS) && mkdir -p $(SATURATION_TIMING) $(SATURATION_RESULTS)
	$(call saturation_modes,$(SATURATION_LAYOUT)/5_route.odb,$(SATURATION_TIMING)/before)
	ECO_IN=$(SATURATION_LAYOUT)/5_route.odb ECO_OUT=$(SATURATION_RESULTS)/5_2_route.odb ECO_REPORT=$(SATURATION_TIMING)/eco.txt \
	LAYOUT_SDC=$(abspath $(FLOW_DIR)/flow.sdc) DONT_USE_CELLS="$(ECO_DONT_USE)" ECO_HOLD_MARGIN=0.05 ECO_KEEP_PLACEMENT=1 \
	ECO_SETUP_MARGIN=$(SATURATION_SETUP_MARGIN) \
	ECO_SLOW_RULES=$(ss_100C_1v60_RULES) ECO_FAST_RULES=$(ff_n40C_1v95_RULES) \
	SLOW_LIBS="$(SLOW_CELL_LIB) $(SRAM_LIBS)" FAST_LIBS="$(FAST_CELL_LIB) $(FAST_SRAM_LIBS)" \
	  $(call run_router,flow/eco.tcl,$(SATURATION_TIMING)/eco.log) || { tail -n 20 $(SATURATION_TIMING)/eco.log; exit 1; }
	tail -n 1 $(SATURATION_TIMING)/eco.txt
	$(call saturation_modes,$(SATURATION_RESULTS)/5_2_route.odb,$(SATURATION_TIMING)/after)
	cp $(RESULTS)/5_1_grt.sdc $(SATURATION_RESULTS)/5_1_grt.sdc
	$(foreach step,5_3_fillcell 5_route 5_route.sdc 6_1_fill 6_1_fill.sdc 6_final.sdc 6_report gds,$(SATURATION_ORFS) do-$(step) &&) true
	rm -f $(SATURATION_STAMPS)/timing.*
	touch $@

# Final layout of the ECO: database, netlist, GDS, chains and extraction,
# as for the release
$(SATURATION_STAMPS)/final.$(SATURATION_FINAL_HASH): $(SATURATION_STAMPS)/timing.$(SATURATION_TIMING_HASH)
	rm -rf $(SATURATION_FINAL) && mkdir -p $(SATURATION_FINAL)
	cp $(SATURATION_RESULTS)/6_final.def $(SATURATION_FINAL)/gps_correlator.def
	cp $(SATURATION_RESULTS)/6_final.v $(SATURATION_FINAL)/gps_correlator.v
	cp $(SATURATION_RESULTS)/6_final.spef $(SATURATION_FINAL)/gps_correlator.spef
	python3 flow/gds_pins.py $(SATURATION_RESULTS)/6_final.gds $(SATURATION_FINAL)/gps_correlator.gds
	CHAIN_DB=$(SATURATION_RESULTS)/6_final.odb CHAIN_COUNT=16 \
	  $(call run_router,flow/check_chains.tcl,$(SATURATION_FINAL)/chains.txt) || { tail -n 5 $(SATURATION_FINAL)/chains.txt; exit 1; }
	$(foreach corner,$(SIGNOFF_CORNERS), \
	  VIEWS_DB=$(SATURATION_RESULTS)/6_final.odb EXTRACT_CORNER=$(corner) EXTRACT_RULES=$($(corner)_RULES) \
	  VIEWS_SPEF=$(abspath $(SATURATION_FINAL))/gps_correlator_$(corner).spef \
	    $(call run_router,flow/extract_corner.tcl,$(SATURATION_FINAL)/extract_$(corner).log) || exit 1;)
	rm -f $(SATURATION_STAMPS)/final.*
	touch $@

saturation: $(SATURATION_STAMPS)/report.$(SATURATION_REPORT_HASH)
$(SATURATION_STAMPS)/report.$(SATURATION_REPORT_HASH): $(SATURATION_STAMPS)/final.$(SATURATION_FINAL_HASH)
	rm -f $(SATURATION_FINAL)/timing_* $(SATURATION_FINAL)/clocks_*
	$(call report_stage,$(SATURATION_RESULTS)/6_final.odb,$(abspath $(SATURATION_FINAL)/gps_correlator_ss_100C_1v60.spef),$(SATURATION_FINAL),$(abspath $(SATURATION_FINAL)/gps_correlator_ff_n40C_1v95.spef))
	PICTURE_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" PICTURE_DEF=$(SATURATION_FINAL)/gps_correlator.def \
	PICTURE=$(SATURATION_FINAL)/gps_correlator.png PICTURE_RESOLUTION=2 \
	  $(call run_viewer,flow/picture.tcl,$(SATURATION_FINAL)/picture.log)
	rm -f $(SATURATION_STAMPS)/report.*
	touch $@

# The own checks on the ECO's layout, with the patched RTL, bench and cases:
# those of the release, and no existing core_clk sink of the release moving
# by more than 5 ps. The hand-off views and the reports for the integration
# tables of release 1.2 come from here.
SATURATION_CHECKS = $(SATURATION)/checks
SATURATION_VARS = FINAL_DIR=$(SATURATION_FINAL) RESULTS=$(SATURATION_RESULTS) CHECKS_DIR=$(SATURATION_CHECKS) \
  CHECK_RTL_FILES="$(SATURATION_RTL)" BENCH_FILE=$(SATURATION_SRC)/tb/gps_correlator_tb.sv \
  CASES_DIR=$(SATURATION_SRC)/tests/cases VIEWS_DB=$(SATURATION_RESULTS)/6_final.odb VIEWS_FINAL=$(SATURATION_FINAL) \
  HANDOFF_DIR=$(SATURATION)/handoff HANDOFF_LOGS=$(SATURATION)/handoff_logs HANDOFF_REPORTS=$(SATURATION)/reports \
  FINAL_REPORT_STAMP=$(SATURATION_STAMPS)/report.$(SATURATION_REPORT_HASH) \
  LAYOUT_STAMP=$(SATURATION_STAMPS)/timing.$(SATURATION_TIMING_HASH)

.PHONY: saturation-checks saturation-equivalence saturation-sinks saturation-tables saturation-signoff saturation-function saturation-patch
saturation-checks: saturation
	status=0; \
	$(MAKE) --no-print-directory -k views own-checks check-clocks $(SATURATION_VARS) || status=1; \
	$(MAKE) --no-print-directory saturation-sinks || status=1; \
	$(MAKE) --no-print-directory saturation-equivalence || status=1; \
	exit $$status

# The ECO's final netlist against the patched RTL, as the release's placed
# netlist is proved against its RTL
saturation-equivalence: saturation
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_NEEDS= EQUIVALENCE_DB=$(SATURATION_RESULTS)/6_final.odb \
	  EQUIVALENCE_RTL="$(SATURATION_RTL)" EQUIVALENCE_DIR=$(SATURATION)/equivalence

# Late arrival of every clock sink on both layouts in high-rate mode at the
# slow corner, each with its own extraction
SATURATION_SINK_LIBS = $(SLOW_CELL_LIB) $(SRAM_LIBS)
saturation-sinks: saturation
	mkdir -p $(SATURATION_CHECKS)/sinks
	MODE_SDC=constraints/high_rate.sdc TIMING_LIBS="$(SATURATION_SINK_LIBS)" STAGE_DB=$(RESULTS)/6_final.odb \
	STAGE_PARASITICS=$(FINAL_DIR)/gps_correlator_ss_100C_1v60.spef CLOCK_SINKS=$(SATURATION_CHECKS)/sinks/release.txt \
	  $(call run_router,flow/clock_sinks.tcl,$(SATURATION_CHECKS)/sinks/release.log)
	MODE_SDC=constraints/high_rate.sdc TIMING_LIBS="$(SATURATION_SINK_LIBS)" STAGE_DB=$(SATURATION_RESULTS)/6_final.odb \
	STAGE_PARASITICS=$(SATURATION_FINAL)/gps_correlator_ss_100C_1v60.spef CLOCK_SINKS=$(SATURATION_CHECKS)/sinks/eco.txt \
	  $(call run_router,flow/clock_sinks.tcl,$(SATURATION_CHECKS)/sinks/eco.log)
	python3 scripts/clock_sink_shift.py --before $(SATURATION_CHECKS)/sinks/release.txt \
	  --after $(SATURATION_CHECKS)/sinks/eco.txt --limit-ps 5 > $(SATURATION_CHECKS)/sinks/shift.txt || \
	  { cat $(SATURATION_CHECKS)/sinks/shift.txt; exit 1; }
	cat $(SATURATION_CHECKS)/sinks/shift.txt

# Tables of the integration notes from the ECO's layout
saturation-tables:
	$(MAKE) --no-print-directory doc-tables $(SATURATION_VARS)

# The patch and the patched design's function: the patched model's tests,
# the lock, the design and the bench, for CI
saturation-patch: saturation-sources

SATURATION_CONFIG = signoff/gps_correlator_saturation.toml
# The ECO's sign-off takes its own arguments, so that a run can record the
# ECO's new figures while the release's are compared with the record
SATURATION_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
saturation-function: saturation-sources
	$(PYTEST) $(SATURATION_SRC)/model
	signoff run $(SATURATION_CONFIG) -j $(THREADS) -D build=$(BUILD) --only lock,design,bench --out $(SIGNOFF_OUT)/saturation_function

# The ECO's own checks and its whole sign-off
saturation-signoff: saturation
	status=0; \
	$(MAKE) --no-print-directory -k saturation-checks || status=1; \
	mkdir -p $(SIGNOFF_OUT); \
	flock --nonblock $(SIGNOFF_OUT)/saturation.lock \
	  signoff run $(SATURATION_CONFIG) -j $(SIGNOFF_JOBS) -D build=$(BUILD) $(SATURATION_SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/saturation \
	  > $(SIGNOFF_OUT)/saturation.log 2>&1 || status=1; \
	tail -n 5 $(SIGNOFF_OUT)/saturation.log; \
	exit $$status
