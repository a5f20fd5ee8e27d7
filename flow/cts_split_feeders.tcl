# Feeders of spread leaf buffers, split
# Sourced by flow/cts_post.tcl after flow/cts_far_leaves.tcl, ahead of the
# register file taps and timing repair.
#
# The tree builder can give one feeder leaf buffers spread over much of the
# die. In run r30 the BUFx8 feeder of clknet_5_10__leaf_s_clk_regs drove
# eight leaf buffers from x 72.7 to 166.5 um over 40.5 fF, the slew at the
# leaf inputs reached 99 ps at SS, and the port register clocked below one
# of them came 57.7 ps after the mean of the SCLK port registers, against a
# limit of 55.55 ps. No other feeder of that level stood within 10 um of
# any of the eight, so the far leaf move had nothing to offer.
#
# A feeder with a leaf buffer input more than split_far_um from its driver
# is split: its leaf buffers are parted in two by place (two-means), and
# the part whose centre lies further from the driver moves to a copy of the
# feeder, set beside the feeder and fed from the feeder's own input net. The
# copy is of the feeder's level, so every leaf keeps its depth, and each of
# the two drivers carries about half the wire. On the tree stage snapshot of
# run r31 a copy set at its part's centre made the part later instead, by
# the wire that it added to the input net (clknet_5_10__leaf_s_clk_regs and
# its sibling: largest distance from the median 66.5 to 94.4 ps), and a copy
# beside the feeder took it to 61.5 ps; BUFx12f in place of both BUFx8 gave
# 63.6 ps, so the drivers keep their size.
# Every split is measured on the placement estimate and taken back unless it
# brought the leaf buffers of the feeder and of its sibling feeders (those
# on the same input net) nearer to the tree's median input arrival: the
# largest distance from it, read before any split, must fall.

# split_place: driver (beside the feeder) or centre (at the part's centre);
# split_upsize: a master for both drivers, or "" to keep theirs; split_dry 1
# takes every split back after measuring it (trials on a snapshot).
set split_far_um     40.0
set split_max_copies 1
foreach {name value} {split_place driver split_upsize "" split_dry 0} {
  if {![info exists $name]} {
    set $name $value
  }
}

proc split_median_arrivals {block} {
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
  return $medians
}

# Leaf buffer inputs of a net, each as {iterm x y}
proc split_leaf_inputs {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match clkbuf_leaf_* [[$iterm getInst] getName]]} {
      lassign [$iterm getAvgXY] found x y
      lappend leaves [list $iterm $x $y]
    }
  }
  return $leaves
}

proc split_distance {x1 y1 x2 y2} {
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc split_centre {leaves} {
  set sx 0.0
  set sy 0.0
  foreach leaf $leaves {
    set sx [expr {$sx + [lindex $leaf 1]}]
    set sy [expr {$sy + [lindex $leaf 2]}]
  }
  set count [llength $leaves]
  return [list [expr {round($sx / $count)}] [expr {round($sy / $count)}]]
}

# Two-means on the places of the leaves, seeded by the two leaves furthest
# apart. Returns {near far} by the distance of each part's centre from the
# driver at (dx, dy).
proc split_two_parts {leaves dx dy} {
  set seed_a ""
  set seed_b ""
  set widest -1
  foreach a $leaves {
    foreach b $leaves {
      set d [split_distance [lindex $a 1] [lindex $a 2] [lindex $b 1] [lindex $b 2]]
      if {$d > $widest} {
        set widest $d
        set seed_a [lrange $a 1 2]
        set seed_b [lrange $b 1 2]
      }
    }
  }
  set centres [list $seed_a $seed_b]
  set parts [list {} {}]
  for {set round 0} {$round < 10} {incr round} {
    set parts [list {} {}]
    foreach leaf $leaves {
      lassign $leaf iterm x y
      set da [split_distance $x $y {*}[lindex $centres 0]]
      set db [split_distance $x $y {*}[lindex $centres 1]]
      set side [expr {$db < $da ? 1 : 0}]
      lset parts $side [concat [lindex $parts $side] [list $leaf]]
    }
    if {[llength [lindex $parts 0]] == 0 || [llength [lindex $parts 1]] == 0} {
      return ""
    }
    set new_centres [list [split_centre [lindex $parts 0]] [split_centre [lindex $parts 1]]]
    if {$new_centres eq $centres} {
      break
    }
    set centres $new_centres
  }
  set d0 [split_distance $dx $dy {*}[lindex $centres 0]]
  set d1 [split_distance $dx $dy {*}[lindex $centres 1]]
  if {$d0 <= $d1} {
    return [list [lindex $parts 0] [lindex $parts 1] [lindex $centres 1]]
  }
  return [list [lindex $parts 1] [lindex $parts 0] [lindex $centres 0]]
}

# Leaf buffers of a feeder net and of the feeders that share its input net
proc split_sibling_leaves {net} {
  set driver [$net getFirstOutput]
  set input_net [[[$driver getInst] findITerm A] getNet]
  set names {}
  foreach iterm [$input_net getITerms] {
    if {![$iterm isInputSignal] || ![string match clkbuf_* [[$iterm getInst] getName]]} {
      continue
    }
    set out_net [[[$iterm getInst] findITerm Y] getNet]
    if {$out_net eq "NULL"} {
      continue
    }
    foreach leaf [split_leaf_inputs $out_net] {
      lappend names [[[lindex $leaf 0] getInst] getName]
    }
  }
  foreach leaf [split_leaf_inputs $net] {
    lappend names [[[lindex $leaf 0] getInst] getName]
  }
  return [lsort -unique $names]
}

proc split_worst {names median} {
  set worst 0.0
  foreach name $names {
    set at [far_leaf_arrival $name]
    if {$at eq ""} {
      return ""
    }
    set worst [expr {max($worst, abs($at - $median))}]
  }
  return $worst
}

proc split_feeders {far_um max_copies place upsize dry} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set far [expr {$far_um * $dbu}]
  set medians [split_median_arrivals $block]

  # Feeders with a far leaf buffer
  set feeders {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    if {![regexp {^clkbuf_([0-9]+)_} [[$driver getInst] getName] -> level]} {
      continue
    }
    set leaves [split_leaf_inputs $net]
    if {[llength $leaves] < 2} {
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    set furthest 0
    foreach leaf $leaves {
      set furthest [expr {max($furthest, [split_distance $dx $dy {*}[lrange $leaf 1 2]])}]
    }
    if {$furthest <= $far} {
      continue
    }
    regexp {^clkbuf_leaf_[0-9]+_(.+)$} [[[lindex $leaves 0 0] getInst] getName] -> tree
    if {![dict exists $medians $tree]} {
      continue
    }
    lappend feeders [list $net $level $tree $dx $dy $furthest]
  }

  # The leaf buffers of each feeder and its siblings, measured before any
  # split
  set measured {}
  foreach feeder $feeders {
    lassign $feeder net level tree dx dy furthest
    set median [dict get $medians $tree]
    set names [split_sibling_leaves $net]
    set before [split_worst $names $median]
    if {$before ne ""} {
      lappend measured [list {*}$feeder $median $names $before]
    }
  }

  # Split each
  set serial 0
  set records {}
  foreach feeder $measured {
    lassign $feeder net level tree dx dy furthest median names before
    set driver_inst [[$net getFirstOutput] getInst]
    set master [$driver_inst getMaster]
    set input_net [[$driver_inst findITerm A] getNet]
    set remaining [split_leaf_inputs $net]
    set copies {}
    while {[llength $copies] < $max_copies && [llength $remaining] >= 2} {
      set worst_distance 0
      foreach leaf $remaining {
        set worst_distance [expr {max($worst_distance, [split_distance $dx $dy {*}[lrange $leaf 1 2]])}]
      }
      if {$worst_distance <= $far} {
        break
      }
      set parts [split_two_parts $remaining $dx $dy]
      if {$parts eq ""} {
        break
      }
      lassign $parts near_part far_part centre
      set tag [regsub -all {[^A-Za-z0-9_]} $tree _]
      set copy_name "clkbuf_${level}_split${serial}_${tag}"
      set copy_net_name "clknet_${level}_split${serial}_${tag}"
      incr serial
      set copy [odb::dbInst_create $block $master $copy_name]
      set copy_net [odb::dbNet_create $block $copy_net_name]
      $copy_net setSigType CLOCK
      if {[$net getNonDefaultRule] ne "NULL"} {
        $copy_net setNonDefaultRule [$net getNonDefaultRule]
      }
      [$copy findITerm A] connect $input_net
      [$copy findITerm Y] connect $copy_net
      set moved {}
      foreach leaf $far_part {
        set iterm [lindex $leaf 0]
        $iterm disconnect
        $iterm connect $copy_net
        lappend moved $iterm
      }
      lassign $centre cx cy
      if {$place eq "driver"} {
        set cx $dx
        set cy $dy
      }
      set core [$block getCoreArea]
      set x [expr {min(max([$core xMin], $cx - [$master getWidth] / 2), [$core xMax] - [$master getWidth])}]
      set y [expr {min(max([$core yMin], $cy - [$master getHeight] / 2), [$core yMax] - [$master getHeight])}]
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      lappend copies [list $copy $copy_net $moved $cx $cy]
      set remaining $near_part
    }
    set swapped {}
    if {[llength $copies] > 0 && $upsize ne ""} {
      set strong [[ord::get_db] findMaster $upsize]
      foreach inst [concat [list $driver_inst] [lmap copy $copies {lindex $copy 0}]] {
        if {[$inst getMaster] ne $strong} {
          lappend swapped [list $inst [$inst getMaster]]
          $inst swapMaster $strong
        }
      }
    }
    if {[llength $copies] > 0} {
      lappend records [list $net $input_net $tree $median $names $before $furthest $copies $swapped]
    }
  }
  if {[llength $records] == 0} {
    puts "Split feeders: no feeder with a leaf buffer over $far_um um from it"
    return
  }
  estimate_parasitics -placement

  set kept 0
  set taken_back 0
  set undo {}
  foreach record $records {
    lassign $record net input_net tree median names before furthest copies swapped
    set after [split_worst $names $median]
    if {!$dry && $after ne "" && $after < $before} {
      incr kept
      set verdict "kept"
    } else {
      incr taken_back
      set verdict "taken back"
      lappend undo $record
    }
    set parts {}
    foreach copy $copies {
      lassign $copy copy_inst copy_net moved cx cy
      lappend parts [format "%s at (%.1f, %.1f) with %d" [$copy_inst getName] \
        [expr {$cx / double([$block getDbUnitsPerMicron])}] \
        [expr {$cy / double([$block getDbUnitsPerMicron])}] [llength $moved]]
    }
    puts [format "Split feeder %s: furthest leaf buffer %.1f um, %s; largest distance of %d leaf buffers from the median %.1f ps, %.1f to %s ps, %s" \
      [$net getName] [expr {$furthest / double([$block getDbUnitsPerMicron])}] [join $parts "; "] \
      [llength $names] $median $before [expr {$after eq "" ? "unknown" : [format %.1f $after]}] $verdict]
  }
  foreach record $undo {
    lassign $record net input_net tree median names before furthest copies swapped
    foreach entry $swapped {
      lassign $entry inst master
      $inst swapMaster $master
    }
    foreach copy $copies {
      lassign $copy copy_inst copy_net moved
      foreach iterm $moved {
        $iterm disconnect
        $iterm connect $net
      }
      [$copy_inst findITerm A] disconnect
      [$copy_inst findITerm Y] disconnect
      odb::dbInst_destroy $copy_inst
      odb::dbNet_destroy $copy_net
    }
  }
  if {[llength $undo] > 0} {
    estimate_parasitics -placement
  }
  puts "Split feeders: [llength $records] with a leaf buffer over $far_um um from the driver, $kept split, $taken_back taken back"
}

split_feeders $split_far_um $split_max_copies $split_place $split_upsize $split_dry
