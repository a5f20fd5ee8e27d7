# Detailed routing of the ECO's new and rerouted nets

source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_1_eco.odb 7_1_eco.sdc

detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -droute_end_iter 64 -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
