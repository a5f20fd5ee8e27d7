# Timing ECO on the routed database, second session: hold in scan shift,
# threshold swaps only

# Sign-off times scan shift on its own constraints, which the flow's merged
# constraints do not cover (the tree builder's copy of the client test clock
# mux, clone_1_u_sclk_mux.u_clock_ao, puts TCLK on two paths: 28 chain
# paths short of hold at FF on run r17, worst -9.2 ps). flow/grt_eco_shift.tcl
# repairs them with buffers after global routing; this session takes what
# the step to detailed routing moved, by slower threshold variants, which
# keep every wire.
#
# The session loads the fast corner only (CORNERS=fast from the Makefile):
# with both corners loaded, the timer took the generated clocks' capture
# latency from the slow corner in a hold check at the fast one (run r18).
# It does not time the functional modes, so it only slows cells that the
# first session (flow/eco.tcl) listed with at least 30 ps of setup slack or
# on no constrained path, each once.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_1_eco.odb 7_1_shift.sdc
source $::env(FLOW_DIR)/eco_procs.tcl
source $::env(FLOW_DIR)/eco_swaps.tcl

# Scan flops' SE pins free and ports out of hold, as in
# flow/grt_eco_shift.tcl, where the reasons are given
unset_case_analysis [get_pins -quiet -hierarchical */SE]
set_propagated_clock [all_clocks]
set_false_path -hold -from [all_inputs]
set_false_path -hold -to [all_outputs]

# Parasitics: threshold swaps change no wire, so the extraction of the
# routed database holds for every net
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_in.spef
}

puts "ECO shift on the routed database, before:"
report_worst_slack -min
report_checks -path_delay min -group_path_count 3 -format end

set block [ord::get_db_block]
set before [eco_snapshot $block]
set wired [wired_nets $block]
# As in flow/eco.tcl: the global router must hold a routing when a swap
# tells it that a cell's nets changed
global_route -start_incremental

set allowed [read_setup_allowed $::env(RESULTS_DIR)/7_setup_allowed.txt]
hold_threshold_swaps 1.0 0 0 12 $allowed

report_eco_slacks "ECO shift on the routed database, after"
report_checks -path_delay min -group_path_count 5 -format end

lassign [eco_changes $block $before] changed swaps
puts "ECO shift on the routed database: $swaps threshold swaps, $changed other changes"
if {$changed != 0} {
  error "ECO shift changed $changed cells beyond their threshold variant"
}

check_wires $block $wired "ECO shift on the routed database"

write_db $::env(RESULTS_DIR)/7_eco.odb
