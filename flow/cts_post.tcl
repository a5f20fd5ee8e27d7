# Clock tree completion and timing repair

set block [ord::get_db_block]

# Clock gater clones
# The tree builder clones a clock gating cell to split its loads, and a clone
# of the client test clock mux (run r16) came without the TCLK input (B1), so
# its 1,362 flops had no clock in scan shift. Each clone's inputs are joined
# to the nets of its original's.
foreach inst [$block getInsts] {
  if {![regexp {^clone_[0-9]+_(.*)$} [$inst getName] -> original_name]} {
    continue
  }
  set original [$block findInst $original_name]
  if {$original eq "NULL"} {
    continue
  }
  foreach iterm [$original getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set clone_iterm [$inst findITerm $pin]
    if {[$clone_iterm getNet] eq "NULL" && [$iterm getNet] ne "NULL"} {
      $clone_iterm connect [$iterm getNet]
      puts "[$inst getName]/$pin joined to [[$iterm getNet] getName] as on $original_name"
    }
  }
}

# Root net of a tree net, through the tree's own buffers
proc clock_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![regexp {^(clkbuf|delaybuf)} [$inst getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Propagated clocks and port budgets against the tree
# Reading the merged constraints again here, whole or only their common part,
# stopped OpenROAD with signal 11 in the next parasitics estimate (run r15,
# four attempts). The port budgets alone read again without trouble. Without
# them the repair below chased ports budgeted against ideal clocks (run r16:
# 1,803 setup endpoints, led by cl_out_tdest[4] at -146 ps).
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
set sdc_channel [open $::env(JABIRU_SDC)]
foreach line [split [read $sdc_channel] "\n"] {
  if {[regexp {^set (line_clock|line_share|client_clock|client_share|ahb_clock|ahb_share|scan_clock) } $line]} {
    eval $line
  }
}
close $sdc_channel
source /opt/signoff/sdc.tcl
source constraints/jabiru_gmp_ports.tcl
estimate_parasitics -placement

proc driver_arrival {net} {
  set driver [$net getFirstOutput]
  set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

# Tree nets of each root, with the arrival at their driver, and the arrivals
# of the leaves that clock registers directly
set taps [dict create]
set leaf_arrivals [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(clkbuf|delaybuf)} [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set root [[clock_root $net] getName]
  set arrival [driver_arrival $net]
  if {![string is double -strict $arrival]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend taps $root [list $net $x $y $arrival]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [regexp {^(SDFH|DFF)} [$master getName]]} {
      dict lappend leaf_arrivals $root $arrival
      break
    }
  }
}

# Register file clock pins
# Each pin gets a buffer of its own beside the macro, fed from the tree net
# whose arrival puts the pin about 40 ps ahead of the median leaf. Hung bare on
# a leaf, a pin came 120 to 210 ps after the registers that write it, and the
# 50 ps hold of the register file inputs then took 13,000 hold buffers.
set macro_lead 40.0
set buffer_delay 30.0
set wire_delay_per_um 0.3
set tap_reach 40.0
set dbu [$block getDbUnitsPerMicron]
set macro_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
set serial 0
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set root_net [$block findNet $net_name]

  if {![dict exists $taps $net_name]} {
    $iterm connect $root_net
    puts "$inst_name/$pin on $net_name (no tree)"
    continue
  }
  set arrivals [lsort -real [dict get $leaf_arrivals $net_name]]
  set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  set wanted [expr {$median - $macro_lead}]

  # A tap further than tap_reach fed the buffer through so much wire that its
  # input slew reached 400 ps at SS (run r14), so such taps only count when
  # no nearer one exists.
  set nearest inf
  foreach tap [dict get $taps $net_name] {
    lassign $tap net x y arrival
    set nearest [expr {min($nearest, double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu)}]
  }
  set reach [expr {max($tap_reach, $nearest)}]

  set best ""
  set best_cost inf
  foreach tap [dict get $taps $net_name] {
    lassign $tap net x y arrival
    set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
    if {$distance > $reach} {
      continue
    }
    set at_pin [expr {$arrival + $buffer_delay + $wire_delay_per_um * $distance}]
    set cost [expr {abs($at_pin - $wanted)}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
      set best_at $at_pin
    }
  }

  set buffer_name "macro_clkbuf_$serial"
  set buffer [odb::dbInst_create $block $macro_buffer $buffer_name]
  set pin_net [odb::dbNet_create $block "macro_clknet_$serial"]
  $pin_net setSigType CLOCK
  incr serial
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $pin_net
  $iterm connect $pin_net
  set core [$block getCoreArea]
  set box [$inst getBBox]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set buffer_x [expr {max([$core xMin], $pin_x - int(4 * $dbu))}]
  } else {
    set buffer_x [expr {min([$core xMax] - int(2 * $dbu), $pin_x + int(4 * $dbu))}]
  }
  set buffer_y [expr {min(max([$core yMin], $pin_y), [$core yMax] - int(1 * $dbu))}]
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED
  puts [format "%s/%s from %s, leaf median %.1f ps, pin about %.1f ps" \
    $inst_name $pin [$best getName] $median $best_at]
}
global_connect
detailed_placement

# Timing repair with the register files on the tree
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
