source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 1 -format end -digits 1 -scenes slow
report_checks -path_delay max -group_path_count 1 -format end -digits 1 -scenes fast
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 1 -fields {fanout} -digits 1 -scenes slow
report_design_area
puts "instances [llength [[ord::get_db_block] getInsts]]"
