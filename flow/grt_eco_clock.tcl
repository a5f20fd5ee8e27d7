# Timing ECO after global routing, clock slew session

# Reads 5_1_grt_eco0.odb from the merged constraints session
# (flow/grt_eco.tcl) and writes 5_1_grt_eco1.odb for the scan shift
# session (flow/grt_eco_shift.tcl).
#
# The clock slew copies have a session of their own, so that their
# incremental route holds only the copies' nets and the leaf nets that lost
# sinks. The router of this OpenROAD version can stop an incremental route
# with GRT-0183 ("heap underflow during 3D maze routing") where it finds no
# path inside a net's reroute region; the stop names the net. The Makefile
# then runs this session again with that net in CLOCK_SLEW_SKIP (leaf nets
# or their feeding nets, separated by spaces), and no copy is made on a
# leaf net that is named there or whose driver's input net is. Each
# skipped net and the count of its sinks over the threshold are reported,
# since those sinks keep their slew.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_eco0.odb 5_1_grt.sdc
source $::env(FLOW_DIR)/eco_procs.tcl
# The global router's layers and capacity adjustments of the stage, from its
# own hook (see flow/grt_eco.tcl)
source $::env(FLOW_DIR)/route_pre.tcl

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set_propagated_clock [all_clocks]
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

set skip {}
if {[info exists ::env(CLOCK_SLEW_SKIP)]} {
  set skip [string map {\\ {}} $::env(CLOCK_SLEW_SKIP)]
}

global_route -start_incremental -allow_congestion
estimate_parasitics -global_routing
puts "ECO clock slew session, before:"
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

# Clock slew
# Sign-off reads the slew at TT, the timer here at SS from the global
# route's estimate. On r17's globally routed database the slow scene read
# 91.3 ps on the pin where sign-off read 79.9 ps at TT after routing; 54 ps
# took 80 pins on 19 leaf nets, about the set that flow/eco.tcl took on the
# routed database with its 56 ps (84 pins on 19 nets, run r18). On run r19
# the pins that stayed under 54 ps here read up to 1.154 times their
# estimate routed at TT (u_ahb_regs.ln_size_log2[13]: 52.98 ps here after
# the ECO, 60.09 ps at sign-off, run r20), so the threshold is 48 ps, which
# at that ratio ends at 55.4 ps; on r19's database after this ECO 120 pins
# read over 48 ps.
# The copies are made after the repairs of flow/grt_eco.tcl: with nets
# changed by hand the estimator refused every later estimate (EST-0104,
# "inconsistent parasitics state", run r19), and the repairs need their
# estimate. A copy moves a leaf's latency by little, which the hold margin
# and the routed ECO take.
set clock_slew_limit 48.0
clock_slew_copies $block $clock_slew_limit BUFx8_ASAP7_75t_SL $skip

# Clock nets that feed a copy lose the tree's non-default rule. On run
# r26 the copies loaded 16 root nets of gated trees, and the incremental
# route stopped on one of them with GRT-0183 (heap underflow in the 3D
# maze, clknet_0 of u_ahb_regs.g_line_copy[15]). With the rule taken off
# those nets, the same session routed its 664 nets (trial tH).
foreach inst [$block getInsts] {
  if {![string match clock_slew_buf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm A] getNet]
  if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
    puts "ECO: rule [[$net getNonDefaultRule] getName] taken off [$net getName]"
    $net setNonDefaultRule NULL
  }
}
legalise_changed $block $before
global_route -end_incremental -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_eco_clock.rpt

# The timing after the copies, where the estimator allows it (see above)
if {[catch {estimate_parasitics -global_routing} message]} {
  puts "ECO clock slew session: no estimate after the copies ($message)"
} else {
  puts "ECO clock slew session, after:"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}
lassign [eco_changes $block $before] changed swaps
puts "ECO clock slew session: $changed cells new, resized to another footprint or moved, $swaps threshold swaps"

write_db $::env(RESULTS_DIR)/5_1_grt_eco1.odb
