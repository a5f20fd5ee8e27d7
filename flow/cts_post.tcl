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

# Far leaf buffers go to a near feeder before the taps below are read
source [file join [file dirname [info script]] cts_far_leaves.tcl]
# Feeders whose leaf buffers stay spread after that are split
source [file join [file dirname [info script]] cts_split_feeders.tcl]

proc driver_arrival {net} {
  set driver [$net getFirstOutput]
  set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

# Tree nets of each root, each with its terminals (the driver and the tree
# buffers it feeds) and their arrivals, and the arrivals of the leaves that
# clock registers directly. A tap on a net is taken at its terminal nearest
# to the register file's buffer, so an upper-level net that passes by counts
# with the wire that really joins it, not with the way back to its driver.
proc pin_arrival {inst_name pin_name} {
  return [get_property [get_pins $inst_name/$pin_name] arrival_max_rise]
}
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
  set terminals [list [list $x $y $arrival]]
  set clocks_registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set sink [$iterm getInst]
    set master [$sink getMaster]
    if {[regexp {^(SDFH|DFF)} [$master getName]]} {
      set clocks_registers 1
    } elseif {[regexp {^(clkbuf|delaybuf)} [$sink getName]]} {
      set sink_arrival [pin_arrival [$sink getName] [[$iterm getMTerm] getName]]
      if {[string is double -strict $sink_arrival]} {
        lassign [$iterm getAvgXY] found sink_x sink_y
        lappend terminals [list $sink_x $sink_y $sink_arrival]
      }
    }
  }
  dict lappend taps $root [list $net $terminals]
  if {$clocks_registers} {
    dict lappend leaf_arrivals $root $arrival
  }
}

# Nearest terminal of a tap net to a point: {distance in um, arrival}
proc tap_terminal {terminals x y dbu} {
  set best_distance inf
  set best_arrival 0.0
  set best_x 0
  set best_y 0
  foreach terminal $terminals {
    lassign $terminal tx ty arrival
    set distance [expr {double(abs($tx - $x) + abs($ty - $y)) / $dbu}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_arrival $arrival
      set best_x $tx
      set best_y $ty
    }
  }
  return [list $best_distance $best_arrival $best_x $best_y]
}

# Tap of one root net for a buffer at (x, y) whose pin should see the
# arrival wanted, given the delay through the buffer to the pin. A tap
# further than tap_reach fed the buffer through so much wire that its input
# slew reached 400 ps at SS (run r14), so such taps only count when no
# nearer one exists. Returns {net, predicted arrival at the pin}.
proc choose_tap {tap_list x y wanted through dbu} {
  set candidates {}
  set nearest inf
  foreach tap $tap_list {
    lassign $tap net terminals
    lassign [tap_terminal $terminals $x $y $dbu] distance arrival
    lappend candidates [list $net $distance $arrival]
    set nearest [expr {min($nearest, $distance)}]
  }
  set reach [expr {max($::tap_reach, $nearest)}]
  set best ""
  set best_at 0.0
  set best_cost inf
  foreach candidate $candidates {
    lassign $candidate net distance arrival
    if {$distance > $reach} {
      continue
    }
    set at_pin [expr {$arrival + $::wire_delay_per_um * $distance + $through}]
    set cost [expr {abs($at_pin - $wanted)}]
    if {$cost < $best_cost} {
      set best $net
      set best_at $at_pin
      set best_cost $cost
    }
  }
  return [list $best $best_at]
}

# Register file clock pins
# Each pin gets a buffer of its own beside the macro, fed from the tree net
# whose arrival puts the pin about 40 ps ahead of the median leaf. Hung bare on
# a leaf, a pin came 120 to 210 ps after the registers that write it, and the
# 50 ps hold of the register file inputs then took 13,000 hold buffers.
# The buffers of the inner macros are legalised up to 30 um from their pins
# and take 41 to 65 ps, and near most read clocks every tap is a late leaf,
# so each pin is measured after legalisation, its tap chosen again for the
# buffer's real place, and a late pin gets a feed from an earlier terminal.
# The aim never lies before the earliest leaf of its tree. In a domain whose
# leaves bunch early, the full lead made the register file pin the earliest
# sink, and on run r26's placement SCLK read 129 ps of skew instead of 93.
set macro_lead 40.0
set buffer_delay 30.0
set ::wire_delay_per_um 0.3
set ::tap_reach 40.0
# Pins within 20 ps of the aim keep their taps, because each further tap on an
# upper line tree net delayed the registers below it (LCLK 100.5 ps of skew
# at 5 ps, 97.6 ps at 20 ps, on run r26's placement).
set tap_tolerance 20.0
set dbu [$block getDbUnitsPerMicron]
set macro_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
set serial 0
set macro_buffers {}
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
  set wanted [expr {max($median - $macro_lead, [lindex $arrivals 0])}]
  lassign [choose_tap [dict get $taps $net_name] $pin_x $pin_y $wanted $buffer_delay $dbu] best best_at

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
  lappend macro_buffers [list $inst_name $pin $buffer_name $net_name $median $wanted]
  puts [format "%s/%s from %s, leaf median %.1f ps, pin about %.1f ps" \
    $inst_name $pin [$best getName] $median $best_at]
}
global_connect
detailed_placement

# Measured arrivals after legalisation, and the taps chosen again
proc report_macro_arrivals {macro_buffers title} {
  set block [ord::get_db_block]
  set late -inf
  set early inf
  set sum 0.0
  foreach record $macro_buffers {
    lassign $record inst_name pin buffer_name net_name median wanted
    set at_pin [pin_arrival $inst_name $pin]
    set error [expr {$at_pin - $wanted}]
    set late [expr {max($late, $error)}]
    set early [expr {min($early, $error)}]
    set sum [expr {$sum + abs($error)}]
  }
  puts [format "Register file clock pins, %s: %d pins, arrival against the plan from %+.1f to %+.1f ps, mean distance %.1f ps" \
    $title [llength $macro_buffers] $early $late [expr {$sum / max(1, [llength $macro_buffers])}]]
}
estimate_parasitics -placement
report_macro_arrivals $macro_buffers "legalised, first taps"
proc retap {macro_buffers taps dbu tolerance title} {
  set block [ord::get_db_block]
  foreach pass {1 2} {
    set moves {}
    foreach record $macro_buffers {
      lassign $record inst_name pin buffer_name net_name median wanted
      set buffer [$block findInst $buffer_name]
      set at_pin [pin_arrival $inst_name $pin]
      set error [expr {$at_pin - $wanted}]
      if {abs($error) <= $tolerance} {
        continue
      }
      set through [expr {$at_pin - [pin_arrival $buffer_name A]}]
      lassign [$buffer getLocation] buffer_x buffer_y
      lassign [choose_tap [dict get $taps $net_name] $buffer_x $buffer_y $wanted $through $dbu] best best_at
      set current [[$buffer findITerm A] getNet]
      if {$best eq "" || [$best getName] eq [$current getName] \
            || abs($best_at - $wanted) > abs($error) - $tolerance} {
        continue
      }
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $best
      lappend moves [list $record $current $error]
      puts [format "%s/%s: %+.1f ps against the plan through %s, now %s (about %+.1f ps)" \
        $inst_name $pin $error [$current getName] [$best getName] [expr {$best_at - $wanted}]]
    }
    estimate_parasitics -placement
    # A change that left its pin further from the plan is taken back.
    set reverted 0
    foreach move $moves {
      lassign $move record previous error
      lassign $record inst_name pin buffer_name net_name median wanted
      set now [expr {[pin_arrival $inst_name $pin] - $wanted}]
      if {abs($now) > abs($error)} {
        set buffer [$block findInst $buffer_name]
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $previous
        incr reverted
        puts [format "%s/%s: %+.1f ps on the new tap, back to %s" $inst_name $pin $now [$previous getName]]
      }
    }
    if {$reverted > 0} {
      estimate_parasitics -placement
    }
    report_macro_arrivals $macro_buffers \
      "$title, pass $pass, [llength $moves] taps changed, $reverted taken back"
    if {[llength $moves] == $reverted} {
      break
    }
  }
}
retap $macro_buffers $taps $dbu $tap_tolerance "taps near the buffers"

# Feeds from further up the tree
# Where no tap within reach is early enough, a BUFx12f beside an earlier
# tree terminal drives the wire to the register file's buffer, so that the
# tap net carries no long wire.
set feed_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set feed_delay 20.0
set feed_wire_per_um 0.25
set feed_reach 200.0
set feeds 0
set records {}
set core [$block getCoreArea]
foreach record $macro_buffers {
  lassign $record inst_name pin head_name net_name median wanted
  set at_pin [pin_arrival $inst_name $pin]
  set error [expr {$at_pin - $wanted}]
  if {abs($error) <= $tap_tolerance} {
    lappend records $record
    continue
  }
  set head [$block findInst $head_name]
  set through [expr {$at_pin - [pin_arrival $head_name A]}]
  lassign [$head getLocation] head_x head_y
  set best ""
  set best_cost inf
  foreach tap [dict get $taps $net_name] {
    lassign $tap net terminals
    lassign [tap_terminal $terminals $head_x $head_y $dbu] distance arrival x y
    if {$distance > $feed_reach} {
      continue
    }
    set at [expr {$arrival + $feed_delay + $feed_wire_per_um * $distance + $through}]
    set cost [expr {abs($at - $wanted)}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
      set best_at $at
      set best_x $x
      set best_y $y
    }
  }
  if {$best eq "" || $best_cost > abs($error) - $tap_tolerance} {
    lappend records $record
    continue
  }
  set feed_name "macro_clkfeed_$feeds"
  set feed [odb::dbInst_create $block $feed_master $feed_name]
  set feed_net [odb::dbNet_create $block "macro_clkfeednet_$feeds"]
  $feed_net setSigType CLOCK
  incr feeds
  [$feed findITerm A] connect $best
  [$feed findITerm Y] connect $feed_net
  [$head findITerm A] disconnect
  [$head findITerm A] connect $feed_net
  set feed_x [expr {min(max([$core xMin], $best_x + int(1 * $dbu)), [$core xMax] - int(3 * $dbu))}]
  set feed_y [expr {min(max([$core yMin], $best_y), [$core yMax] - int(1 * $dbu))}]
  $feed setLocation $feed_x $feed_y
  $feed setPlacementStatus PLACED
  puts [format "%s/%s: %+.1f ps against the plan, fed from %s (about %+.1f ps)" \
    $inst_name $pin $error [$best getName] [expr {$best_at - $wanted}]]
  lappend records [list $inst_name $pin $feed_name $net_name $median $wanted]
}
set macro_buffers $records
global_connect
detailed_placement
estimate_parasitics -placement
report_macro_arrivals $macro_buffers "$feeds feeds from further up"
retap $macro_buffers $taps $dbu $tap_tolerance "feeds retapped"
proc report_macro_buffers {macro_buffers taps dbu} {
  set block [ord::get_db_block]
  foreach record $macro_buffers {
    lassign $record inst_name pin buffer_name net_name median wanted
    set buffer [$block findInst $buffer_name]
    lassign [$buffer getLocation] buffer_x buffer_y
    lassign [[[$block findInst $inst_name] findITerm $pin] getAvgXY] found pin_x pin_y
    set tap [[$buffer findITerm A] getNet]
    set terminals {}
    foreach entry [dict get $taps $net_name] {
      if {[[lindex $entry 0] getName] eq [$tap getName]} {
        set terminals [lindex $entry 1]
      }
    }
    lassign [tap_terminal $terminals $buffer_x $buffer_y $dbu] tap_distance tap_arrival
    set at_buffer [pin_arrival $buffer_name A]
    set at_pin [pin_arrival $inst_name $pin]
    set slews ""
    catch {set slews [format " (slew %.1f ps at the buffer, %.1f ps at the pin)" \
      [get_property [get_pins $buffer_name/A] slew_max_rise] [get_property [get_pins $inst_name/$pin] slew_max_rise]]}
    puts [format "  %-24s %-4s tap %6.1f ps %5.1f um to the buffer, buffer input %+6.1f ps, buffer %5.1f um from the pin, through %5.1f ps, pin %+6.1f ps against the plan" \
      $inst_name $pin [expr {$tap_arrival - $wanted}] $tap_distance [expr {$at_buffer - $tap_arrival}] \
      [expr {double(abs($buffer_x - $pin_x) + abs($buffer_y - $pin_y)) / $dbu}] \
      [expr {$at_pin - $at_buffer}] [expr {$at_pin - $wanted}]]$slews
  }
}
report_macro_buffers $macro_buffers $taps $dbu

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
