# Timing ECO after global routing, second session: hold in scan shift

# The flow's constraints cut hold under TCLK, because below each test clock
# mux TCLK takes the functional clock's own tree. The tree builder's copy of
# the client clock mux (clone_1_u_sclk_mux.u_clock_ao) breaks that premise:
# TCLK reaches the copy and the original by different paths. Sign-off found
# 28 chain paths short of hold at FF in scan_shift on run r17, worst -9.2 ps
# (u_rx_egress.cl_out_tdata[34], below the copy, to
# u_rx_egress.read_pointer[168]/SI, below the original), which the flow's
# timer did not see. This session times the database of flow/grt_eco.tcl
# with the scan shift constraints, as sign-off does, and repairs hold.
# (A scene for scan shift in the first session's timer stopped the wire
# estimator with an assertion: it holds layer resistances per scene and
# does not grow for a scene defined later, run r18.)
#
# The session loads the fast corner only (CORNERS=fast from the Makefile):
# with both corners loaded, the timer took the generated clocks' capture
# latency from the slow corner in a hold check at the fast one (tclk's input
# 40.1 ps against 24.2 ps on the launch side of the same path), which put
# u_rx_egress.read_pointer[168]/SI at -144 ps where sign-off finds -9.2 ps
# (run r18).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_eco1.odb 7_1_shift.sdc
source $::env(FLOW_DIR)/eco_procs.tcl
# The global router's layers and capacity adjustments of the stage, from its
# own hook; the rest of that hook finds its changes made and leaves the
# database as it is. Without them the incremental route of the ECO ended
# in congestion (GRT-0116, run r19).
source $::env(FLOW_DIR)/route_pre.tcl

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# The shift constraints hold the scan flops' SE pins at 1. The session frees
# them, so that D inputs are timed with every arc of the scan flop as well as
# scan inputs, which at worst costs a few buffers that shift does not need.
unset_case_analysis [get_pins -quiet -hierarchical */SE]
set_propagated_clock [all_clocks]

# Ports
# With scan_en free, 2,180 endpoints came out short of hold at FF on run
# r17's routed database, worst -169 ps at u_ahb_regs.ln_cal_chan[328]/SI,
# and the worst of each domain was a path from a port (scan_in,
# cl_in_tdest, ahb_haddr) whose budget refers to a register clock pin;
# sign-off, timing the mode with scan_en held high, finds no port short of
# hold. Buffering them would be for nothing, so this session leaves the
# ports out of hold, and sign-off still times them (run r18).
set_false_path -hold -from [all_inputs]
set_false_path -hold -to [all_outputs]

# Guides as in flow/grt_eco.tcl
global_route -start_incremental -allow_congestion
estimate_parasitics -global_routing

puts "ECO shift at global route, before:"
report_worst_slack -min
report_checks -path_delay min -group_path_count 3 -format end

set block [ord::get_db_block]
set before [eco_snapshot $block]

# Margin: sign-off asks for 0; 10 ps is the flow's margin for the step from
# global to detailed routing.
repair_timing -hold -hold_margin 10 -verbose

legalise_changed $block $before
global_route -end_incremental -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_eco_shift.rpt

estimate_parasitics -global_routing
puts "ECO shift at global route, after:"
report_worst_slack -min
report_checks -path_delay min -group_path_count 3 -format end
lassign [eco_changes $block $before] changed swaps
puts "ECO shift at global route: $changed cells new, resized to another footprint or moved, $swaps threshold swaps"

write_db $::env(RESULTS_DIR)/5_1_grt.odb
