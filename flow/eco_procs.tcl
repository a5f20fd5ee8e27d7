# Procedures shared by the timing ECO sessions (flow/grt_eco.tcl,
# flow/grt_eco_shift.tcl, flow/eco.tcl, flow/eco_shift.tcl)

# The footprint of a cell: its master without the threshold suffix
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}

# Master and location of every instance, to find what a repair touched
proc eco_snapshot {block} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $before
}

# Counts of new cells, cells resized to another footprint or moved, and
# threshold swaps since a snapshot
proc eco_changes {block before} {
  set changed 0
  set swaps 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] old_master old_location
      if {$old_location eq [$inst getLocation] && [footprint $old_master] eq [footprint [[$inst getMaster] getName]]} {
        incr swaps
        continue
      }
    }
    incr changed
  }
  return [list $changed $swaps]
}

# Clock slew at the register clock pins
# Sign-off limits the slew at each register clock pin to 60 ps at TT. Run r16
# had 22 pins over it and run r17 28 (worst 79.9 ps), all at the far end of
# leaf nets below clock gates whose registers lie far apart, most of them
# driven by the largest clock buffer already (BUFx12f). A stronger leaf
# driver is not to be had there. A buffer in front of the far sinks would
# add a stage to registers that are already the latest of the line tree, so
# the leaf buffer is copied instead: the copy hangs on the same input net,
# sits at the centre of the far sinks and drives only them, at the same depth
# as before. Where the driver is not a buffer, a buffer is inserted. Register
# file clock pins are not register clock pins in this check, and their
# buffers were planned beside them, so they are left alone. No copy is made
# on a leaf net named in `skip`, or whose driver's input net is named there
# (names without escapes); each such net is reported with its sinks over
# the limit. Returns the nets that lost sinks.
proc clock_slew_copies {block limit buffer_cell {skip {}}} {
  set slow_sinks [dict create]
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    if {[string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    if {[get_property $pin slew_max] > $limit} {
      dict lappend slow_sinks [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count 0
  set pins_moved 0
  set skipped 0
  set nets {}
  dict for {net_name pins} $slow_sinks {
    set names [list [string map {\\ {}} $net_name]]
    set driver [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction==output"]
    if {[llength $driver] == 1} {
      set driver_input [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction==input"]
      if {[llength $driver_input] == 1} {
        lappend names [string map {\\ {}} [get_full_name [get_nets -of_objects $driver_input]]]
      }
    }
    set named {}
    foreach name $names {
      if {$name in $skip} {
        lappend named $name
      }
    }
    if {[llength $named]} {
      puts "ECO: clock slew, no copy on $net_name ([join $named {, }] in CLOCK_SLEW_SKIP): [llength $pins] sinks over $limit ps, worst [format %.1f [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]] ps"
      incr skipped
      continue
    }
    set x 0.0
    set y 0.0
    foreach pin $pins {
      set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set x [expr {$x / [llength $pins]}]
    set y [expr {$y / [llength $pins]}]
    set name clock_slew_buf_$count
    set driver [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction==output"]
    set driver_inst ""
    if {[llength $driver] == 1} {
      set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    }
    if {$driver_inst ne "" && [string match BUF* [[$driver_inst getMaster] getName]]} {
      set master [$driver_inst getMaster]
      set in_net [[$driver_inst findITerm A] getNet]
      set copy [odb::dbInst_create $block $master $name]
      set out_net [odb::dbNet_create $block clock_slew_net_$count]
      $out_net setSigType CLOCK
      [$copy findITerm A] connect $in_net
      [$copy findITerm Y] connect $out_net
      foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        $iterm disconnect
        $iterm connect $out_net
      }
      $copy setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
      $copy setPlacementStatus PLACED
      lappend nets [sta::sta_to_db_net [get_nets $net_name]]
      set how "copy of [$driver_inst getName] ([$master getName])"
    } else {
      insert_buffer -buffer_cell $buffer_cell -net [get_nets $net_name] -load_pins $pins \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name $name \
        -net_name clock_slew_net_$count
      set how "new $buffer_cell"
    }
    puts "ECO: clock slew $name on $net_name for [llength $pins] sinks at ([format %.1f [expr {$x / $dbu}]], [format %.1f [expr {$y / $dbu}]]), $how"
    incr count
    incr pins_moved [llength $pins]
  }
  puts "ECO: $count clock slew buffers for $pins_moved register clock pins over $limit ps, $skipped leaf nets skipped"
  return $nets
}

# Nets of many loads, split in two halves
# Each signal net of more than `limit` loads is cut in two along the longer
# side of its loads' box, at the median. The half whose centre lies further
# from the driver gets a buffer of the driver's own cell (a buffer of
# `buffer_cell` where the driver is not a buffer) at that centre, and the
# driver keeps the near half and the new buffer. Returns the count of nets
# split.
proc fanout_halves {block limit buffer_cell} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    if {[llength [$net getITerms]] > $limit + 1 && [split_half $net $buffer_cell fanout_half_$count]} {
      incr count
    }
  }
  puts "ECO: $count nets of more than $limit loads split in two"
  return $count
}

# Nets of many loads whose worst load slew in one scene of the estimate is
# above a bound
proc slew_halves {block min_loads scene bound buffer_cell} {
  array set keys [list -scenes $scene]
  set scenes [sta::parse_scenes_or_all keys]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0
        || [llength [$net getITerms]] <= $min_loads} {
      continue
    }
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction==input"] {
      foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
          set worst [expr {max($worst, [$vertex slew_scenes_string $edge $scenes max 0 3])}]
        }
      }
    }
    if {$worst > $bound} {
      lappend nets [list $net $worst]
    }
  }
  set count 0
  foreach entry $nets {
    lassign $entry net worst
    puts "ECO: [$net getName] worst load slew [format %.1f $worst] ps at $scene in the estimate"
    if {[split_half $net $buffer_cell slew_half_$count]} {
      incr count
    }
  }
  puts "ECO: $count nets of more than $min_loads loads over [format %.0f $bound] ps at $scene split in two"
  return $count
}

# One net cut in two halves at the median of its loads along the longer
# side of their box; the half farther from the driver goes on a new buffer
# of the driver's cell (or buffer_cell where the driver is no buffer)
proc split_half {net buffer_cell buffer_name} {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    set box [[$iterm getInst] getBBox]
    lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  if {$driver eq "" || [llength $loads] < 2} {
    return 0
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -real -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  set parts [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
  set driver_box [[$driver getInst] getBBox]
  set driver_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2.0}]
  set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2.0}]
  set far ""
  set far_distance -1
  foreach part $parts {
    set x [expr {[tcl::mathop::+ {*}[lmap load $part {lindex $load 1}]] / [llength $part]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $part {lindex $load 2}]] / [llength $part]}]
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $far_distance} {
      set far $part
      set far_distance $distance
      set far_x $x
      set far_y $y
    }
  }
  set driver_master [[$driver getInst] getMaster]
  set cell $buffer_cell
  if {[string match BUF* [$driver_master getName]]} {
    set cell [$driver_master getName]
  }
  set far_iterms [dict create]
  foreach load $far {
    dict set far_iterms [lindex $load 0] 1
  }
  set name [$net getName]
  set pins {}
  foreach pin [get_pins -of_objects [get_nets $name]] {
    if {[dict exists $far_iterms [sta::sta_to_db_pin $pin]]} {
      lappend pins $pin
    }
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  insert_buffer -buffer_cell $cell -net [get_nets $name] -load_pins $pins \
    -location [list [expr {$far_x / $dbu}] [expr {$far_y / $dbu}]] \
    -buffer_name $buffer_name -net_name ${buffer_name}_net
  puts "ECO: $name ([llength $loads] loads) split, [llength $far] loads on $buffer_name ($cell) at ([format %.1f [expr {$far_x / $dbu}]], [format %.1f [expr {$far_y / $dbu}]])"
  return 1
}

# Legalisation that moves only what the ECO changed
# The closing detailed_placement of an ECO session shifts unchanged
# neighbours to make room for new and resized cells, and the incremental
# route then routes every net of a shifted cell again. On run r25 that
# route had 2,235 and 2,314 nets to route in two trials and stopped with
# GRT-0183 on two-pin nets between hold buffers and input buffers that the
# ECO had not touched, in the cells beside the receive framer pins, which
# fill 92% of the area there. The router's 3D maze search only expands
# through edges with spare capacity, and that area has none to spare. So
# cells that are in the snapshot with their master's footprint and
# location are held FIRM during the legalisation and set back to PLACED
# after it. Run r25's sessions then routed 469 and 484 nets and ended.
proc legalise_changed {block before} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $before $name]} {
      continue
    }
    lassign [dict get $before $name] old_master old_location
    if {$old_location eq [$inst getLocation] && [footprint $old_master] eq [footprint [[$inst getMaster] getName]]} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  puts "ECO: [llength $held] unchanged cells held during legalisation"
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement
}
