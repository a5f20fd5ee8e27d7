# Detailed routing of the ECO's new and rerouted nets

source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_1_eco.odb 7_1_eco.sdc

# Every router worker copies the routed wires of its region, so this pass
# needs far more memory per thread than a first route. On ten threads it
# held 42.5 GB a fifth of the way into its first pass (run r17).
set_thread_count $::env(ECO_ROUTE_THREADS)

detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -droute_end_iter 64 -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
