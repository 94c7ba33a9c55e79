# e5acq scan shift mode

# Tester clock
# The tester drives one 25 MHz clock into both clock ports, so a single clock stands on both.
create_clock -name scan_clk -period 40.0 [get_ports {core_clk adc_clk}]
set_clock_uncertainty -setup 0.28 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Test controls
# Shift holds scan_en and test_mode high for the whole load and unload.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Slew limit
# The SRAM views limit addr and wmask to 0.04 ns, which no cell meets. Those pins are held instead to
# this design limit, the macros' own default for their other inputs.
set_max_transition 0.5 [current_design]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have only a typical view, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]
set timed_inputs [get_ports {scan_in[*] smp_data[*] smp_valid cmd_data[*] cmd_valid res_ready}]
set_input_delay {*}$scan -max 10.0 $timed_inputs
set_input_delay {*}$scan -min 0.0 $timed_inputs
set_output_delay {*}$scan -max 10.0 [all_outputs]
set_output_delay {*}$scan -min 0.0 [all_outputs]

# Reset inputs
# test_mode bypasses the reset synchronizers, so the resets reach the flops straight from the ports.
# The tester keeps them inactive while shifting, and they are bounded like the functional resets.
set_max_delay 9.30 -ignore_clock_latency -from [get_ports {core_rst_n adc_rst_n}]
# No hold check on an asynchronous reset input.
set_false_path -hold -from [get_ports {core_rst_n adc_rst_n}]
