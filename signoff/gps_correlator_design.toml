# Time-outs, modes, macros, scan, crossings and the gated-clock bench of
# gps_correlator, for the release and its ECO

# Time-outs of the sign-off's tools, twice their defaults. The rtl check's
# reading of the RTL took 5.2 to 5.7 minutes beside other work and 7.3 to 8
# minutes in whole runs at eight and six jobs, against 15 minutes at the
# default; twice that leaves 3.7 times the slowest reading. Its longest
# solver run took 99 s against 180 s at the default (run rtl_check_01).
patience = 2

# Modes, the main one first

[[mode]]
name = "high_rate"
sdc = ["constraints/high_rate.sdc"]

[[mode]]
name = "low_rate"
sdc = ["constraints/low_rate.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# SRAMs, simulated by the project's own models

# The layout is made with run-time copies of the SRAM LEFs that give their
# inputs an antenna gate area, so that the antenna check sees those pins

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sram_1rw1r_model.sv", "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sram_1rw1r_model.sv", "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[timing.macro_pin]]
name = ["*.u_sram/addr0*", "*.u_sram/addr1*", "*.u_sram/wmask0*"]
reason = "the SRAM views limit address and mask slews to 0.04 ns, the end of their tables, which no kit cell meets across a macro; the SDC holds them to its design-wide 1.5 ns, the kit cells' own limit at the slow corner"

# Scan

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched into 16 chains after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another; each holds the bit for the half cycle after the launching edge, so the later tree's flop still takes it on its own edge"

# Crossings, by interface

[[crossing]]
scheme = "synchroniser"
from = ["rate_sel"]
reason = "asynchronous rate request from the chip's power control, taken on falling edges by each side of the clock switch"

[[crossing]]
scheme = "synchroniser"
# The PLL side's enable (rate_ack) is no crossing in either mode: at high
# rate the core's synchronizer takes it on a clock of the same source, and
# at low rate the mode constraints hold it at 0.
from = ["u_clock_switch.pll_turn", "u_clock_switch.fe_turn"]
reason = "each side's turn flop is synchronized into the other side, which holds the token while the two differ (PLL side) or agree (front-end side), so that a gate opens only after the other has closed and passed the token"

[[crossing]]
scheme = "reset"
from = ["rst_n", "host_rst_n"]
reason = "resets assert at once and are released through a two-flop reset synchronizer in each domain; host_rst_n also reaches the core through a bit synchronizer as the link's synchronous clear"

[[crossing]]
scheme = "synchroniser"
from = ["u_block_handoff.block_toggle", "u_block_handoff.hand_toggle", "u_block_handoff.return_toggle"]
reason = "toggles that count blocks, offer a full buffer to the core and return it to the front end"

[[crossing]]
scheme = "synchroniser"
from = ["u_correlator_core.sample_enable"]
reason = "level from the core that opens the front end's buffer clock gate while a search is armed"

[[crossing]]
scheme = "qualified"
from = ["u_block_handoff.buffer", "u_block_handoff.held_number"]
reason = "a buffer and its block number are held from the block's first sample until the core returns the buffer, and the core copies them only after the hand toggle has passed its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_host_link.u_*_fifo.write_gray", "u_host_link.u_*_fifo.read_gray", "u_host_link.u_*_fifo.write_active", "u_host_link.u_*_fifo.read_active"]
reason = "Gray-coded FIFO pointers, one bit changing per word, and each side's active flag, which holds the other side's port closed while it is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_host_link.u_*_fifo.storage"]
reason = "a FIFO word is written before the Gray write pointer moves past it, and is read only once the synchronized pointer shows it"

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
