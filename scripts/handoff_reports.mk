# Reports for the handover: power by activity window and corner, clock insertion by pin

HANDOFF_REPORTS ?= $(BUILD)/reports

.PHONY: power-reports clock-latency pin-table

# make signoff runs both with the own checks, so that a failure is counted
# there and the sign-off still runs
own-checks: power-reports clock-latency

# Activity of the bench's idle and workload windows on POWER_NETLIST. The
# idle-power check writes the same files, so within one make run they are
# made once.
POWER_WINDOWS = idle sustained
ACTIVITY_TEST_idle = idle
ACTIVITY_TEST_sustained = workload

$(POWER_WINDOWS:%=$(CHECKS_DIR)/power/%.vcd): $(CHECKS_DIR)/power/%.vcd: $(POWER_NETLIST) $(ACTIVITY_BENCH) $(SIM_SRAMS) $(wildcard tests/cases/*.hex)
	python3 scripts/activity_window.py --test $(ACTIVITY_TEST_$*) --window $* --work $(CHECKS_DIR)/power \
	  --out $@ --simulate "$(call simulate_netlist,$(POWER_NETLIST),$(ACTIVITY_BENCH),power_activity_tb)"

# Power of the routed netlist with its extracted parasitics at the typical
# and the sign-off corner, in high-rate mode like both windows. The SRAMs
# are taken at the specification's 4 mW while their clock runs.
POWER_CORNERS ?= tt_025C_1v80 ss_100C_1v60
POWER_TABLE_REPORTS = $(foreach corner,$(POWER_CORNERS),$(foreach window,$(POWER_WINDOWS),$(HANDOFF_REPORTS)/power/$(window)_$(corner).rpt))

power-reports: $(POWER_WINDOWS:%=$(CHECKS_DIR)/power/%.vcd) $(STAMPS)/views.$(VIEWS_HASH)
	rm -rf $(HANDOFF_REPORTS)/power $(HANDOFF_REPORTS)/power.txt
	mkdir -p $(HANDOFF_REPORTS)/power
	for corner in $(POWER_CORNERS); do \
	  for window in $(POWER_WINDOWS); do \
	    POWER_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" \
	    POWER_LIBS="$(CELL_LIBRARY)/lib/sky130_fd_sc_hd__$$corner.lib $(SRAM_LIBS)" \
	    POWER_DEF=$(POWER_DEF) POWER_SPEF=$(POWER_SPEF) POWER_SDC=constraints/high_rate.sdc \
	    POWER_SCOPE=power_activity_tb/bench/dut POWER_ACTIVITY=$(CHECKS_DIR)/power/$$window.vcd \
	    POWER_REPORT=$(HANDOFF_REPORTS)/power/$${window}_$$corner.rpt \
	      $(call run_power,scripts/power_report.tcl,$(HANDOFF_REPORTS)/power/$${window}_$$corner.log) || exit 1; \
	  done; \
	done
	python3 scripts/power_ratio.py --table $(HANDOFF_REPORTS)/power.txt --core-clock pll_clk --sram-mw 4 \
	  $(POWER_TABLE_REPORTS)

# Insertion delay from each clock pin to its register and SRAM clock pins,
# early and late, in every mode at the slow and the fast corner, on the
# routed database, with the final stage's extraction at each corner, which
# the hand-off views carry too
LATENCY_DB ?= $(RESULTS)/6_final.odb
LATENCY_SPEF_slow ?= $(FINAL_DIR)/gps_correlator_ss_100C_1v60.spef
LATENCY_SPEF_fast ?= $(FINAL_DIR)/gps_correlator_ff_n40C_1v95.spef

clock-latency: $(STAMPS)/views.$(VIEWS_HASH) $(STAMPS)/final_report.$(FINAL_REPORT_HASH)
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

# Pin table of the integration notes, from the final DEF
pin-table:
	mkdir -p $(HANDOFF_REPORTS)
	python3 scripts/pin_table.py $(FINAL_DIR)/gps_correlator.def > $(HANDOFF_REPORTS)/pins.rst
	cat $(HANDOFF_REPORTS)/pins.rst
