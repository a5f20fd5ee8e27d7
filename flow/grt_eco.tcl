# Timing ECO after global routing, first session: merged constraints

# The repairs that the routed database needs were made on it by a timing ECO
# up to run r18, and each one sent nets back to the detailed router: its
# incremental passes left thousands of violations and did not converge
# within a session (run r18). They are made here instead, on the globally
# routed database, where every net is still only a guide and the flow's own
# detailed routing follows. What the step from global to detailed routing
# moves is left to flow/eco.tcl on the routed database, which changes only
# threshold variants and so needs no routing.
#
# Input 5_1_grt_pre_eco.odb is the stock global route stage's database;
# its output goes to 5_1_grt_eco0.odb for the clock slew session
# (flow/grt_eco_clock.tcl), whose output goes to the scan shift session
# (flow/grt_eco_shift.tcl), which writes 5_1_grt.odb for detailed routing.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_pre_eco.odb 5_1_grt.sdc
source $::env(FLOW_DIR)/eco_procs.tcl
# The global router's layers and capacity adjustments of the stage, from its
# own hook; the rest of that hook finds its changes made and leaves the
# database as it is. Without them the incremental route of the ECO ended
# in congestion (GRT-0116, run r19).
source $::env(FLOW_DIR)/route_pre.tcl

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set_propagated_clock [all_clocks]
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# The incremental sessions take up the guides that the database holds. The
# router's incremental route reports congestion (GRT-0116) after as few as
# 19 new nets on a route that had none (run r19), as it did after a whole
# new route too, so congestion is allowed in every incremental call (the
# command takes the flag per call), each incremental route reports its
# overflow by layer (-verbose) and keeps its congestion report.
# (A whole new route, 2 minutes, moved the worst setup endpoint from -2.2 to
# -33.5 ps and hold from +2.2 to -23.1 ps in the estimate, away from the
# route that the stage's repairs were made on, so it is not used.)
global_route -start_incremental -allow_congestion
estimate_parasitics -global_routing

puts "ECO at global route, before:"
report_worst_slack -max
report_worst_slack -min
report_tns
# The pin with sign-off's worst clock slew on run r17 (79.9 ps at TT routed)
set reference_pin {u_ahb_regs.ln_size_log2[64]$_DFF_P_/CLK}
if {[llength [get_pins -quiet $reference_pin]]} {
  puts "ECO: clock slew at $reference_pin [format %.1f [get_property [get_pins $reference_pin] slew_max]] ps"
}

set block [ord::get_db_block]
set before [eco_snapshot $block]

# Slew and capacitance
# Sign-off found 18 pins over Liberty's slew limit at SS on run r17 (worst
# 353 ps against 320 ps), after the stock repair at global routing.
# Nets of more than 100 loads are split as well. On run r19 the one pin
# that sign-off found over the limit (320.3 ps at FF, 305.5 ps at TT, run
# r20) was the far load of a 101-load net in a box of 16 by 23 um, which
# this estimate read at 191 ps: the driver's output read 42 ps routed at
# TT, so the slew is the routed tree's own, which the estimate under-reads
# by 60% on this net and which a slew margin would only take at about 40%,
# on every net. A limit of 64 loads (67 nets, 161 buffers) took the worst
# setup endpoint to -249 ps ahead of the setup repair, and the incremental
# route of its 1,183 changed nets stopped with GRT-0183 ("heap underflow
# during 3D maze routing", a fault of this router version in incremental
# routing, which aborts where no path is found inside the net's reroute
# region).
# Up to run r24 the split was repair_design's own fanout repair
# (set_max_fanout 100). That repair hangs 100 loads on one new BUFx2 and
# leaves the rest on the driver. On run r25's global route, 11 nets had
# 101 to 127 loads, and the incremental route stopped with GRT-0183 on
# the net of the BUFx2 that took 100 of net19690's 106 loads, in a box of
# 12 by 15 um, before the pass had reported any repair. Each
# net is now cut in two halves at the median of its loads along the
# longer side, and the far half gets a buffer of the driver's own cell
# (flow/eco_procs.tcl, fanout_halves), so no net keeps more than 64 loads
# and no weak buffer drives a large net.
# insert_buffer places each new buffer through the detailed placer's grid,
# which stops with a floating point exception (signal 8 in
# dpl::Opendp::pointOffMacro) until a legalisation in the session has made
# that grid; the legalisation moves nothing on the stage's legal database.
detailed_placement

# On run r25 sign-off found 14 loads of one net over the slew limit at FF
# (327 ps against 320 ps): 85 loads in a box of 17 by 23 um, driven from a
# corner of it, which this estimate read at 237.7 ps. On r25's nets of more
# than 24 loads the routed slew at FF was up to 1.68 times the estimate, and
# none of the nets read at or under 200 ps here came to more than 262 ps
# routed, so nets above 200 ps are split in two (15 on r25's database).
slew_halves $block 16 fast 200.0 BUFx6f_ASAP7_75t_L
fanout_halves $block 100 BUFx6f_ASAP7_75t_L
repair_design -slew_margin 20 -cap_margin 20

# A second pass for the buffers that the first pass adds, whose own nets
# it does not repair. On run r21 two fanout buffers of repair_design were
# left as BUFx2 with 100 loads each, at 400 ps in this estimate and
# 341.7 ps routed.
repair_design -slew_margin 20 -cap_margin 20

# Setup
# From global to detailed routing the worst setup endpoint lost 21.6 ps on
# run r17. Repair here goes to a margin of 10 ps, and threshold swaps on the
# routed database (flow/eco.tcl) take what is left.
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose

# Hold, to the flow's margin of 10 ps, against what the changes above did
repair_timing -hold -hold_margin 10 -verbose

legalise_changed $block $before
global_route -end_incremental -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_eco.rpt

estimate_parasitics -global_routing
puts "ECO at global route, after:"
report_worst_slack -max
report_worst_slack -min
report_tns
lassign [eco_changes $block $before] changed swaps
puts "ECO at global route: $changed cells new, resized to another footprint or moved, $swaps threshold swaps"

write_db $::env(RESULTS_DIR)/5_1_grt_eco0.odb
