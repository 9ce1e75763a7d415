# The project's own checks: rate switch, four-state reset, scan flush, idle power

include tools/sim.mk

CHECKS_DIR ?= $(BUILD)/checks
RATE_NETLIST ?= $(FINAL_DIR)/gps_correlator.v
RATE_SDF ?=
RATE_SWITCHES ?= 200
RATE_SEEDS ?= 1 2 3
RESET_NETLIST ?= $(FINAL_DIR)/gps_correlator.v
SCAN_NETLIST ?= $(FINAL_DIR)/gps_correlator.v
POWER_NETLIST ?= $(FINAL_DIR)/gps_correlator.v
POWER_DEF ?= $(FINAL_DIR)/gps_correlator.def
POWER_SPEF ?= $(FINAL_DIR)/gps_correlator.spef
POWER_LIB ?= $(CELL_LIBRARY)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

.PHONY: rate-switch reset-x scan-flush idle-power own-checks
own-checks: rate-switch reset-x scan-flush idle-power

# Rate switches under traffic, on the RTL, on RATE_NETLIST, or on
# RATE_NETLIST with the delays of RATE_SDF (slow: take RATE_SWITCHES=20)
RATE_BENCH = tests/rate_switch_tb.sv

rate-switch:
	python3 scripts/rate_switch_check.py --work $(CHECKS_DIR)/rate_switch \
	  --switches $(RATE_SWITCHES) --seeds $(RATE_SEEDS) --simulate \
	  "$(if $(RATE_SDF),$(call simulate_timed_netlist,$(RATE_NETLIST),$(RATE_BENCH),rate_switch_tb) +sdf=$(RATE_SDF),$(if $(RATE_NETLIST),$(call simulate_netlist,$(RATE_NETLIST),$(RATE_BENCH),rate_switch_tb),$(call simulate_rtl,$(RTL_FILES),$(RATE_BENCH),rate_switch_tb)))"

# No unknown control output after both resets at their minimum length, on
# the RTL or on RESET_NETLIST
reset-x:
	python3 scripts/reset_x_check.py --work $(CHECKS_DIR)/reset_x --simulate \
	  "$(if $(RESET_NETLIST),$(call simulate_netlist,$(RESET_NETLIST),tests/reset_x_tb.sv,reset_x_tb),$(call simulate_rtl,$(RTL_FILES),tests/reset_x_tb.sv,reset_x_tb))"

# A pattern through every scan chain of the stitched netlist
scan-flush:
	python3 scripts/scan_flush.py --netlist $(SCAN_NETLIST) --work $(CHECKS_DIR)/scan --simulate \
	  "$(call simulate_netlist,$(SCAN_NETLIST),tests/scan_shift_tb.sv,scan_shift_tb)"

# Idle against sustained standard-cell power, activity from the bench's
# idle and workload runs on the placed netlist
ACTIVITY_BENCH = tb/gps_correlator_tb.sv tests/power_activity_tb.sv

idle-power: $(STAMPS)/views.$(VIEWS_HASH)
	python3 scripts/activity_window.py --test idle --window idle --work $(CHECKS_DIR)/power \
	  --out $(CHECKS_DIR)/power/idle.vcd \
	  --simulate "$(call simulate_netlist,$(POWER_NETLIST),$(ACTIVITY_BENCH),power_activity_tb)"
	python3 scripts/activity_window.py --test workload --window sustained --work $(CHECKS_DIR)/power \
	  --out $(CHECKS_DIR)/power/sustained.vcd \
	  --simulate "$(call simulate_netlist,$(POWER_NETLIST),$(ACTIVITY_BENCH),power_activity_tb)"
	for window in idle sustained; do \
	  POWER_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" POWER_LIBS="$(POWER_LIB) $(SRAM_LIBS)" \
	  POWER_DEF=$(POWER_DEF) POWER_SPEF=$(POWER_SPEF) POWER_SDC=constraints/high_rate.sdc \
	  POWER_SCOPE=power_activity_tb/bench/dut POWER_ACTIVITY=$(CHECKS_DIR)/power/$$window.vcd \
	  POWER_REPORT=$(CHECKS_DIR)/power/$$window.rpt \
	    $(call run_power,scripts/power_report.tcl,$(CHECKS_DIR)/power/$$window.log) || exit 1; \
	done
	python3 scripts/power_ratio.py --idle $(CHECKS_DIR)/power/idle.rpt --sustained $(CHECKS_DIR)/power/sustained.rpt
