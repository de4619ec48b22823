--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -5,7 +5,7 @@
 create_clock -name hclk -period 20.0 [get_ports hclk]
 set_clock_uncertainty -setup 0.278 [get_clocks cap_clk]
 set_clock_uncertainty -setup 0.6 [get_clocks hclk]
-set_clock_uncertainty -hold 0.04 [all_clocks]
+set_clock_uncertainty -hold 0.06 [all_clocks]
 if {[info exists ::clock_tree_built] && $::clock_tree_built} {
     set_propagated_clock [all_clocks]
 }
@@ -19,7 +19,7 @@
 # Drive, load and transition
 set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
 set_load 0.020 [all_outputs]
-set_max_transition 1.5 [current_design]
+set_max_transition 1.0 [current_design]
 
 # On-chip variation
 set_timing_derate -early 0.95 -cell_delay
--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -4,7 +4,7 @@
 create_clock -name cap_clk -period 40.0 [get_ports cap_clk]
 create_clock -name hclk -period 40.0 [get_ports hclk]
 set_clock_uncertainty -setup 1.2 [all_clocks]
-set_clock_uncertainty -hold 0.04 [all_clocks]
+set_clock_uncertainty -hold 0.06 [all_clocks]
 if {[info exists ::clock_tree_built] && $::clock_tree_built} {
     set_propagated_clock [all_clocks]
 }
@@ -18,7 +18,7 @@
 # Drive, load and transition
 set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
 set_load 0.020 [all_outputs]
-set_max_transition 1.5 [current_design]
+set_max_transition 1.0 [current_design]
 
 # On-chip variation
 set_timing_derate -early 0.95 -cell_delay
