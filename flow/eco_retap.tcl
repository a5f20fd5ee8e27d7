# Routed ECO, first session: clock taps and hold buffers on the routed
# database, before it is routed again (flow/eco_route.tcl)

# It reads the flow variant's final database (6_eco_pre.odb) with the
# parasitics that the final report extracted, moves far leaf buffers of the
# client register tree to a near feeder, removes hold buffers that the move
# leaves without purpose where the setup slack needs their delay back,
# fills the freed sites, removes the wires of every net that this changes,
# and writes 6_eco_retap.odb for the routing session.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_pre.odb 6_eco_pre.sdc
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_pre.spef
}
set_propagated_clock [all_clocks]
# The timing graph is built by a first report; pin properties read before
# it stopped OpenROAD with signal 11
puts "ECO taps, before:"
report_worst_slack -max
report_worst_slack -min

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Far leaf buffers
# Run r27's sign-off failed the port skew of SCLK: 0.149 ns against
# 0.0556 ns at SS, on 15 of 790 port registers, all of them
# u_tx_ingress.overflow_evt[*] (the same in both rates at every corner).
# Those registers, and the client_pending registers beside them, are
# clocked by five leaf buffers at about (50, 53) um whose input hangs on
# clknet_5_10__leaf_s_clk_regs, whose feeder stands at (120.3, 51.8) um.
# The 70 um of wire to them took 96 ps, with 290 ps of slew at the leaf
# buffers' inputs, and put the registers at 547 ps where the port
# registers' mean is 364 ps. The feeder of clknet_5_9__leaf_s_clk_regs,
# one level above the leaves like the first, stands 2 to 7 um from them,
# and each of the five moves to it (run r28).
# Run r28 left the far leaf buffers of clknet_5_11__leaf_s_clk_regs
# (feeder at 120.3, 63.5 um) in place, and two scan paths from the moved
# registers to cl_in_space[3] and overflow_evt[3] on its leaf 308, still
# 60 ps late at SS, missed hold. Its five far leaf buffers with a near
# feeder (308, 309 and 278 by the clknet_5_9 feeder, 194 and 195 by the
# clknet_5_27 feeder) move too. The tree's other five such leaf buffers
# (on clknet_5_20, 5_22 and 5_9, 6 to 32 ps late) keep their taps, and so
# do the line and host trees, which pass their port skew (at most
# 0.024 ns).
set retap_tree     s_clk_regs
set retap_feeders  {clknet_5_10__leaf_s_clk_regs clknet_5_11__leaf_s_clk_regs}
set retap_far_um   40.0
set retap_near_um  10.0

# Hold buffers
# The late clock at those registers made the hold checks of the client
# input ports (cl_in_tvalid, cl_in_tdest) to u_tx_ingress.overflow_evt[*]
# hard to meet, and the repair put up to nine hold buffers on each of those
# paths; with them, the setup slack at those data pins is 20.9 to 143 ps at
# SS (run r27), and the move takes about 130 ps of clock there. At each
# data pin of the moved leaves' registers whose setup slack, less the
# clock that the move takes at SS, is under setup_target_ps, the hold
# buffers right in front of the pin (a chain of hold buffers that each
# drive only the next) are removed from the pin backwards, each only while
# the hold slack, plus the clock that the move takes at FF, less the
# buffers' delay at FF, stays at least hold_target_ps. The estimate takes
# the clock at a moved leaf as the arrival at the new feeder's nearest leaf
# buffer; the timing sessions that follow report the routed figures.
set setup_target_ps 15.0
set hold_target_ps  8.0

# Feeders of a tree: the nets, driven by the tree's buffers, that feed leaf
# buffers, each as {net x y} with the driver pin's location
proc tree_feeders {block tree} {
  set feeders {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    if {![regexp "^clkbuf_\[0-9_\]+(__f)?_${tree}\$" [[$driver getInst] getName]]} {
      continue
    }
    set leaves 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match clkbuf_leaf_* [[$iterm getInst] getName]]} {
        incr leaves
      }
    }
    if {$leaves == 0} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    lappend feeders [list $net $x $y]
  }
  return $feeders
}

# Leaf buffer inputs on the listed feeder nets further than far_um from
# their feeder, with a feeder of the same tree within near_um:
# {iterm old_net new_net old_um new_um}
proc far_leaf_retaps {block tree from_nets far_um near_um} {
  set dbu [$block getDefUnits]
  set feeders [tree_feeders $block $tree]
  set moves {}
  foreach feeder $feeders {
    lassign $feeder net fx fy
    if {[lsearch -exact $from_nets [$net getName]] < 0} {
      continue
    }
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
      foreach other $feeders {
        lassign $other other_net ox oy
        if {$other_net eq $net} {
          continue
        }
        set other_distance [expr {(abs($x - $ox) + abs($y - $oy)) / double($dbu)}]
        if {$other_distance < $best} {
          set best $other_distance
          set best_net $other_net
        }
      }
      if {$best <= $near_um} {
        lappend moves [list $iterm $net $best_net $distance $best]
      }
    }
  }
  return $moves
}

# Route guides for a new load of a net: the load's surroundings on the
# lower layers, and the box from the driver to the load on M4 and M5 (the
# layers that the flow gives the clock nets), and on M2 and M3 too for a
# signal net
proc guide_new_load {net iterm} {
  set tech [ord::get_db_tech]
  set margin [expr {2 * [[ord::get_db_block] getDefUnits]}]
  lassign [$iterm getAvgXY] found x y
  lassign [[$net getFirstOutput] getAvgXY] found dx dy
  set near [odb::Rect]
  $near init [expr {$x - $margin}] [expr {$y - $margin}] [expr {$x + $margin}] [expr {$y + $margin}]
  set span [odb::Rect]
  $span init [expr {min($x, $dx) - $margin}] [expr {min($y, $dy) - $margin}] \
    [expr {max($x, $dx) + $margin}] [expr {max($y, $dy) + $margin}]
  foreach layer_name {M1 M2 M3} {
    set layer [$tech findLayer $layer_name]
    odb::dbGuide_create $net $layer $layer $near 0
  }
  set span_layers {M4 M5}
  if {[$net getSigType] ne "CLOCK"} {
    set span_layers {M2 M3 M4 M5}
  }
  foreach layer_name $span_layers {
    set layer [$tech findLayer $layer_name]
    odb::dbGuide_create $net $layer $layer $span 0
  }
}


# Arrivals of a pin: {max min} over rise and fall and over the corners
proc pin_arrivals {pin} {
  set max -inf
  set min inf
  foreach edge {rise fall} {
    set a [get_property $pin arrival_max_$edge]
    if {[string is double -strict $a]} { set max [expr {max($max, $a)}] }
    set a [get_property $pin arrival_min_$edge]
    if {[string is double -strict $a]} { set min [expr {min($min, $a)}] }
  }
  return [list $max $min]
}

# Plan every move and removal on the timing of the database as read
set moves [far_leaf_retaps $block $retap_tree $retap_feeders $retap_far_um $retap_near_um]
set removals {}
set take_at_ff {}
foreach move $moves {
  lassign $move iterm from to distance near
  set leaf [[$iterm getInst] getName]
  lassign [pin_arrivals [get_pins $leaf/A]] old_max old_min
  # the new feeder's leaf buffer input nearest to the moved leaf
  lassign [$iterm getAvgXY] found x y
  set best inf
  set nearest ""
  foreach other [$to getITerms] {
    if {![$other isInputSignal]} {
      continue
    }
    lassign [$other getAvgXY] found ox oy
    set d [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$d < $best} {
      set best $d
      set nearest [get_pins [[$other getInst] getName]/[[$other getMTerm] getName]]
    }
  }
  lassign [pin_arrivals $nearest] new_max new_min
  set take_max [expr {$old_max - $new_max}]
  set take_min [expr {$old_min - $new_min}]
  lappend take_at_ff $leaf $take_min
  puts [format "Leaf %s: %.1f ps earlier at SS, %.1f ps at FF (by %s)"     $leaf $take_max $take_min [get_full_name $nearest]]
  set leaf_net [[[$iterm getInst] findITerm Y] getNet]
  foreach clock_pin [$leaf_net getITerms] {
    if {![$clock_pin isInputSignal]} {
      continue
    }
    set register [[$clock_pin getInst] getName]
    set data [get_pins -quiet $register/D]
    if {[llength $data] == 0} {
      continue
    }
    set setup [get_property $data slack_max]
    set hold [get_property $data slack_min]
    set setup_after [expr {$setup - $take_max}]
    set hold_after [expr {$hold + $take_min}]
    set removed {}
    set pin $data
    while {$setup_after < $setup_target_ps} {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      if {[llength $driver] != 1} {
        break
      }
      set buffer [get_cells -of_objects $driver]
      set name [get_full_name $buffer]
      if {![string match hold* $name] || ![string match BUF* [get_property $buffer ref_name]]} {
        break
      }
      set loads [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction==input"]
      if {[llength $loads] != 1} {
        break
      }
      lassign [pin_arrivals $driver] out_max out_min
      lassign [pin_arrivals [get_pins $name/A]] in_max in_min
      set delay_max [expr {$out_max - $in_max}]
      set delay_min [expr {$out_min - $in_min}]
      if {$hold_after - $delay_min < $hold_target_ps} {
        break
      }
      set setup_after [expr {$setup_after + $delay_max}]
      set hold_after [expr {$hold_after - $delay_min}]
      lappend removed $name
      set pin [get_pins $name/A]
    }
    lappend removals {*}$removed
    if {[llength $removed] > 0 || $setup_after < $setup_target_ps} {
      puts [format "  %s/D: setup %.1f, hold %.1f; %d hold buffers out; estimate setup %.1f, hold %.1f%s"         $register $setup $hold [llength $removed] $setup_after $hold_after         [expr {$setup_after < 0 ? " SHORT" : ""}]]
    }
  }
}

# Hold of the paths that start at the moved registers: the launch comes
# earlier by the clock that the move takes at FF, and the capture too where
# the capturing register is moved. Run r28 checked only the data pins of
# the moved registers, and two scan paths from them to a register on a
# leaf that stayed late missed hold by 25.85 and 14.08 ps. A path whose
# estimate is under hold_target_ps is listed as SHORT; the session fails
# if any is, since the swap sessions cannot mend such a miss.
set leaf_take [dict create]
foreach move $moves {
  lassign $move iterm from to distance near
  dict set leaf_take [[$iterm getInst] getName] 0.0
}
foreach {leaf take} $take_at_ff {
  dict set leaf_take $leaf $take
}
set launch_short 0
foreach move $moves {
  lassign $move iterm from to distance near
  set leaf [[$iterm getInst] getName]
  set leaf_net [[[$iterm getInst] findITerm Y] getNet]
  foreach clock_pin [$leaf_net getITerms] {
    if {![$clock_pin isInputSignal]} {
      continue
    }
    set register [[$clock_pin getInst] getName]
    set clk [get_pins -quiet $register/[[$clock_pin getMTerm] getName]]
    set ends {}
    foreach end [find_timing_paths -from $clk -path_delay min -group_path_count 200 \
                   -endpoint_path_count 1 -slack_max 200] {
      # the timer gives a path end's slack in seconds
      lappend ends [list [get_full_name [$end pin]] [expr {[$end slack] * 1e12}]]
    }
    foreach end $ends {
      lassign $end end_name slack
      set capture_take 0.0
      set end_pin [get_pins -quiet $end_name]
      if {[llength $end_pin] == 1} {
        set end_cell [get_cells -of_objects $end_pin]
        foreach cp [get_pins -quiet -of_objects $end_cell -filter "is_clock==1"] {
          set cnet [$block findNet [get_full_name [get_nets -of_objects $cp]]]
          if {$cnet ne "NULL" && [$cnet getFirstOutput] ne "NULL"} {
            set cleaf [[[$cnet getFirstOutput] getInst] getName]
            if {[dict exists $leaf_take $cleaf]} {
              set capture_take [dict get $leaf_take $cleaf]
            }
          }
        }
      }
      set after [expr {$slack - [dict get $leaf_take $leaf] + $capture_take}]
      if {$after < $hold_target_ps} {
        incr launch_short
        puts [format "  SHORT launch %s to %s: hold %.1f, estimate %.1f" $register $end_name $slack $after]
      }
    }
  }
}
puts "Paths from moved registers short of hold in the estimate: $launch_short"
if {$launch_short > 0} {
  error "ECO taps: $launch_short paths from moved registers would miss hold"
}

# Apply: moves, then removals, then fill
set unrouted {}
foreach move $moves {
  lassign $move iterm from to distance near
  puts [format "Retap %s from %s (%.1f um) to %s (%.1f um)" \
    [[$iterm getInst] getName] [$from getName] $distance [$to getName] $near]
  $iterm disconnect
  $iterm connect $to
  guide_new_load $to $iterm
  lappend unrouted [$from getName] [$to getName]
}
set removals [lsort -unique $removals]
foreach name $removals {
  set buffer [$block findInst $name]
  set in_net [[$buffer findITerm A] getNet]
  set out_net [[$buffer findITerm Y] getNet]
  set loads {}
  foreach load [$out_net getITerms] {
    if {[$load getInst] ne $buffer} {
      lappend loads $load
    }
  }
  odb::dbInst_destroy $buffer
  foreach load $loads {
    $load disconnect
    $load connect $in_net
    guide_new_load $in_net $load
  }
  lappend unrouted [$in_net getName]
  odb::dbNet_destroy $out_net
}
puts "Retapped [llength $moves] leaf buffers of the $retap_tree tree, removed [llength $removals] hold buffers"
if {[llength $removals] > 0} {
  filler_placement $::env(FILL_CELLS)
}
set unrouted [lsort -unique $unrouted]
foreach name $unrouted {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO taps: [llength $unrouted] nets to route again"
write_db $::env(RESULTS_DIR)/6_eco_retap.odb
