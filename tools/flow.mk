# Tool commands for the Makefile: synthesis by gatesyn, layout by laypnr
# running the stock flow, pictures by OpenROAD

SYNTHESIS := gatesyn
ROUTER := $(shell command -v laypnr)
VIEWER := openroad

# Without the router the stock flow would quietly take OpenROAD
ifeq ($(ROUTER),)
  $(error laypnr is not on PATH)
endif

CELL_LIBRARY = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SLOW_CELL_LIB = $(CELL_LIBRARY)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
TECH_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
CELL_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

# Cells that synthesis leaves alone: the platform's special cells, scan flops
# and clock gates (placed by the RTL or the scan swap only), delay cells
SYNTH_DONT_USE = *probe* *lpflow* *sdf* *sedf* *dlclkp* *dlygate* *dlymetal*

# $(1): output folder, $(2): the floorplan as DEF, once there is one, $(3):
# the register list of an earlier build, if any.
# A constraint that synthesis cannot apply is only a warning, and a design
# without a timed path is built for area: both stop the build.
define run_synthesis
	SYNTH_TOP=gps_correlator \
	SYNTH_OUT_DIR=$(1) \
	SYNTH_FLOORPLAN=$(2) \
	SYNTH_LIKE=$(3) \
	SYNTH_RTL="$(RTL_FILES)" \
	SYNTH_LIBS="$(SLOW_CELL_LIB) $(SRAM_LIBS)" \
	SYNTH_TECH_LEF=$(TECH_LEF) \
	SYNTH_LEFS="$(CELL_LEF) $(SRAM_LEFS)" \
	SYNTH_SDC=$(FLOW_SDC) \
	SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_THREADS=$(THREADS) \
	$(SYNTHESIS) tools/synth.tcl > $(1)/synthesis.log 2>&1
	! grep -E 'SDC-002\] [^ ]*\.sdc:|no path is timed' $(1)/synthesis.log
endef

# The register list for the next build, from build $(1), into file $(2):
# arrays with only constant indexes keep the rows that the RTL declares
define synthesis_register_list
	python3 tools/register_like.py $(1)/synthesis.log $(1)/registers_declared.tsv $(2)
endef

# The stock flow, one step at a time, on the router
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(FLOW_DIR)) \
	BUILD_DIR=$(abspath $(BUILD)) \
	OPENROAD_EXE=$(ROUTER) \
	NUM_CORES=$(THREADS)

flow_steps = $(foreach step,$(1),$(ORFS) do-$(step) &&) true

# Constraints that match nothing are only warnings where the netlist is
# first read: fail on them there.
FLOW_LOGS = $(FLOW_DIR)/logs/sky130hd/gps_correlator/base
define check_constraint_matches
	test -f $(FLOW_LOGS)/1_synth.log
	! grep -E 'STA-036[0-9]|STA-047[0-9]' $(FLOW_LOGS)/1_synth.log
endef

# A script of plain OpenROAD Tcl on the router, $(1) script, $(2) log
run_router = $(ROUTER) -no_init -threads $(THREADS) -exit $(1) > $(2) 2>&1
run_viewer = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -exit $(1) > $(2) 2>&1

# Every command and option in the scripts outside tools/ must be OpenROAD's
.PHONY: portable
portable:
	python3 tools/portable_commands.py
