# Routed ECO, second session: detailed routing of the nets that the taps
# session (flow/eco_retap.tcl) changed and of the nets listed for a routing
# repair, before the threshold swap sessions (flow/eco.tcl and after)

# It reads the taps session's database (6_eco_retap.odb), removes the wires
# of the listed nets, routes every signal net without wires with the
# detailed router, and writes the database and its extracted parasitics as
# the swap sessions' input (6_eco_in.odb, 6_eco_in.spef). Nets that keep
# their wires are not routed again: the router runs its first three passes in incremental mode, which routes only
# nets that have no wires, and then repairs only where it finds a violation.
# The session fails if the router leaves a violation or a net unrouted, or
# if a listed net is missing from the database.
# Known fault (run r28): the router writes back the wires of every net it
# read, not only of those it routed, and the written wires lost their M2
# ends across the die (53,245 V1.M2.EN.2 markers in the DRC deck's sampled
# windows). The Makefile runs this session only with ECO_ROUTE=1.

# The session reads the database alone: it times nothing, and it runs under
# jemalloc like the flow's detailed routing (Makefile), under which OpenROAD
# stopped with signal 11 in sessions that read the constraints (run r15b).
# Eight threads keep its peak below that of the flow's detailed routing at
# ten.
read_db $::env(RESULTS_DIR)/6_eco_retap.odb
set_thread_count 8

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]

# Nets routed again for a routing repair, each with the reason
# _062782_: run r27's sign-off found one M3 corner-to-corner spacing
# (M3.S.6, 20 nm) between it and the scan enable net net25028 at
# (173.62, 134.87) um, in both its routing and its layout rule checks; the
# router's last pass reported none. The short net between _200840_ and
# _200842_ is routed again; the scan enable net, which reaches 33 loads
# across the area, keeps its wires.
set reroute_nets {_062782_}

# The nets that the taps session changed have no wires; the listed nets
# lose theirs here
set unrouted {}
foreach name $reroute_nets {
  if {[$block findNet $name] eq "NULL"} {
    error "ECO routing: listed net $name is not in the database"
  }
  lappend unrouted $name
}
foreach name $unrouted {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set to_route {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" \
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend to_route [$net getName]
  }
}
puts "ECO routing: [llength $to_route] nets to route: $to_route"

# The flow's routing layers, and passes of the router run one by one as in
# the flow (flow/route_steps.tcl): the first in incremental mode (ripup
# mode 3), which routes only the nets without wires, then repair passes
# (ripup mode 0) that work only where a violation is, until none is left.
# The router's own pass sequence, run by `detailed_route` alone, works in
# windows of 7 gcells, and its first pass outgrew the machine's 48 GB at
# 20% of the die, with jemalloc and without (first tries of run r28), as
# the flow's first pass in such windows did in run r13; the flow's windows
# of 5 gcells are used here.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
file mkdir $::env(REPORTS_DIR)
detailed_route -output_drc $::env(REPORTS_DIR)/7_0_eco_route_drc.rpt -single_step_dr -verbose 1
set shape_cost 8
set marker_cost 32
set window 5
drt::detailed_route_step_drt $window 0 3 $shape_cost 0 $shape_cost 0.95 3 1
set violations [drt::detailed_route_num_drvs]
puts "ECO routing pass 0 (incremental): $violations violations"
set offsets {0 -1 -2 -3 -4}
for {set pass 1} {$pass <= 8 && $violations > 0} {incr pass} {
  set offset [lindex $offsets [expr {$pass % 5}]]
  drt::detailed_route_step_drt $window $offset 8 [expr {2 * $shape_cost}] $marker_cost \
    [expr {4 * $shape_cost}] 0.95 0 0
  set violations [drt::detailed_route_num_drvs]
  puts "ECO routing pass $pass: $violations violations"
}
drt::step_end

set open_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open_nets [$net getName]
  }
}
puts "ECO routing: $violations violations, [llength $open_nets] signal nets without wires"
if {$violations != 0 || [llength $open_nets] != 0} {
  error "ECO routing left $violations violations and [llength $open_nets] unrouted nets, first [lrange $open_nets 0 4]"
}

# Parasitics of the routed wires, extracted as the final report does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco_in.spef
write_db $::env(RESULTS_DIR)/6_eco_in.odb
file copy -force $::env(RESULTS_DIR)/6_eco_pre.sdc $::env(RESULTS_DIR)/6_eco_in.sdc
