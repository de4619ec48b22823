# gatesyn tools/synth.tcl OUT_DIR [NAME=VALUE ..] SOURCES..

set out_dir [lindex $argv 0]
set sources {}
set parameters {}
foreach word [lrange $argv 1 end] {
    if {[regexp {^([A-Za-z_]\w*)=(\S+)$} $word -> name value]} {
        lappend parameters $name=$value
    } else {
        lappend sources $word
    }
}
set root [file dirname [file dirname [file normalize [info script]]]]
set views $root/build/views
file mkdir $out_dir

# Pinned so that every run gives the same netlist
set_thread_count 4

# Libraries, slow corner first, SRAM views last
set library $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $library/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_liberty $views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# The platform's don't-use list: probe cells and low-power cells
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}

# Without the technology LEF the wire-load model is used
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef -tech $platform/lef/sky130_fd_sc_hd.tlef
read_lef -library $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef -library $views/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_lef -library $views/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# Ties and port feed-throughs as the layout expects them
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}
set_port_buffer sky130_fd_sc_hd__buf_4

# Registers keep their RTL names and polarity, so that sign-off's register
# by register comparison with the RTL can pair every one of them. Constant
# and equal registers would otherwise be dropped or merged.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
set top dufftown_scu
foreach parameter $parameters {
    read_rtl -parameter $parameter
}

# A speed grade names its defines, for example SYNTH_DEFINES=SCU_FAST
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach define $::env(SYNTH_DEFINES) {
        read_rtl -define $define
    }
}
read_rtl -top $top -ignore_assertions {*}$sources
link_design $top

# An always-open gate would be removed, and the scan flow relies on every one
set_dont_touch [get_cells *u_clock_gate.u_cell]

# Functional constraints, the base revision's unless SYNTH_SDC names a speed
# grade's
set sdc $root/constraints/func.sdc
if {[info exists ::env(SYNTH_SDC)] && $::env(SYNTH_SDC) ne ""} {
    set sdc [file normalize $::env(SYNTH_SDC)]
}
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages

# Netlist and reports
write_netlist -flat $out_dir/$top.v
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/timing.txt
report_estimate > $out_dir/estimate.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/checks.txt

# Summary counts
set cells 0
set buffers 0
set ties 0
set macros 0
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set area [get_property $cell area]
    if {[get_property $cell is_macro]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[get_property $cell is_buffer]} {
        incr buffers
    } elseif {[get_property $cell ref_name] eq "sky130_fd_sc_hd__conb_1"} {
        incr ties
    }
}
set flops 0
foreach register [all_registers -cells -edge_triggered] {
    if {![get_property $register is_macro]} {
        incr flops
    }
}
set clock_gates [get_cells -filter "ref_name == sky130_fd_sc_hd__sdlclkp_4" *]

set summary [open $out_dir/counts.txt w]
puts $summary "parameters [expr {[llength $parameters] ? [join $parameters] : {default}}]"
puts $summary "cells $cells"
puts $summary "logic_cells [expr {$cells - $buffers - $ties}]"
puts $summary "flops $flops"
puts $summary "clock_gates [llength $clock_gates]"
puts $summary "macros $macros"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "macro_area_um2 [format %.1f $macro_area]"
close $summary
