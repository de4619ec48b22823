# Placed timing at the slow and fast corners
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

proc summary {title} {
  puts $title
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
}

sta::redirect_file_begin $::env(TIMING_REPORT)

# As the flow times it, with scan_en free
summary "Flow constraints, scan_en free"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end

# As the functional mode is signed off, with scan_en held at 0
set_case_analysis 0 [get_ports scan_en]
summary "Functional constraints, scan_en at 0"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

sta::redirect_file_end
