# e5acq for place and route: functional clocks with the scan controls left free

# Clocks
create_clock -name core_clk -period 9.30 [get_ports core_clk]
create_clock -name adc_clk -period 48.9 [get_ports adc_clk]
set_clock_uncertainty -setup 0.28 [get_clocks core_clk]
set_clock_uncertainty -setup 1.5 [get_clocks adc_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Slew limit
# The SRAM views limit addr and wmask to 0.04 ns, which no cell meets. Those pins are held instead to
# this design limit, the macros' own default for their other inputs.
# Placement holds 0.45 ns. The repair after the clock tree tightens this to 0.4 ns, so that
# extraction at sign-off stays under the 0.5 ns of the other modes.
set_max_transition 0.45 [current_design]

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

# Scan ports, south edge
# The link budgets stand in for the tester here, so that layout repairs hold at the scan ports.
# A chain may begin or end in either domain, so the ports carry both clocks, and the crossing
# pairs are cut with the chain steps below. Sign-off times them in shift mode at 10 ns of 40.
set_input_delay {*}$core -max 4.2 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_input_delay {*}$adc -max 4.2 -add_delay [get_ports {scan_in[*]}]
set_input_delay {*}$adc -min 0.0 -add_delay [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 3.7 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]
set_output_delay {*}$adc -max 3.7 -add_delay [get_ports {scan_out[*]}]
set_output_delay {*}$adc -min 0.0 -add_delay [get_ports {scan_out[*]}]

# Scan enable
# scan_en is free here, so that layout repairs the shift paths too. It changes only between
# shift and capture, so, like the resets, it is bounded to one core period into both domains
# rather than timed against either clock.
set_max_delay 9.30 -ignore_clock_latency -from [get_ports scan_en]
# No hold check on a static test input.
set_false_path -hold -from [get_ports scan_en]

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

# In shift mode one tester clock drives both trees, and these crossings become ordinary paths
# whose hold depends on the small skew left between the trees. Layout gives them 0.3 ns of
# minimum delay in place of a hold check, which covers that skew.
set_min_delay 0.3 -from $into_core_from -to $into_core_to
# The same minimum delay holds the other direction in shift mode.
set_min_delay 0.3 -from $into_adc_from -to $into_adc_to
# Hold across a crossing has no meaning between asynchronous clocks.
set_false_path -hold -from $words -to $read_word

# Scan chain domain changes
# A chain passes between the trees through a lockup latch into a scan data pin, and may leave at
# a scan output on the other clock. Those steps are real only in shift mode, where one tester clock
# drives both trees and sign-off times them, so here they are cut between the functional clocks.
set lockups [get_cells -quiet scan_lockup_*]
set chain_steps [concat [get_pins -quiet -of_objects $lockups -filter "direction == input"] \
    [get_pins -quiet -hierarchical */SCD] [get_ports {scan_out[*]}]]
# Core to ADC chain steps are timed only in shift mode.
set_false_path -from [get_clocks core_clk] -to [get_clocks adc_clk] -through $chain_steps
# ADC to core chain steps are timed only in shift mode.
set_false_path -from [get_clocks adc_clk] -to [get_clocks core_clk] -through $chain_steps
