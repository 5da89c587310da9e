source flow/lib.tcl
read_stage place
estimate_parasitics -placement

report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -digits 3 -fields {fanout cap slew}
