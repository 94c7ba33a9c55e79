# e5acq functional mode

# Clocks
create_clock -name core_clk -period 9.30 [get_ports core_clk]
create_clock -name adc_clk -period 48.9 [get_ports adc_clk]
set_clock_uncertainty -setup 0.28 [get_clocks core_clk]
set_clock_uncertainty -setup 1.5 [get_clocks adc_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# The tester holds scan_en and test_mode low in functional mode, which also selects the reset synchronizers.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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
set core [at_mean_arrival core_clk]
set adc [at_mean_arrival adc_clk]

# Sample input, west edge
set_input_delay {*}$adc -max 22.0 [get_ports {smp_data[*] smp_valid}]
set_input_delay {*}$adc -min 0.0 [get_ports {smp_data[*] smp_valid}]

# Command and result links, north edge
set_input_delay {*}$core -max 4.2 [get_ports {cmd_data[*] cmd_valid res_ready}]
set_input_delay {*}$core -min 0.0 [get_ports {cmd_data[*] cmd_valid res_ready}]
set_output_delay {*}$core -max 3.7 [get_ports {res_data[*] res_valid cmd_ready}]
set_output_delay {*}$core -min 0.0 [get_ports {res_data[*] res_valid cmd_ready}]

# Lockup latches
# The latches carry only scan data from one clock tree to the other. In functional mode scan_en
# is 0 and the scan data pins behind them are not selected, so their paths into the other clock
# are bounded like every crossing instead of timed against the other clock's edges.
set lockups [get_cells scan_lockup_*]
set_max_delay 9.30 -ignore_clock_latency -from $lockups
# No hold check between the two asynchronous clocks.
set_false_path -hold -from $lockups

# Scan ports, south edge
# The chains only shift in shift mode, but in functional mode scan_out still follows the last flop
# of its chain. Both scan ports take the link budgets so that nothing at the pins is left untimed.
set_input_delay {*}$core -max 4.2 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 3.7 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# Reset inputs
# Both resets assert asynchronously and are released through reset_sync, so the port is bounded
# to one core period instead of timed against a clock.
set_max_delay 9.30 -ignore_clock_latency -from [get_ports {core_rst_n adc_rst_n}]
# No hold check on an asynchronous reset input.
set_false_path -hold -from [get_ports {core_rst_n adc_rst_n}]

# Clock-domain crossings
set into_core_from [get_cells {*.write_gray* *.write_ack* *.write_alive*}]
set into_core_to [get_cells {*.u_write_pointer_sync.stage_1* *.u_write_ack_sync.stage_1* *.u_write_alive_sync.stage_1*}]
set into_adc_from [get_cells {*.read_gray* *.read_hold*}]
set into_adc_to [get_cells {*.u_read_pointer_sync.stage_1* *.u_core_hold_sync.stage_1*}]
set words [get_cells {*.word*.stored*}]
set read_word [get_cells {*.smp_word* *.smp_gap*}]

# Gray pointers, reset levels and the write side's answer land on the first stage of a sync_2ff.
# The bound keeps the skew between pointer bits under one core period.
set_max_delay 9.30 -ignore_clock_latency -from $into_core_from -to $into_core_to
# The same bound holds for the read pointer and the core's reset level into the ADC domain.
set_max_delay 9.30 -ignore_clock_latency -from $into_adc_from -to $into_adc_to
# A FIFO word is read several ADC cycles after the synchronized pointer shows it written, and
# the bound keeps its bits within one core period of each other.
set_max_delay 9.30 -ignore_clock_latency -from $words -to $read_word

# Hold across a crossing has no meaning between asynchronous clocks.
set_false_path -hold -from $into_core_from -to $into_core_to
# Hold across a crossing has no meaning between asynchronous clocks.
set_false_path -hold -from $into_adc_from -to $into_adc_to
# Hold across a crossing has no meaning between asynchronous clocks.
set_false_path -hold -from $words -to $read_word
