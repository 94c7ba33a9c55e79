# Galileo E5 acquisition and bit-sync engine: the specification's limits

kind = "block"
kit = "sky130hd"

# Planned size about 85,000 cells; the ceiling is twice that
cells = 170000

# Slow corner for setup, fast corner for hold, typical for power and drop
[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 3

[timing]
# Gray-pointer and reset crossings: bit skew under one core clock period
max_delay_ns = 9.30

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 9.30
uncertainty_ns = [0.05, 0.28]

[[timing.clock]]
name = "adc_clk"
modes = ["func"]
period_ns = 48.9
uncertainty_ns = [0.05, 1.5]

# Scan shift at 25 MHz, one tester clock on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.28]

# Sample input, west edge
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 22.0]

# Command link in and result link out, north edge
[[timing.port]]
name = ["cmd_*", "res_*"]
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 3.7]

# Scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Every port, every mode
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# Static IR: 6 mW for each SRAM
[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0

# Outline fixed at RTL freeze: 55% starting utilization of the frozen netlist, 2,859 x 2,200 um
[[goal]]
figure = "die_area_um2"
max = 6289800

# A 100 ms window of eight candidates within 10,000 cycles
[[goal]]
figure = "bench_pm_window_cycles"
max = 10000

# The bank keeps up with the sample rate: no sample lost in the sustained workload
[[goal]]
figure = "bench_smp_dropped"
max = 0
