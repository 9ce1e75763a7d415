# Hand-off views of the final layout, and their read-back check

VIEWS_DB ?= $(RESULTS)/6_final.odb
VIEWS_FINAL ?= $(FINAL_DIR)
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_LOGS ?= $(BUILD)/handoff_logs

VIEWS_MODES = $(basename $(notdir $(MODE_SDCS)))
VIEWS_CORNERS = $(SIGNOFF_CORNERS)
ss_100C_1v60_LIBS = $(SLOW_CELL_LIB) $(SRAM_LIBS)
ff_n40C_1v95_LIBS = $(FAST_CELL_LIB) $(FAST_SRAM_LIBS)

# The flow's own layout is built first. Any other database, named on the
# command line, is taken as it stands.
ifeq ($(VIEWS_DB),$(RESULTS)/6_final.odb)
  VIEWS_LAYOUT = $(STAMPS)/final.$(FINAL_HASH)
else
  VIEWS_LAYOUT = $(VIEWS_DB) $(VIEWS_FINAL)/gps_correlator.gds
endif

VIEWS_SCRIPTS = flow/views.mk flow/write_views.tcl flow/write_mode_sdc.tcl flow/write_timing_model.tcl
HANDOFF_HASH := $(call hash,$(VIEWS_SCRIPTS) $(MODE_SDCS) $(SDC_SOURCES),$(VIEWS_DB) $(VIEWS_FINAL) $(HANDOFF_DIR) $(VIEWS_LAYOUT))

# $(1) script, $(2) log; the log's end is shown when the script fails
run_view_script = $(call run_router,$(1),$(2)) || { tail -n 20 $(2); exit 1; }

HANDOFF_VIEWS = gps_correlator.gds gps_correlator.lef gps_correlator.v gps_correlator_power.v \
  $(foreach corner,$(VIEWS_CORNERS),gps_correlator_$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),gps_correlator_$(mode)_$(corner).sdc gps_correlator_$(mode)_$(corner).lib))

.PHONY: views check-views
views: $(STAMPS)/handoff.$(HANDOFF_HASH)
	$(MAKE) --no-print-directory check-views

# Other targets can ask for a single view by its file
$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS)): $(STAMPS)/handoff.$(HANDOFF_HASH) ;

$(STAMPS)/handoff.$(HANDOFF_HASH): $(VIEWS_LAYOUT)
	rm -rf $(HANDOFF_DIR) $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS) $(STAMPS)
	cp $(VIEWS_FINAL)/gps_correlator.gds $(HANDOFF_DIR)/gps_correlator.gds
	VIEWS_DB=$(VIEWS_DB) VIEWS_LEF=$(HANDOFF_DIR)/gps_correlator.lef \
	VIEWS_NETLIST=$(HANDOFF_DIR)/gps_correlator.v VIEWS_POWER_NETLIST=$(HANDOFF_DIR)/gps_correlator_power.v \
	  $(call run_view_script,flow/write_views.tcl,$(HANDOFF_LOGS)/views.log)
	$(foreach corner,$(VIEWS_CORNERS),cp $(VIEWS_FINAL)/gps_correlator_$(corner).spef $(HANDOFF_DIR)/;)
	$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS), \
	  TIMING_LIBS="$($(corner)_LIBS)" VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(HANDOFF_DIR)/gps_correlator_$(corner).spef \
	  MODE_SDC=$(filter %/$(mode).sdc,$(MODE_SDCS)) VIEWS_SDC=$(HANDOFF_DIR)/gps_correlator_$(mode)_$(corner).sdc \
	    $(call run_view_script,flow/write_mode_sdc.tcl,$(HANDOFF_LOGS)/sdc_$(mode)_$(corner).log); \
	  TIMING_LIBS="$($(corner)_LIBS)" VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(HANDOFF_DIR)/gps_correlator_$(corner).spef \
	  VIEWS_SDC=$(HANDOFF_DIR)/gps_correlator_$(mode)_$(corner).sdc MODEL_LIBRARY=gps_correlator_$(mode)_$(corner) \
	  VIEWS_MODEL=$(HANDOFF_DIR)/gps_correlator_$(mode)_$(corner).lib \
	    $(call run_view_script,flow/write_timing_model.tcl,$(HANDOFF_LOGS)/model_$(mode)_$(corner).log);))
	rm -f $(STAMPS)/handoff.*
	touch $@

# Read-back check of whatever stands in the hand-off folder. Every session
# runs even when an earlier one fails, and the judge sees them all. The
# abstract is read with the flow's technology LEF and again with the kit's
# own.
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)
KIT_TECH_LEF = $(CELL_LIBRARY)/techlef/sky130_fd_sc_hd__nom.tlef
CHECK_DIR = $(HANDOFF_LOGS)/check
VIEWS_MODELS = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(HANDOFF_DIR)/gps_correlator_$(mode)_$(corner).lib))

check-views:
	rm -rf $(CHECK_DIR) && mkdir -p $(CHECK_DIR)
	status=0; \
	CHECK_PART=abstract TECH_LEF=$(TECH_LEF) CHECK_LEF=$(HANDOFF_DIR)/gps_correlator.lef \
	CHECK_RESULT=$(CHECK_DIR)/abstract.txt \
	  $(call run_router,scripts/check_views.tcl,$(CHECK_DIR)/abstract.log) || status=1; \
	CHECK_PART=abstract TECH_LEF=$(KIT_TECH_LEF) CHECK_LEF=$(HANDOFF_DIR)/gps_correlator.lef \
	CHECK_RESULT=$(CHECK_DIR)/abstract_kit.txt \
	  $(call run_router,scripts/check_views.tcl,$(CHECK_DIR)/abstract_kit.log) || status=1; \
	CHECK_PART=models CHECK_MODELS="$(VIEWS_MODELS)" CHECK_RESULT=$(CHECK_DIR)/models.txt \
	  $(call run_router,scripts/check_views.tcl,$(CHECK_DIR)/models.log) || status=1; \
	CHECK_PART=power TECH_LEF=$(TECH_LEF) CHECK_CELL_LEFS="$(CELL_LEF) $(SRAM_LEFS)" \
	CHECK_NETLIST=$(HANDOFF_DIR)/gps_correlator_power.v CHECK_RESULT=$(CHECK_DIR)/power.txt \
	  $(call run_router,scripts/check_views.tcl,$(CHECK_DIR)/power.log) || status=1; \
	$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS), \
	  CHECK_PART=timing CHECK_LIBS="$($(corner)_LIBS)" CHECK_NETLIST=$(HANDOFF_DIR)/gps_correlator.v \
	  CHECK_SPEF=$(HANDOFF_DIR)/gps_correlator_$(corner).spef CHECK_SDC=$(HANDOFF_DIR)/gps_correlator_$(mode)_$(corner).sdc \
	  CHECK_RESULT=$(CHECK_DIR)/timing_$(mode)_$(corner)_handoff.txt \
	    $(call run_router,scripts/check_views.tcl,$(CHECK_DIR)/timing_$(mode)_$(corner)_handoff.log) || status=1; \
	  CHECK_PART=timing CHECK_LIBS="$($(corner)_LIBS)" CHECK_NETLIST=$(HANDOFF_DIR)/gps_correlator.v \
	  CHECK_SPEF=$(HANDOFF_DIR)/gps_correlator_$(corner).spef CHECK_SOURCE_SDC=$(filter %/$(mode).sdc,$(MODE_SDCS)) \
	  CHECK_RESULT=$(CHECK_DIR)/timing_$(mode)_$(corner)_source.txt \
	    $(call run_router,scripts/check_views.tcl,$(CHECK_DIR)/timing_$(mode)_$(corner)_source.log) || status=1;)) \
	$(VIEWS_PYTHON) scripts/check_views.py --handoff $(HANDOFF_DIR) --results $(CHECK_DIR) \
	  --modes $(VIEWS_MODES) --corners $(VIEWS_CORNERS) --summary $(CHECK_DIR)/summary.txt || status=1; \
	exit $$status
