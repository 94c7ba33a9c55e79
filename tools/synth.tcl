# gatesyn script for e5acq, run by tools/synth.mk

set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# Slow corner, macros last
set ref $::env(PDK_ROOT)/sky130A/libs.ref
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_liberty $ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_lef -tech $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef $ref/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef

# Cells kept out
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}

# Registers as written
# Registers that are constant or equal from reset on are kept, because the sign-off comparison with
# the RTL pairs registers by name and cannot follow merged ones.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Unit borders
if {$::env(SYNTH_UNITS) ne ""} {
    set_keep_hierarchy {*}$::env(SYNTH_UNITS)
}

set parameters {}
if {$::env(N_LANES) ne ""} {
    lappend parameters -parameter N_LANES=$::env(N_LANES)
}
read_rtl -top e5acq {*}$parameters {*}$::env(SYNTH_RTL)
link_design

# Clock gates
# The wrappers instantiate sdlclkp. Gates whose enable is constant would otherwise be removed.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]

read_sdc -read_dir /opt/signoff constraints/e5acq_func.sdc

# Synthesis margin
# The frozen design has to keep 0.3 ns of setup slack at ss for the heavier wires of the kit update,
# and layout loses more than the estimate shows. So synthesis aims 0.3 ns inside the core period
# and derates 5% beyond the constraints.
set_clock_uncertainty -setup 0.58 [get_clocks core_clk]
set_timing_derate -late 1.10

set stages {}
if {$::env(SYNTH_STAGES) ne ""} {
    set stages [list -stages $::env(SYNTH_STAGES)]
}
synthesize {*}$stages

# Reports
report_results > $out/results.txt
report_estimate -path_count 1 > $out/estimate.txt
report_checks -path_count 1 > $out/worst_path.txt
report_cell_usage -flat > $out/cell_usage.txt
report_check_types > $out/electrical.txt
report_self_check > $out/self_check.txt

if {$::env(SYNTH_UNITS) ne ""} {
    write_netlist $out/e5acq.v
} else {
    write_netlist -flat $out/e5acq.v
}
