# Setup and hold summary of a placed database at the slow and fast corners, with
# placement parasitics. Run by make channel-timing and top-timing inside the flow's environment.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_ODB)
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end -sort_by_slack -corner slow
report_checks -path_delay max -corner slow -fields {fanout} -digits 1
report_checks -path_delay min -corner fast -format end -group_path_count 5
