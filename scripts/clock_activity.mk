# Clock tree by gate, and the registers clocked while they hold, per activity window

CLOCK_ACTIVITY_DIR = $(BUILD)/reports/clock_activity
CLOCK_ACTIVITY_NETLIST ?= $(FINAL_DIR)/gps_correlator.v
CLOCK_ACTIVITY_SPEF ?= $(FINAL_DIR)/gps_correlator.spef
CLOCK_ACTIVITY_WINDOWS ?= idle sustained fine
CLOCK_ACTIVITY_VCDS ?= $(CLOCK_ACTIVITY_WINDOWS:%=$(CHECKS_DIR)/power/%.vcd)
CLOCK_ACTIVITY_POWER ?= $(HANDOFF_REPORTS)/power_units
CLOCK_ACTIVITY_VIEWS ?= $(VIEWS_DIR)
CLOCK_ACTIVITY_CORNERS ?= tt_025C_1v80 ss_100C_1v60
CLOCK_ACTIVITY_JOBS ?= 3

# Root clocks as the constraints create them, and the switch's output pin,
# whose rising edges count the core clock cycles
CLOCK_ACTIVITY_ROOTS = pll_clk fe_clk host_clk scan_clk
CLOCK_ACTIVITY_CORE = u_clock_switch.u_combine/Y

CLOCK_ACTIVITY_LIBS = $(CELL_LIBRARY)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
  $(foreach macro,$(SRAM_MACROS),$(CLOCK_ACTIVITY_VIEWS)/$(macro).lib)
CLOCK_ACTIVITY_VIEWS_STAMP = $(if $(filter $(VIEWS_DIR),$(CLOCK_ACTIVITY_VIEWS)),$(STAMPS)/views.$(VIEWS_HASH))

.PHONY: clock-activity

# The per-instance power tables are read where make power-units has left
# them, and are not made here, since they take a power run per window and
# corner
clock-activity: $(CLOCK_ACTIVITY_NETLIST) $(CLOCK_ACTIVITY_SPEF) $(CLOCK_ACTIVITY_VCDS) | $(CLOCK_ACTIVITY_VIEWS_STAMP)
	python3 scripts/clock_activity.py --netlist $(CLOCK_ACTIVITY_NETLIST) --spef $(CLOCK_ACTIVITY_SPEF) \
	  --liberty $(CLOCK_ACTIVITY_LIBS) \
	  $(foreach corner,$(CLOCK_ACTIVITY_CORNERS),--corner-liberty $(corner)=$(CELL_LIBRARY)/lib/sky130_fd_sc_hd__$(corner).lib) \
	  --vcd $(CLOCK_ACTIVITY_VCDS) --roots $(CLOCK_ACTIVITY_ROOTS) --core-clock $(CLOCK_ACTIVITY_CORE) \
	  --power-dir $(CLOCK_ACTIVITY_POWER) --jobs $(CLOCK_ACTIVITY_JOBS) --out $(CLOCK_ACTIVITY_DIR)
	cat $(CLOCK_ACTIVITY_DIR)/summary.txt
