# The project's own checks: rate switch, four-state reset, random synchronizer
# delay, scan flush, idle power

include tools/sim.mk

CHECKS_DIR ?= $(BUILD)/checks

# The design under check: the release's sources, or a patched copy with its
# own bench and cases
CHECK_RTL_FILES ?= $(RTL_FILES)
BENCH_FILE ?= tb/gps_correlator_tb.sv
CASES_DIR ?= tests/cases
CASES_PLUSARG = $(if $(filter-out tests/cases,$(CASES_DIR)),+cases=$(CASES_DIR))
RESET_NETLIST ?= $(FINAL_DIR)/gps_correlator.v
SCAN_NETLIST ?= $(FINAL_DIR)/gps_correlator.v
POWER_NETLIST ?= $(FINAL_DIR)/gps_correlator.v
POWER_DEF ?= $(FINAL_DIR)/gps_correlator.def
POWER_SPEF ?= $(FINAL_DIR)/gps_correlator.spef
POWER_LIB ?= $(CELL_LIBRARY)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

.PHONY: rate-switch rate-switch-ss rate-switch-ff reset-x sync-delay scan-flush idle-power own-checks
own-checks: rate-switch rate-switch-ss rate-switch-ff reset-x sync-delay scan-flush idle-power equivalence-final \
  spare-check base-record base-record-fault

# Rate switches and re-switches under traffic, on the RTL or on RATE_NETLIST
# without delays. RATE_SWITCH_OUTPUT names the output pin of the switch's
# combining gate, where a netlist run measures core_clk: Y, or X on a layout
# made before the output stage became two levels of NAND gates.
RATE_BENCH = tests/rate_switch_tb.sv
RATE_NETLIST ?= $(FINAL_DIR)/gps_correlator.v
RATE_SWITCH_OUTPUT ?= Y
RATE_SWITCHES ?= 200
RATE_RESWITCHES ?= 200
RATE_SEEDS ?= 1 2 3

rate-switch:
	python3 scripts/rate_switch_check.py --work $(CHECKS_DIR)/rate_switch \
	  --switches $(RATE_SWITCHES) --reswitches $(RATE_RESWITCHES) --seeds $(RATE_SEEDS) --simulate \
	  "$(if $(RATE_NETLIST),$(call simulate_netlist,$(RATE_NETLIST),$(RATE_BENCH),rate_switch_tb) $(call sim_define,SWITCH_OUTPUT=$(RATE_SWITCH_OUTPUT)),$(call simulate_rtl,$(CHECK_RTL_FILES),$(RATE_BENCH),rate_switch_tb))"

# The same on RATE_NETLIST with the delays of the slow and the fast corner.
# The SDF of a corner comes from the routed database, a SPEF and the
# corner's Liberty, with the port drivers of the constraints, so the delays
# of the first cell behind each pin hold the slew of that driver. The SRAMs
# have typical views only, and the fast corner reads their renamed copies.
RATE_DB ?= $(RESULTS)/6_final.odb
RATE_SPEF_DIR ?= $(FINAL_DIR)
RATE_VIEWS ?= $(VIEWS_DIR)
RATE_TIMED_SWITCHES ?= 200
RATE_TIMED_RESWITCHES ?= 200
RATE_TIMED_SEEDS ?= 1 2 3
RATE_SDF_DIR = $(CHECKS_DIR)/sdf
RATE_LIBS_ss_100C_1v60 = $(SLOW_CELL_LIB) $(foreach macro,$(SRAM_MACROS),$(RATE_VIEWS)/$(macro).lib)
RATE_LIBS_ff_n40C_1v95 = $(FAST_CELL_LIB) $(foreach macro,$(SRAM_MACROS),$(RATE_VIEWS)/$(macro)_fast.lib)

$(RATE_SDF_DIR)/%.sdf: $(RATE_DB) $(RATE_SPEF_DIR)/gps_correlator_%.spef flow/write_sdf.tcl flow/switch_path.tcl scripts/sdf_path.py constraints/electrical.sdc | $(STAMPS)/views.$(VIEWS_HASH)
	mkdir -p $(RATE_SDF_DIR)
	SDF_LIBS="$(RATE_LIBS_$*)" SDF_DB=$(RATE_DB) SDF_SPEF=$(RATE_SPEF_DIR)/gps_correlator_$*.spef SDF_SDC=constraints/electrical.sdc \
	SDF_FILE=$@ SDF_REPORT=$(RATE_SDF_DIR)/$*_stages.txt \
	  $(call run_router,flow/write_sdf.tcl,$(RATE_SDF_DIR)/$*.log) || { rm -f $@; exit 1; }
	python3 scripts/sdf_path.py --sdf $@ --stages $(RATE_SDF_DIR)/$*_stages.txt >> $(RATE_SDF_DIR)/$*_stages.txt || { rm -f $@; exit 1; }

# $(1): corner
define rate_switch_timed
	grep -h ' at u_clock_switch' $(RATE_SDF_DIR)/$(1)_stages.txt
	python3 scripts/rate_switch_check.py --work $(CHECKS_DIR)/rate_switch_$(1) \
	  --switches $(RATE_TIMED_SWITCHES) --reswitches $(RATE_TIMED_RESWITCHES) --seeds $(RATE_TIMED_SEEDS) --simulate \
	  "$(call simulate_timed_netlist,$(RATE_NETLIST),$(RATE_BENCH),rate_switch_tb) $(call sim_define,SWITCH_OUTPUT=$(RATE_SWITCH_OUTPUT)) +sdf=$(RATE_SDF_DIR)/$(1).sdf"
endef

rate-switch-ss: $(RATE_SDF_DIR)/ss_100C_1v60.sdf
	$(call rate_switch_timed,ss_100C_1v60)

rate-switch-ff: $(RATE_SDF_DIR)/ff_n40C_1v95.sdf
	$(call rate_switch_timed,ff_n40C_1v95)

# A study, not a check: the duty-cycle distortion of the pll_clk path for
# every set of cells that the chain's end stages and the switch gates could
# take in place, on the routed wires of the layout, at both corners
SWAP_INSTANCES = pll_chain_0 pll_chain_11 u_clock_switch.u_pll_gate u_clock_switch.u_combine
SWAP_CELLS_pll_chain_0 = inv_1,inv_2,clkinv_1,clkinv_2
SWAP_CELLS_pll_chain_11 = inv_1,inv_2,inv_4,clkinv_1,clkinv_2,clkinv_4
SWAP_CELLS_u_clock_switch.u_pll_gate = nand3b_1,nand3b_2,nand3b_4
SWAP_CELLS_u_clock_switch.u_combine = nand3_1,nand3_2,nand3_4
SWAP_CORNERS = ss_100C_1v60 ff_n40C_1v95

.PHONY: pll-swaps
$(RATE_SDF_DIR)/swaps_%.txt: $(RATE_SDF_DIR)/%.sdf scripts/pll_path_swaps.tcl flow/switch_path.tcl
	SWAP_LIBS="$(RATE_LIBS_$*)" SWAP_DB=$(RATE_DB) SWAP_SPEF=$(RATE_SPEF_DIR)/gps_correlator_$*.spef SWAP_SDC=constraints/electrical.sdc \
	SWAP_SETS="$(foreach inst,$(SWAP_INSTANCES),$(inst)=$(SWAP_CELLS_$(inst)))" SWAP_TABLE=$@.part \
	  $(call run_router,scripts/pll_path_swaps.tcl,$(RATE_SDF_DIR)/swaps_$*.log) || { tail -n 5 $(RATE_SDF_DIR)/swaps_$*.log; exit 1; }
	mv $@.part $@

pll-swaps: $(SWAP_CORNERS:%=$(RATE_SDF_DIR)/swaps_%.txt) scripts/pll_path_swaps.py
	python3 scripts/pll_path_swaps.py --instances $(SWAP_INSTANCES) --out $(RATE_SDF_DIR)/swaps.txt \
	  $(foreach corner,$(SWAP_CORNERS),--corner $(corner) $(RATE_SDF_DIR)/swaps_$(corner).txt $(RATE_SDF_DIR)/$(corner)_stages.txt)

# A study, not a check: a search over the cells of the whole PLL path, each
# chain stage and the combining gate, for the set with the least distortion
# at both corners on the routed wires of the layout that SEARCH_DB names.
# Only cells that fit beside their neighbours are offered: the inner
# stages have 3.22 um or more of room except pll_chain_9 (2.76 um). The
# switch gate keeps nand3b_2, since a new size of it moved the path by 4 ps
# on average once the ECO had routed it again (run duty_cycle_01).
SEARCH_DB ?= $(RATE_DB)
SEARCH_SPEF_DIR ?= $(RATE_SPEF_DIR)
SEARCH_DIR ?= $(CHECKS_DIR)/pll_search
SEARCH_INNER = inv_2,inv_4,inv_6,clkinv_2,clkinv_4
SEARCH_CELLS = pll_chain_0=inv_1,inv_2,clkinv_1,clkinv_2 \
  $(foreach stage,1 2 3 4 5 6 7 8,pll_chain_$(stage)=$(SEARCH_INNER)) pll_chain_9=inv_2,inv_4,clkinv_2 \
  pll_chain_10=$(SEARCH_INNER) \
  pll_chain_11=inv_1,inv_2,inv_4,clkinv_1,clkinv_2,clkinv_4 \
  u_clock_switch.u_pll_gate=nand3b_2 u_clock_switch.u_combine=nand3_2,nand3_4

# $(1): corner
search_command = SWAP_LIBS="$(RATE_LIBS_$(1))" SWAP_DB=$(abspath $(SEARCH_DB)) \
  SWAP_SPEF=$(abspath $(SEARCH_SPEF_DIR))/gps_correlator_$(1).spef SWAP_SDC=constraints/electrical.sdc \
  SWAP_SETS="$(SEARCH_CELLS)" $(call run_router,scripts/pll_path_swaps.tcl,/dev/stdout)

.PHONY: pll-search
pll-search: | $(STAMPS)/views.$(VIEWS_HASH)
	python3 scripts/pll_path_search.py --work $(SEARCH_DIR) --out $(SEARCH_DIR)/search.txt --chosen $(SEARCH_DIR)/chosen.txt --ranked $(SEARCH_DIR)/ranked.txt $(SEARCH_ARGS) \
	  $(foreach entry,$(SEARCH_CELLS),--instance $(subst =, ,$(entry))) \
	  $(foreach corner,$(SWAP_CORNERS),--corner $(corner) '$(call search_command,$(corner))')

# No unknown control output after both resets at their minimum length, on
# the RTL or on RESET_NETLIST
reset-x:
	python3 scripts/reset_x_check.py --work $(CHECKS_DIR)/reset_x --simulate \
	  "$(if $(RESET_NETLIST),$(call simulate_netlist,$(RESET_NETLIST),tests/reset_x_tb.sv,reset_x_tb),$(call simulate_rtl,$(CHECK_RTL_FILES),tests/reset_x_tb.sv,reset_x_tb))"

# The host-reset and both-reset runs of the bench on SYNC_RTL_FILES, with a
# model of the bit synchronizer that takes a change one cycle late at random,
# once with each seed. A monitor bound into both FIFOs fails a run that loads
# a slot with no new word in it, which the ports do not always show.
SYNC_RTL_FILES ?= $(CHECK_RTL_FILES)
SYNC_TEST_FILES = tests/sync_bit_random.sv tests/fifo_word_check.sv
SYNC_SEEDS ?= $(shell seq 1 100)

sync-delay:
	python3 scripts/sync_delay_check.py --work $(CHECKS_DIR)/sync_delay --seeds $(SYNC_SEEDS) \
	  --run +test=host_reset --run "+test=both_resets +seed=1" --run "+test=both_resets +seed=2" \
	  --simulate "$(call simulate_rtl,$(filter-out %/sync_bit.sv,$(SYNC_RTL_FILES)) $(SYNC_TEST_FILES),$(BENCH_FILE),gps_correlator_tb) $(CASES_PLUSARG)"

# A pattern through every scan chain of the stitched netlist
scan-flush:
	python3 scripts/scan_flush.py --netlist $(SCAN_NETLIST) --work $(CHECKS_DIR)/scan --simulate \
	  "$(call simulate_netlist,$(SCAN_NETLIST),tests/scan_shift_tb.sv,scan_shift_tb)"

# Idle against sustained standard-cell power, activity from the bench's
# idle and workload runs on the placed netlist
ACTIVITY_BENCH = $(BENCH_FILE) tests/power_activity_tb.sv

idle-power: $(STAMPS)/views.$(VIEWS_HASH)
	python3 scripts/activity_window.py --test idle --window idle --work $(CHECKS_DIR)/power \
	  --out $(CHECKS_DIR)/power/idle.vcd \
	  --simulate "$(call simulate_netlist,$(POWER_NETLIST),$(ACTIVITY_BENCH),power_activity_tb) $(CASES_PLUSARG)"
	python3 scripts/activity_window.py --test workload --window sustained --work $(CHECKS_DIR)/power \
	  --out $(CHECKS_DIR)/power/sustained.vcd \
	  --simulate "$(call simulate_netlist,$(POWER_NETLIST),$(ACTIVITY_BENCH),power_activity_tb) $(CASES_PLUSARG)"
	for window in idle sustained; do \
	  POWER_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" POWER_LIBS="$(POWER_LIB) $(SRAM_LIBS)" \
	  POWER_DEF=$(POWER_DEF) POWER_SPEF=$(POWER_SPEF) POWER_SDC=constraints/high_rate.sdc \
	  POWER_SCOPE=power_activity_tb/bench/dut POWER_ACTIVITY=$(CHECKS_DIR)/power/$$window.vcd \
	  POWER_REPORT=$(CHECKS_DIR)/power/$$window.rpt \
	    $(call run_power,scripts/power_report.tcl,$(CHECKS_DIR)/power/$$window.log) || exit 1; \
	done
	python3 scripts/power_ratio.py --idle $(CHECKS_DIR)/power/idle.rpt --sustained $(CHECKS_DIR)/power/sustained.rpt
