# Helmsmana-CFG top (helm_cfg): the specification's limits
kind = "block"
kit = "asap7"

# Twice the planned 14,000 cells of the top's own logic
cells = 28000

# The top's share of the 3% static drop; each slice holds the other 1.5%
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"

# Each top SRAM draws 2 mW for the drop analysis
[power.macro_mw]
fakeram_256x128 = 2.0
fakeram_256x64 = 2.0

# Scan shift at 100 MHz on every clock; it comes first because the first entry that matches binds
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# APB clock, asynchronous to the core clock
[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Core clock in every other mode: A0 at 945 MHz. B0's configuration tightens the period with a named entry.
[[timing.clock]]
period_ns = 1.0582
uncertainty_ns = [0.008, 0.030]

# Port budgets are B0's delays (983.04 MHz, 1,017.25 ps) as shares of the core period, so A0 keeps the same fractions

# Configuration words to the array, south edge: 360 ps
[[timing.port]]
name = ["cfg_word", "cfg_valid"]
modes = ["func"]
output_pct = [0.0, 35.39]

# Array exit and status from the array, south edge: 360 ps
[[timing.port]]
name = ["array_exit", "array_status"]
modes = ["func"]
input_pct = [0.0, 35.39]

# VLIW front-end handshake, east edge: 460 ps
[[timing.port]]
name = "vliw_*"
modes = ["func"]
input_pct = [0.0, 45.22]
output_pct = [0.0, 45.22]

# AXI4 read port, east edge: 510 ps
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_pct = [0.0, 50.14]
output_pct = [0.0, 50.14]

# Load/store pass-through bus, in on the north edge and out on the south: 510 ps each
[[timing.port]]
name = "ldst_in"
modes = ["func"]
input_pct = [0.0, 50.14]

[[timing.port]]
name = "ldst_out"
modes = ["func"]
output_pct = [0.0, 50.14]

# APB on its own 100 MHz clock: 4 ns
[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Throughput: one context per cycle of array mode, measured by the testbench's workload run
[[goal]]
figure = "bench_context_rate_pct"
min = 100

# A 64-context kernel loads in about 2,100 cycles behind the running one
[[goal]]
figure = "bench_kernel_load_cycles"
max = 2100
