# Simulator commands for the project's own checks: four-state runs and
# activity dumps on Poppy, power from OpenROAD

SIMULATOR = poppy sim
SIM_THREADS ?= 4
CELL_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SIM_SRAMS = $(sort $(wildcard tb/models/*.sv))

# Kit cells as functional models without delays
SIM_CELLS = -DFUNCTIONAL -DUNIT_DELAY= $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v

# The checks put the run's seed in place of {seed}
SIM_SEED = --seed {seed}

# $(1): the RTL files, or a netlist, $(2): bench files, $(3): the bench's
# top module. A netlist run has GATE_NETLIST defined for benches that probe
# inside it.
simulate_rtl = $(SIMULATOR) --threads $(SIM_THREADS) $(SIM_CELLS) $(SIM_SRAMS) $(1) $(2) --top $(3) $(SIM_SEED)
simulate_netlist = $(SIMULATOR) --threads $(SIM_THREADS) -nospecify -DGATE_NETLIST $(SIM_CELLS) $(SIM_SRAMS) \
	$(1) $(2) --top $(3) $(SIM_SEED)

# Netlist with delays from an SDF file, which the bench reads from +sdf=FILE.
# Timing checks stay off, because static timing covers them and every
# synchronizer's first stage would otherwise go unknown.
simulate_timed_netlist = $(SIMULATOR) --threads $(SIM_THREADS) -notimingchecks -DGATE_NETLIST \
	$(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v $(SIM_SRAMS) $(1) $(2) --top $(3) $(SIM_SEED)

# A macro for the bench, $(1) as NAME=VALUE
sim_define = -D$(1)

# OpenROAD script: $(1) script, $(2) log
run_power = openroad -no_init -threads $(SIM_THREADS) -exit $(1) > $(2) 2>&1
