# Release 2.2.1: the duty-cycle ECO on the routed layout of release 2.2
#
# The PLL chain's stages and the switch gates take new cells in rounds,
# each a table in flow/ that the trials chose on the database of the round
# before; release 2.2.1 has one. The release's fill, final report and GDS
# then follow as a variant of the stock flow. Each stage runs again only
# when the content of its inputs changes, as in the release.

include tools/eco.mk

DUTY = $(BUILD)/duty_cycle
DUTY_RESULTS = $(FLOW_DIR)/results/sky130hd/gps_correlator/duty_cycle
DUTY_ROUNDS_DIR = $(DUTY)/rounds
DUTY_FINAL = $(DUTY)/final
DUTY_STAMPS = $(DUTY)/stamps
DUTY_TABLES = $(sort $(wildcard flow/duty_cycle_round*.txt))
DUTY_ORFS = $(ORFS) FLOW_VARIANT=duty_cycle

# The detailed router's wires differ with its thread count, and the tables
# were chosen on wires routed with four threads
DUTY_THREADS = 4
DUTY_ENV = SLOW_LIBS="$(SLOW_CELL_LIB) $(SRAM_LIBS)"
DUTY_FILL_CELLS = $(foreach size,1 2 4 8,sky130_fd_sc_hd__fill_$(size))

DUTY_HASH := $(call hash,flow/duty_cycle_eco.tcl flow/global_route.tcl flow/tie_padding.tcl $(DUTY_TABLES),$(ECO_HASH) $(DUTY_THREADS))
DUTY_FINAL_HASH := $(call hash,flow/gds_pins.py flow/check_chains.tcl flow/extract_corner.tcl,$(DUTY_HASH))
DUTY_REPORT_HASH := $(call hash,flow/report_stage.tcl flow/picture.tcl $(MODE_SDCS) $(SDC_SOURCES),$(DUTY_FINAL_HASH))

# Each sign-off corner's extraction of a database: $(1) database, $(2) folder
define duty_extract
	$(foreach corner,$(SIGNOFF_CORNERS), \
	  VIEWS_DB=$(1) EXTRACT_CORNER=$(corner) EXTRACT_RULES=$($(corner)_RULES) \
	  VIEWS_SPEF=$(abspath $(2))/gps_correlator_$(corner).spef \
	    $(call run_router,flow/extract_corner.tcl,$(2)/extract_$(corner).log) || exit 1;)
endef

.PHONY: duty-cycle duty-trial duty-search duty-checks

# The rounds on the release's routed database, before its fill, then the
# release's steps to the final database and GDS
$(DUTY_STAMPS)/eco.$(DUTY_HASH): $(STAMPS)/eco.$(ECO_HASH)
	rm -rf $(DUTY_ROUNDS_DIR) $(DUTY_RESULTS) && mkdir -p $(DUTY_ROUNDS_DIR) $(DUTY_RESULTS) $(DUTY_STAMPS)
	test -n "$(DUTY_TABLES)"
	input=$(RESULTS)/5_2_route.odb; \
	for table in $(DUTY_TABLES); do \
	  round=$(DUTY_ROUNDS_DIR)/$$(basename $$table .txt); \
	  $(DUTY_ENV) ECO_IN=$$input ECO_CELLS=$$table ECO_OUT=$$round.odb ECO_REPORT=$$round.txt \
	    $(call run_router_threads,flow/duty_cycle_eco.tcl,$$round.log,$(DUTY_THREADS)) || { tail -n 20 $$round.log; exit 1; }; \
	  tail -n 1 $$round.txt; \
	  input=$$round.odb; \
	done; \
	cp $$input $(DUTY_RESULTS)/5_2_route.odb
	cp $(RESULTS)/5_1_grt.sdc $(RESULTS)/5_2_route.sdc $(DUTY_RESULTS)/
	$(foreach step,5_3_fillcell 5_route 5_route.sdc 6_1_fill 6_1_fill.sdc 6_final.sdc 6_report gds,$(DUTY_ORFS) do-$(step) &&) true
	$(call check_exceptions,$(DUTY_RESULTS)/6_final.odb,$(DUTY_RESULTS)/6_final.sdc,1,duty_cycle_6_final)
	rm -f $(DUTY_STAMPS)/eco.*
	touch $@

# Final layout of the ECO: database, netlist, GDS, chains and extraction,
# as for the release
$(DUTY_STAMPS)/final.$(DUTY_FINAL_HASH): $(DUTY_STAMPS)/eco.$(DUTY_HASH)
	rm -rf $(DUTY_FINAL) && mkdir -p $(DUTY_FINAL)
	cp $(DUTY_RESULTS)/6_final.def $(DUTY_FINAL)/gps_correlator.def
	cp $(DUTY_RESULTS)/6_final.v $(DUTY_FINAL)/gps_correlator.v
	cp $(DUTY_RESULTS)/6_final.spef $(DUTY_FINAL)/gps_correlator.spef
	python3 flow/gds_pins.py $(DUTY_RESULTS)/6_final.gds $(DUTY_FINAL)/gps_correlator.gds
	CHAIN_DB=$(DUTY_RESULTS)/6_final.odb CHAIN_COUNT=16 \
	  $(call run_router,flow/check_chains.tcl,$(DUTY_FINAL)/chains.txt) || { tail -n 5 $(DUTY_FINAL)/chains.txt; exit 1; }
	$(call duty_extract,$(DUTY_RESULTS)/6_final.odb,$(DUTY_FINAL))
	rm -f $(DUTY_STAMPS)/final.*
	touch $@

duty-cycle: $(DUTY_STAMPS)/report.$(DUTY_REPORT_HASH)
$(DUTY_STAMPS)/report.$(DUTY_REPORT_HASH): $(DUTY_STAMPS)/final.$(DUTY_FINAL_HASH)
	rm -f $(DUTY_FINAL)/timing_* $(DUTY_FINAL)/clocks_*
	$(call report_stage,$(DUTY_RESULTS)/6_final.odb,$(abspath $(DUTY_FINAL)/gps_correlator_ss_100C_1v60.spef),$(DUTY_FINAL),$(abspath $(DUTY_FINAL)/gps_correlator_ff_n40C_1v95.spef))
	PICTURE_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" PICTURE_DEF=$(DUTY_FINAL)/gps_correlator.def \
	PICTURE=$(DUTY_FINAL)/gps_correlator.png PICTURE_RESOLUTION=2 \
	  $(call run_viewer,flow/picture.tcl,$(DUTY_FINAL)/picture.log)
	grep -H 'worst slack' $(DUTY_FINAL)/timing_*.txt
	rm -f $(DUTY_STAMPS)/report.*
	touch $@

# One trial for scripts/duty_cycle_trials.py: a round of the ECO on
# TRIAL_IN with the table TRIAL_CELLS, both corners' extraction, and the
# distortion of the path at each corner from its SDF, as the simulation
# reads it, all in TRIAL_DIR. The database, parasitics and SDF (500 MB) go
# unless TRIAL_KEEP is set.
duty-trial: | $(STAMPS)/views.$(VIEWS_HASH)
	mkdir -p $(TRIAL_DIR)
	$(DUTY_ENV) ECO_IN=$(TRIAL_IN) ECO_CELLS=$(TRIAL_CELLS) ECO_OUT=$(TRIAL_DIR)/route.odb ECO_REPORT=$(TRIAL_DIR)/eco.txt \
	ECO_FILL_CELLS="$(DUTY_FILL_CELLS)" \
	  $(call run_router_threads,flow/duty_cycle_eco.tcl,$(TRIAL_DIR)/eco.log,$(DUTY_THREADS)) || { tail -n 20 $(TRIAL_DIR)/eco.log; exit 1; }
	$(foreach corner,$(SIGNOFF_CORNERS), \
	  { VIEWS_DB=$(TRIAL_DIR)/route.odb EXTRACT_CORNER=$(corner) EXTRACT_RULES=$($(corner)_RULES) \
	      VIEWS_SPEF=$(TRIAL_DIR)/gps_correlator_$(corner).spef \
	      $(call run_router,flow/extract_corner.tcl,$(TRIAL_DIR)/extract_$(corner).log) && \
	    SDF_LIBS="$(RATE_LIBS_$(corner))" SDF_DB=$(TRIAL_DIR)/route.odb SDF_SPEF=$(TRIAL_DIR)/gps_correlator_$(corner).spef \
	      SDF_SDC=constraints/electrical.sdc SDF_FILE=$(TRIAL_DIR)/$(corner).sdf SDF_REPORT=$(TRIAL_DIR)/$(corner)_stages.txt \
	      $(call run_router_threads,flow/write_sdf.tcl,$(TRIAL_DIR)/sdf_$(corner).log,1) && \
	    python3 scripts/sdf_path.py --sdf $(TRIAL_DIR)/$(corner).sdf --stages $(TRIAL_DIR)/$(corner)_stages.txt \
	      > $(TRIAL_DIR)/measure_$(corner).txt; } &) \
	wait
	$(foreach corner,$(SIGNOFF_CORNERS),grep -q '^pll_clk at ' $(TRIAL_DIR)/measure_$(corner).txt &&) true
	$(if $(TRIAL_KEEP),,rm -f $(TRIAL_DIR)/route.odb $(TRIAL_DIR)/*.spef $(TRIAL_DIR)/*.sdf)

# A study, not a check: the search on the wires of a round's database
# (DUTY_START, with its extraction in DUTY_START_SPEF), then trials of its
# best sets through the router. The search aims at the router's mean shift
# of each corner, -0.33 and +0.98 ps over the first 419 trials of release
# 2.2.1 (run duty_cycle_01), and the trials learn it again from their own
# results and the logs in DUTY_HISTORY. The trials' best table becomes the
# next round's table in flow/ by hand.
DUTY_START ?= $(RESULTS)/5_2_route.odb
DUTY_START_SPEF ?= $(FINAL_DIR)
DUTY_STUDY ?= $(DUTY)/study
DUTY_TRIALS ?= 60
DUTY_SEARCH_ARGS ?= --rounds 3 --tries 3000 --shift ss_100C_1v60 -0.33 --shift ff_n40C_1v95 0.98
duty-search: | $(STAMPS)/views.$(VIEWS_HASH)
	$(MAKE) --no-print-directory pll-search SEARCH_DB=$(DUTY_START) SEARCH_SPEF_DIR=$(DUTY_START_SPEF) SEARCH_DIR=$(DUTY_STUDY)/search \
	  SEARCH_ARGS="$(DUTY_SEARCH_ARGS)"
	python3 scripts/duty_cycle_trials.py --ranked $(DUTY_STUDY)/search/ranked.txt --start $(abspath $(DUTY_START)) \
	  --work $(DUTY_STUDY)/trials --trials $(DUTY_TRIALS) --out $(DUTY_STUDY)/trials.txt --chosen $(DUTY_STUDY)/chosen.txt \
	  $(if $(DUTY_HISTORY),--history $(DUTY_HISTORY)) --trial "$(MAKE) --no-print-directory duty-trial" $(DUTY_TRIAL_ARGS)

# The own checks on the ECO's layout: those of the release but the base
# record, which holds the rebuilt start database, and the pin check, which
# reads the placed design
DUTY_CHECKS = $(DUTY)/checks
DUTY_VARS = FINAL_DIR=$(DUTY_FINAL) RESULTS=$(DUTY_RESULTS) CHECKS_DIR=$(DUTY_CHECKS) \
  VIEWS_DB=$(DUTY_RESULTS)/6_final.odb VIEWS_FINAL=$(DUTY_FINAL) \
  HANDOFF_DIR=$(DUTY)/handoff HANDOFF_LOGS=$(DUTY)/handoff_logs HANDOFF_REPORTS=$(DUTY)/reports \
  FINAL_REPORT_STAMP=$(DUTY_STAMPS)/report.$(DUTY_REPORT_HASH) LAYOUT_STAMP=$(DUTY_STAMPS)/eco.$(DUTY_HASH)
DUTY_OWN_CHECKS = views rate-switch rate-switch-ss rate-switch-ff reset-x sync-delay scan-flush idle-power \
  equivalence-final spare-check check-clocks power-reports clock-latency scan-chains

duty-checks: duty-cycle
	$(MAKE) --no-print-directory -k $(DUTY_OWN_CHECKS) $(DUTY_VARS)
