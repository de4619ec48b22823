# Dufftown-SCU 125 MHz speed grade, scan shift mode

# Clocks
create_clock -name cap_clk -period 40.0 [get_ports cap_clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.06 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan mode bypasses the reset synchronizers and opens every clock gate
# through its test enable, as the tester expects during shift.
set_case_analysis 1 [get_ports scan_mode]
# Shift enable is held for the whole mode, so every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# Drive, load and transition
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition 1.0 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM typical view, 10% each way and the slow-corner factor derived in func.sdc
set sram_late 1.10
if {![info exists ::env(SIGNOFF_ROLE)] || $::env(SIGNOFF_ROLE) eq "slow"} {
    set sram_late [expr {1.10 * 1.95}]
}
foreach sram {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
    set_timing_derate -late $sram_late -cell_delay [get_lib_cells */$sram]
    set_timing_derate -late $sram_late -cell_check [get_lib_cells */$sram]
}

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set capture [at_mean_arrival cap_clk]
set fabric [at_mean_arrival hclk]

# Every port has half the period
set capture_inputs [get_ports {st_* ts_* mc_ready scan_en scan_mode}]
set capture_outputs [get_ports {mc_valid mc_data*}]
set fabric_inputs [get_ports -filter "direction == input" {ahb_* hresetn}]
set fabric_outputs [get_ports -filter "direction == output" {ahb_*}]
for {set chain 0} {$chain < 15} {incr chain} {
    lappend capture_inputs [get_ports "scan_in\[$chain\]"]
    lappend capture_outputs [get_ports "scan_out\[$chain\]"]
}
lappend fabric_inputs [get_ports {scan_in[15]}]
lappend fabric_outputs [get_ports {scan_out[15]}]
set_input_delay {*}$capture -max 20.0 $capture_inputs
set_input_delay {*}$capture -min 0.0 $capture_inputs
set_output_delay {*}$capture -max 20.0 $capture_outputs
set_output_delay {*}$capture -min 0.0 $capture_outputs
set_input_delay {*}$fabric -max 20.0 $fabric_inputs
set_input_delay {*}$fabric -min 0.0 $fabric_inputs
set_output_delay {*}$fabric -max 20.0 $fabric_outputs
set_output_delay {*}$fabric -min 0.0 $fabric_outputs

# With the synchronizers bypassed, cap_rst_n reaches every capture flop's
# reset directly. It stays asynchronous, bounded to half the period.
set_max_delay 20.0 -from [get_ports cap_rst_n]
# An asynchronous input has no hold relation to either clock
set_false_path -hold -from [get_ports cap_rst_n]

# The clocks stay asynchronous in shift. No chain crosses between them, and
# the functional crossings keep their handshakes.
# Capture to fabric is bounded to half the period
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks cap_clk] -to [get_clocks hclk]
# Fabric to capture is bounded alike
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks cap_clk]
# No hold relation exists between the asynchronous clocks
set_false_path -hold -from [get_clocks cap_clk] -to [get_clocks hclk]
# No hold relation exists in the other direction either
set_false_path -hold -from [get_clocks hclk] -to [get_clocks cap_clk]
