# Reports for the handover: power by activity window and corner, clock
# insertion by pin, scan chains by clock, and the tables of the integration
# notes made from them

HANDOFF_REPORTS ?= $(BUILD)/reports

# The layout that the reports describe, by the stamps of its last stages
FINAL_REPORT_STAMP ?= $(STAMPS)/final_report.$(FINAL_REPORT_HASH)
LAYOUT_STAMP ?= $(STAMPS)/eco.$(ECO_HASH)

.PHONY: power-reports clock-latency scan-chains handoff-tables doc-tables

# make signoff runs these with the own checks, so that a failure is counted
# there and the sign-off still runs
own-checks: power-reports clock-latency scan-chains check-pins

# Activity of the bench's idle and workload windows on POWER_NETLIST. The
# idle-power check writes the same files, so within one make run they are
# made once.
POWER_WINDOWS = idle sustained
ACTIVITY_TEST_idle = idle
ACTIVITY_TEST_sustained = workload

$(POWER_WINDOWS:%=$(CHECKS_DIR)/power/%.vcd): $(CHECKS_DIR)/power/%.vcd: $(POWER_NETLIST) $(ACTIVITY_BENCH) $(SIM_SRAMS) $(wildcard $(CASES_DIR)/*.hex)
	python3 scripts/activity_window.py --test $(ACTIVITY_TEST_$*) --window $* --work $(CHECKS_DIR)/power \
	  --out $@ --simulate "$(call simulate_netlist,$(POWER_NETLIST),$(ACTIVITY_BENCH),power_activity_tb) $(CASES_PLUSARG)"

# Power of the routed netlist with its extracted parasitics at the typical
# and the sign-off corner, in high-rate mode like both windows. The typical
# corner takes the nominal extraction and the slow one its own, as its
# timing does. The SRAMs are taken at the specification's 4 mW while their
# clock runs.
POWER_CORNERS ?= tt_025C_1v80 ss_100C_1v60
POWER_SPEF_tt_025C_1v80 ?= $(POWER_SPEF)
POWER_SPEF_ss_100C_1v60 ?= $(FINAL_DIR)/gps_correlator_ss_100C_1v60.spef
POWER_SRAM_MW = 4
POWER_TABLE_REPORTS = $(foreach corner,$(POWER_CORNERS),$(foreach window,$(POWER_WINDOWS),$(HANDOFF_REPORTS)/power/$(window)_$(corner).rpt))

power-reports: $(POWER_WINDOWS:%=$(CHECKS_DIR)/power/%.vcd) $(STAMPS)/views.$(VIEWS_HASH)
	rm -rf $(HANDOFF_REPORTS)/power $(HANDOFF_REPORTS)/power.txt
	mkdir -p $(HANDOFF_REPORTS)/power
	$(foreach corner,$(POWER_CORNERS), \
	  for window in $(POWER_WINDOWS); do \
	    POWER_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" \
	    POWER_LIBS="$(CELL_LIBRARY)/lib/sky130_fd_sc_hd__$(corner).lib $(SRAM_LIBS)" \
	    POWER_DEF=$(POWER_DEF) POWER_SPEF=$(POWER_SPEF_$(corner)) POWER_SDC=constraints/high_rate.sdc \
	    POWER_SCOPE=power_activity_tb/bench/dut POWER_ACTIVITY=$(CHECKS_DIR)/power/$$window.vcd \
	    POWER_REPORT=$(HANDOFF_REPORTS)/power/$${window}_$(corner).rpt \
	      $(call run_power,scripts/power_report.tcl,$(HANDOFF_REPORTS)/power/$${window}_$(corner).log) || exit 1; \
	  done;)
	python3 scripts/power_ratio.py --table $(HANDOFF_REPORTS)/power.txt --core-clock pll_clk --sram-mw $(POWER_SRAM_MW) \
	  $(POWER_TABLE_REPORTS)

# Insertion delay from each clock pin to its register and SRAM clock pins,
# early and late, in every mode at the slow and the fast corner, on the
# routed database, with the final stage's extraction at each corner, which
# the hand-off views carry too
LATENCY_DB ?= $(RESULTS)/6_final.odb
LATENCY_SPEF_slow ?= $(FINAL_DIR)/gps_correlator_ss_100C_1v60.spef
LATENCY_SPEF_fast ?= $(FINAL_DIR)/gps_correlator_ff_n40C_1v95.spef

clock-latency: $(STAMPS)/views.$(VIEWS_HASH) $(FINAL_REPORT_STAMP)
	rm -rf $(HANDOFF_REPORTS)/latency $(HANDOFF_REPORTS)/clock_latency.txt
	mkdir -p $(HANDOFF_REPORTS)/latency
	for corner in slow fast; do \
	  if [ $$corner = slow ]; then \
	    libs="$(SLOW_CELL_LIB) $(SRAM_LIBS)"; spef=$(LATENCY_SPEF_slow); \
	  else \
	    libs="$(FAST_CELL_LIB) $(FAST_SRAM_LIBS)"; spef=$(LATENCY_SPEF_fast); \
	  fi; \
	  for sdc in $(MODE_SDCS); do \
	    mode=$$(basename $$sdc .sdc); \
	    MODE_SDC=$$sdc TIMING_LIBS="$$libs" LATENCY_DB=$(LATENCY_DB) LATENCY_SPEF=$$spef \
	    LATENCY_TABLE=$(HANDOFF_REPORTS)/clock_latency.txt \
	      $(call run_router,scripts/clock_latency.tcl,$(HANDOFF_REPORTS)/latency/$${mode}_$$corner.log) \
	      || { tail -n 1 $(HANDOFF_REPORTS)/latency/$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
	cat $(HANDOFF_REPORTS)/clock_latency.txt

# Scan chains of the final database, with the functional clock of every
# flop in high-rate mode, walked by the final stage's chain check
scan-chains: $(STAMPS)/views.$(VIEWS_HASH) $(FINAL_REPORT_STAMP)
	mkdir -p $(HANDOFF_REPORTS)
	rm -f $(HANDOFF_REPORTS)/scan_chains.txt
	TIMING_LIBS="$(SLOW_CELL_LIB) $(SRAM_LIBS)" CHAIN_CHECK=flow/check_chains.tcl CHAIN_DB=$(LATENCY_DB) CHAIN_COUNT=16 \
	MODE_SDC=constraints/high_rate.sdc CHAIN_TABLE=$(HANDOFF_REPORTS)/scan_chains.txt \
	  $(call run_router,scripts/scan_chains.tcl,$(HANDOFF_REPORTS)/scan_chains.log) \
	  || { tail -n 3 $(HANDOFF_REPORTS)/scan_chains.log; exit 1; }
	tail -n 1 $(HANDOFF_REPORTS)/scan_chains.log

# Tables of the integration notes, from the reports above, the final
# stage's own reports and the views' read-back check. Make builds none of
# these: the tables quote the run named by RUN, so every input must stand,
# come from the layout of this checkout and be newer than it.
HANDOFF_TABLES = $(HANDOFF_REPORTS)/tables
DOC_TABLES = doc/tables
TABLES_COMMIT = $(shell git rev-parse --short HEAD 2>/dev/null)$(shell git status --porcelain -- . ':!$(DOC_TABLES)' 2>/dev/null | grep -q . && echo -dirty)
RATE_CLOCK_REPORTS = $(foreach mode,high_rate low_rate,$(foreach corner,slow fast,$(FINAL_DIR)/clocks_$(mode)_$(corner).txt))
CHECK_SUMMARY = $(CHECK_DIR)/summary.txt
HANDOFF_STAMP = $(STAMPS)/handoff.$(HANDOFF_HASH)

# $(1) inputs, $(2) the stamp that they must be newer than
define tables_inputs
	for input in $(1); do \
	  test -s $$input || { echo "HANDOFF TABLES FAIL: $$input is missing or empty"; exit 1; }; \
	  test $$input -nt $(2) || { echo "HANDOFF TABLES FAIL: $$input is older than the layout of $(2)"; exit 1; }; \
	done
endef

# $(1) table, $(2) its file, $(3) inputs, $(4) options
define handoff_table
	python3 scripts/handoff_tables.py $(1) $(3) $(4) --run $(RUN) --out $(HANDOFF_TABLES).new/$(2) \
	  --note "Generated by make handoff-tables RUN=$(RUN) at commit $(TABLES_COMMIT) from $(strip $(3)). Do not edit."
endef

handoff-tables:
	test -n "$(RUN)" || { echo "HANDOFF TABLES FAIL: name the run of record, RUN=name"; exit 1; }
	test -n "$(TABLES_COMMIT)" || { echo "HANDOFF TABLES FAIL: no git commit"; exit 1; }
	test -f $(FINAL_REPORT_STAMP) || { echo "HANDOFF TABLES FAIL: $(BUILD) holds no layout of this checkout's flow"; exit 1; }
	test -f $(HANDOFF_STAMP) || { echo "HANDOFF TABLES FAIL: $(BUILD) holds no hand-off views of this checkout"; exit 1; }
	rm -rf $(HANDOFF_TABLES) $(HANDOFF_TABLES).new
	mkdir -p $(HANDOFF_TABLES).new
	$(call tables_inputs,$(FINAL_DIR)/gps_correlator.def $(FINAL_DIR)/chains.txt $(RATE_CLOCK_REPORTS),$(LAYOUT_STAMP))
	$(call tables_inputs,$(HANDOFF_REPORTS)/clock_latency.txt $(HANDOFF_REPORTS)/scan_chains.txt $(POWER_TABLE_REPORTS),$(FINAL_REPORT_STAMP))
	$(call tables_inputs,$(CHECK_SUMMARY),$(HANDOFF_STAMP))
	$(call handoff_table,pins,pins.rst,$(FINAL_DIR)/gps_correlator.def)
	$(call handoff_table,supplies,supplies.rst,$(FINAL_DIR)/gps_correlator.def)
	$(call handoff_table,latency,clock_latency.rst,$(HANDOFF_REPORTS)/clock_latency.txt)
	$(call handoff_table,insertion,core_insertion.rst,$(RATE_CLOCK_REPORTS))
	$(call handoff_table,chains,scan_chains.rst,$(HANDOFF_REPORTS)/scan_chains.txt $(FINAL_DIR)/chains.txt)
	$(call handoff_table,power,power.rst,$(POWER_TABLE_REPORTS),--core-clock pll_clk --sram-mw $(POWER_SRAM_MW))
	$(call handoff_table,views,views.rst,$(CHECK_SUMMARY))
	$(call tables_inputs,$(SPARE_CHECK_DIR)/spare_groups.tsv $(SPARE_CHECK_DIR)/spares.txt,$(FINAL_REPORT_STAMP))
	$(call handoff_table,spares,spares.rst,$(SPARE_CHECK_DIR)/spare_groups.tsv $(FLOW_DIR)/spares/groups.tsv $(SPARE_CHECK_DIR)/spares.txt)
	mv $(HANDOFF_TABLES).new $(HANDOFF_TABLES)

# The same tables into the documents, to be committed with them
doc-tables: handoff-tables
	mkdir -p $(DOC_TABLES)
	rm -f $(DOC_TABLES)/*.rst
	cp $(HANDOFF_TABLES)/*.rst $(DOC_TABLES)/
	head -qn 1 $(DOC_TABLES)/*.rst

# Pins, pin order and die edges of the placed design against the
# integration notes' pin table of release 1.2.1, with which the chip was
# floorplanned. The table is written again from the placed DEF by the same
# script and must be equal but for its note and the run named in its titles.
PINS_RELEASE = 333fbca
PINS_CHECK = $(HANDOFF_REPORTS)/pins_check

.PHONY: check-pins
check-pins: $(STAMPS)/export.$(EXPORT_HASH)
	rm -rf $(PINS_CHECK) && mkdir -p $(PINS_CHECK)
	git show $(PINS_RELEASE):doc/tables/pins.rst > $(PINS_CHECK)/release.rst
	python3 scripts/handoff_tables.py pins $(PLACE_DIR)/gps_correlator.def --run layout --out $(PINS_CHECK)/layout.rst --note "pin check"
	sed '1d;s/, run [A-Za-z0-9_]*//' $(PINS_CHECK)/release.rst > $(PINS_CHECK)/release.txt
	sed '1d;s/, run [A-Za-z0-9_]*//' $(PINS_CHECK)/layout.rst > $(PINS_CHECK)/layout.txt
	test -s $(PINS_CHECK)/release.txt || { echo "PINS FAIL: no pin table of release $(PINS_RELEASE)"; exit 1; }
	diff $(PINS_CHECK)/release.txt $(PINS_CHECK)/layout.txt > $(PINS_CHECK)/diff.txt || \
	  { head -n 20 $(PINS_CHECK)/diff.txt; echo "PINS FAIL: the pins differ from release $(PINS_RELEASE)"; exit 1; }
	echo "PINS PASS: $$(grep -c '^   \* - ' $(PINS_CHECK)/layout.txt) table rows equal to release $(PINS_RELEASE)"
