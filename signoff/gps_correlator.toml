include = ["signoff/gps_correlator.limits.toml", "signoff/gps_correlator_design.toml", "signoff/gps_correlator_goals.toml"]
design = "design.json"

# Time-outs of the sign-off's tools, twice their defaults. The rtl check's
# reading of the RTL took 5.2 to 5.7 minutes beside other work and 7.3 to 8
# minutes in whole runs at eight and six jobs, against 15 minutes at the
# default; twice that leaves 3.7 times the slowest reading. Its longest
# solver run took 99 s against 180 s at the default (run rtl_check_01).
patience = 2

# The flow's build folder, which make signoff passes as -D build=...
[vars]
build = "build"

[files]
synth = "$build/synth/gps_correlator.v"
def = "$build/final/gps_correlator.def"
gds = "$build/final/gps_correlator.gds"

# Gated-clock activity, checked in every clock gate cell of the top-level
# testbench's runs. A pulse passed while enable and scan_en are low fails the
# run. Every lane gate is shut for over 2,000 cycles in each of these runs.
# In the idle run's idle window (the times that it prints) a gate that
# passes more than 2% of its clock's edges fails the run.
[[extra_bench]]
top = "gate_activity_tb"
files = [
  "tb/models/sram_1rw1r_model.sv",
  "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv",
  "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv",
  "tb/gps_correlator_tb.sv",
  "tests/gate_activity_tb.sv",
]
plusargs = ["+test=workload", "+test=rate_switch", "+test=idle +idle_start_ns=9414 +idle_end_ns=48514"]
