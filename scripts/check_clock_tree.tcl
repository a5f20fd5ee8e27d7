# Clock tree skew and insertion per domain, at the slow corner
#
# CHECK_DB names the database, CHECK_MODE the mode (rate_a, rate_b or
# scan_shift) and CHECK_SPEF, if set, the parasitics; without it they are
# estimated from placement. Latencies are those of each register's active
# edge from the clock port, midway between early and late, as the port
# budgets use them. The line clock switch's own synchronisers sit ahead of
# the switch on the raw clock pins, so they are left out of the line tree.

set skew_limit 80.0
set insertion_limit 350.0
set line_clocks {LCLK_A LCLK_B}

set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(CHECK_DB)
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_SS_*.lib*] {
  if {[regexp {_(RVT|LVT|SLVT)_SS} $lib]} {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
source $platform/setRC.tcl

set ::clock_tree_built 1
set mode $::env(CHECK_MODE)
source constraints/jabiru_gmp_$mode.sdc
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  estimate_parasitics -placement
}

# latency of every register clock pin, by clock
set failures 0
set found [::clock_arrival::latencies {}]
if {[dict size $found] == 0} {
  puts "FAIL $mode: no register clock pin has a propagated latency"
  exit 1
}
foreach clock [lsort [dict keys $found]] {
  set times {}
  set first ""
  set last ""
  dict for {pin corners} [dict get $found $clock] {
    set name [sta::get_full_name $pin]
    if {[string match "u_line_clock_mux.*" $name]} {
      continue
    }
    if {[dict size $corners] != 1} {
      puts "FAIL $mode $clock: $name has [dict size $corners] corners"
      exit 1
    }
    set time [sta::time_sta_ui [lindex [dict values $corners] 0]]
    lappend times [list $time $name]
  }
  # In rate A the switch holds LCLK_B off the tree, so only its own
  # synchronisers see it, and the same holds for LCLK_A in rate B.
  if {![llength $times]} {
    puts "INFO $mode $clock: clocks only the line clock switch's synchronisers"
    continue
  }
  set times [lsort -real -index 0 $times]
  lassign [lindex $times 0] earliest earliest_pin
  lassign [lindex $times end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  set verdict PASS
  if {$skew > $skew_limit} {
    set verdict FAIL
  }
  set insertion_note ""
  if {$clock in $line_clocks} {
    set insertion_note [format " (limit %.0f)" $insertion_limit]
    if {$latest > $insertion_limit} {
      set verdict FAIL
    }
  }
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "%s %s %s: %d pins, skew %.1f ps (limit %.0f), insertion %.1f to %.1f ps%s" \
    $verdict $mode $clock [llength $times] $skew $skew_limit $earliest $latest $insertion_note]
  puts "  earliest $earliest_pin"
  puts "  latest   $latest_pin"
}
exit [expr {$failures > 0}]
