# Far leaf buffers of the built trees, moved to a near feeder
# Sourced by flow/cts_post.tcl once the trees are built and legalised and the
# clocks are propagated, ahead of the register file taps and timing repair.
#
# The tree builder can hang a leaf buffer on a feeder of its level that
# stands far from it while another feeder of the same level stands beside
# it. The long wire to such a leaf makes its registers late by about 100 ps,
# which breaks the port register skew limit when they are port registers,
# and the hold repair then pads every path into them.
#
# A leaf buffer whose input lies more than far_leaf_um from its feeder's
# driver moves to the nearest other feeder of the same tree and level that
# lies within near_feeder_um of it. Each move is measured on the placement
# estimate and taken back unless it brought the leaf buffer's input arrival
# nearer to the median input arrival of the tree's leaf buffers.

set far_leaf_um    40.0
set near_feeder_um 10.0

proc far_leaf_arrival {inst_name} {
  set pin [get_pins $inst_name/A]
  set at [get_property $pin arrival_max_rise]
  if {![string is double -strict $at]} {
    return ""
  }
  return $at
}

# Feeders: nets that drive leaf buffer inputs, keyed by tree and level,
# each as {net x y}
proc far_leaf_feeders {block} {
  set feeders [dict create]
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    if {![regexp {^clkbuf_([0-9]+)_} [[$driver getInst] getName] -> level]} {
      continue
    }
    set tree ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] \
            && [regexp {^clkbuf_leaf_[0-9]+_(.+)$} [[$iterm getInst] getName] -> leaf_tree]} {
        set tree $leaf_tree
        break
      }
    }
    if {$tree eq ""} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    dict lappend feeders [list $tree $level] [list $net $x $y]
  }
  return $feeders
}

proc move_far_leaves {far_um near_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set feeders [far_leaf_feeders $block]
  # median input arrival of each tree's leaf buffers
  set arrivals [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_leaf_[0-9]+_(.+)$} [$inst getName] -> tree]} {
      set at [far_leaf_arrival [$inst getName]]
      if {$at ne ""} {
        dict lappend arrivals $tree $at
      }
    }
  }
  set medians [dict create]
  dict for {tree list} $arrivals {
    set sorted [lsort -real $list]
    dict set medians $tree [lindex $sorted [expr {[llength $sorted] / 2}]]
  }
  set moves {}
  dict for {key group} $feeders {
    foreach feeder $group {
      lassign $feeder net fx fy
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![string match clkbuf_leaf_* [[$iterm getInst] getName]]} {
          continue
        }
        lassign [$iterm getAvgXY] found x y
        set distance [expr {(abs($x - $fx) + abs($y - $fy)) / double($dbu)}]
        if {$distance <= $far_um} {
          continue
        }
        set best inf
        set best_net ""
        foreach other $group {
          lassign $other other_net ox oy
          if {[$other_net getName] eq [$net getName]} {
            continue
          }
          set other_distance [expr {(abs($x - $ox) + abs($y - $oy)) / double($dbu)}]
          if {$other_distance < $best} {
            set best $other_distance
            set best_net $other_net
          }
        }
        if {$best > $near_um} {
          continue
        }
        set leaf [[$iterm getInst] getName]
        set median ""
        if {[dict exists $medians [lindex $key 0]]} {
          set median [dict get $medians [lindex $key 0]]
        }
        lappend moves [list $leaf $net $best_net $distance $best [far_leaf_arrival $leaf] $median]
      }
    }
  }
  foreach move $moves {
    lassign $move leaf from to
    set iterm [[$block findInst $leaf] findITerm A]
    $iterm disconnect
    $iterm connect $to
  }
  if {[llength $moves] == 0} {
    puts "Far leaf buffers: none over $far_um um from the feeder with a feeder within $near_um um"
    return
  }
  estimate_parasitics -placement
  set kept 0
  set reverted {}
  foreach move $moves {
    lassign $move leaf from to distance near before median
    set after [far_leaf_arrival $leaf]
    if {$before eq "" || $after eq "" || $median eq "" \
          || abs($after - $median) >= abs($before - $median)} {
      lappend reverted $move
      set verdict "taken back"
    } else {
      incr kept
      set verdict "kept"
    }
    puts [format "Far leaf buffer %s: %.1f um from %s, moved to %s at %.1f um, input arrival %s to %s ps (tree median %s ps), %s" \
      $leaf $distance [$from getName] [$to getName] $near \
      [expr {$before eq "" ? "unknown" : [format %.1f $before]}] \
      [expr {$after eq "" ? "unknown" : [format %.1f $after]}] \
      [expr {$median eq "" ? "unknown" : [format %.1f $median]}] $verdict]
  }
  foreach move $reverted {
    lassign $move leaf from
    set iterm [[$block findInst $leaf] findITerm A]
    $iterm disconnect
    $iterm connect $from
  }
  if {[llength $reverted] > 0} {
    estimate_parasitics -placement
  }
  puts "Far leaf buffers: [llength $moves] over $far_um um from the feeder with a feeder within $near_um um, $kept moved, [llength $reverted] taken back"
}

move_far_leaves $far_leaf_um $near_feeder_um
