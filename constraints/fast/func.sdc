# Dufftown-SCU 125 MHz speed grade, functional mode

# Clocks
create_clock -name cap_clk -period 8.0 [get_ports cap_clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.24 [get_clocks cap_clk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.06 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan is off in functional use, which closes the reset bypass and the clock
# gates' test enable and leaves every flop on its functional input.
set_case_analysis 0 [get_ports scan_mode]
# Scan shift is off in functional use, so no chain path is timed.
set_case_analysis 0 [get_ports scan_en]

# Drive, load and transition
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition 1.0 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their arcs get 10% each way. At the
# slow corner the late side is also scaled by 1.95, the slowdown of the kit's
# own cells from tt_025C_1v80 to ss_100C_1v60. We read it off the Liberty
# tables at 0.1 ns input slew and 10 fF: dfxtp_1 CLK to Q goes from 0.368 to
# 0.715 ns rising (1.95) and 0.341 to 0.640 ns falling (1.88), and buf_4 A to
# X from 0.128 to 0.215 ns (1.68) and 0.163 to 0.266 ns (1.64). The macro read
# is a clocked path like the flop's, so we take the larger figure. Synthesis
# and layout set no corner in the environment and get the slow figure. The
# timer warns of a factor over 2.0 (STA-0469), which is expected here.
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

# State input and timestamp
set_input_delay {*}$capture -max 4.2 [get_ports {st_*}]
set_input_delay {*}$capture -min 0.0 [get_ports {st_*}]
set_input_delay {*}$capture -max 4.6 [get_ports {ts_*}]
set_input_delay {*}$capture -min 0.0 [get_ports {ts_*}]

# Memory-controller link, where mc_ready also enables the output register
set_input_delay {*}$capture -max 3.7 [get_ports mc_ready]
set_input_delay {*}$capture -min 0.0 [get_ports mc_ready]
set_output_delay {*}$capture -max 3.7 [get_ports {mc_valid mc_data*}]
set_output_delay {*}$capture -min 0.0 [get_ports {mc_valid mc_data*}]

# AHB-Lite, with hresetn released in step with hclk
set bus_inputs [get_ports -filter "direction == input" {ahb_* hresetn}]
set bus_outputs [get_ports -filter "direction == output" {ahb_*}]
set_input_delay {*}$fabric -max 10.0 $bus_inputs
set_input_delay {*}$fabric -min 0.0 $bus_inputs
set_output_delay {*}$fabric -max 10.0 $bus_outputs
set_output_delay {*}$fabric -min 0.0 $bus_outputs

# Scan ports, half the period of their chain's clock
set capture_scan_inputs [get_ports {scan_en scan_mode}]
set capture_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend capture_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend capture_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$capture -max [expr {8.0 / 2}] $capture_scan_inputs
set_input_delay {*}$capture -min 0.0 $capture_scan_inputs
set_output_delay {*}$capture -max [expr {8.0 / 2}] $capture_scan_outputs
set_output_delay {*}$capture -min 0.0 $capture_scan_outputs
set_input_delay {*}$fabric -max 10.0 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric -max 10.0 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[15]}]

# cap_rst_n is asynchronous and is sampled by its own synchronizer, so the
# wire to the first stage is bounded to one capture period
set_max_delay 8.0 -from [get_ports cap_rst_n]
# An asynchronous input has no hold relation to the capture clock
set_false_path -hold -from [get_ports cap_rst_n]

# The two clocks are asynchronous. Control values, status counts and the reset
# flag cross in handshakes through two-flop synchronizers, with the data held
# stable while the request is up.
# Capture to fabric is bounded to the shorter period, so status data settles
# before its acknowledge is seen
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks cap_clk] -to [get_clocks hclk]
# Fabric to capture is bounded alike, so control data settles before its request
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks cap_clk]
# No hold relation exists between the asynchronous clocks
set_false_path -hold -from [get_clocks cap_clk] -to [get_clocks hclk]
# No hold relation exists in the other direction either
set_false_path -hold -from [get_clocks hclk] -to [get_clocks cap_clk]
