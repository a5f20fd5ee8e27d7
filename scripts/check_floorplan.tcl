# Floorplan and scan targets on a placed database (CHECK_DB) and the flow settings

set scan_chain_count 16
set corner_keepout 15.0
set macro_spacing 4.5
set utilization_tolerance 2.0

# Flow settings from flow/*.mk
set settings [dict create]
foreach file [glob flow/*.mk] {
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $handle
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set passed 0
set failed 0

proc report_item {name ok text} {
  upvar passed passed failed failed
  if {$ok} {
    incr passed
    puts [format "PASS  %-14s %s" $name $text]
  } else {
    incr failed
    puts [format "FAIL  %-14s %s" $name $text]
  }
}

proc microns {value} {
  upvar dbu dbu
  return [expr {$value / double($dbu)}]
}

proc polygon_corners {polygon} {
  set points [$polygon getPoints]
  set corners {}
  for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend corners [list [$point getX] [$point getY]]
  }
  return [lsort -unique $corners]
}

# Outline
set die_corners [polygon_corners [$block getDieAreaPolygon]]
set xs [lsort -integer -unique [lmap corner $die_corners {lindex $corner 0}]]
set ys [lsort -integer -unique [lmap corner $die_corners {lindex $corner 1}]]
set is_l [expr {[llength $die_corners] == 6 && [llength $xs] == 3 && [llength $ys] == 3
                && [lsearch $die_corners [list [lindex $xs 2] [lindex $ys 2]]] < 0}]
if {!$is_l} {
  report_item outline 0 "die is not an L with the notch at the upper right"
  puts "floorplan check: $passed passed, [expr {$failed + 1}] failed"
  exit 1
}
lassign $xs left notch_x width
lassign $ys bottom notch_y height
set notch_width [expr {double($width - $notch_x) / $width}]
set notch_height [expr {double($height - $notch_y) / $height}]
set outline_ok [expr {abs($notch_width - [dict get $settings FLOORPLAN_NOTCH_WIDTH]) < 0.02
                      && abs($notch_height - [dict get $settings FLOORPLAN_NOTCH_HEIGHT]) < 0.02
                      && [dict get $settings FLOORPLAN_NOTCH_WIDTH] == 0.40
                      && [dict get $settings FLOORPLAN_NOTCH_HEIGHT] == 0.45}]
report_item outline $outline_ok [format "%.1f x %.1f um, notch %.3f W x %.3f H" \
  [microns $width] [microns $height] $notch_width $notch_height]

# Core area of the L, from its row outline
set core_points [[$block getCoreAreaPolygon] getPoints]
set twice_area 0
for {set index 0} {$index < [$core_points size]} {incr index} {
  set point [$core_points get $index]
  set following [$core_points get [expr {($index + 1) % [$core_points size]}]]
  set twice_area [expr {$twice_area + [$point getX] * [$following getY] - [$following getX] * [$point getY]}]
}
set core_area [expr {abs($twice_area) / 2.0 / $dbu / $dbu}]
set core_box [$block getCoreArea]

proc inside_core {box} {
  upvar core_box core notch_x notch_x notch_y notch_y
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    return 0
  }
  return [expr {[$box xMax] <= $notch_x || [$box yMax] <= $notch_y}]
}

# Cells, macros and the scan swap still to come
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
set hold_pins 0
set macros {}
set cells {}
set scan_flops {}
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  if {[$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  lappend cells $inst
  set name [$master getName]
  if {[string match SDF* $name]} {
    lappend scan_flops $inst
  } elseif {[regexp {^DFF([HL])QNx(\d)_(.*)$} $name -> edge drive suffix] && ![string match *sync_stage* [$inst getName]]} {
    set twin [$db findMaster SDF${edge}x${drive}_$suffix]
    set scan_area [expr {$scan_area + [microns [$twin getWidth]] * [microns [$twin getHeight]] - $area}]
  }
}

# Utilization, with the pending scan swap counted as the floorplan counts it
set target [dict get $settings FLOORPLAN_UTILIZATION]
set utilization [expr {100.0 * ($cell_area + $scan_area + $macro_area) / $core_area}]
report_item utilization [expr {$target == 52 && abs($utilization - $target) <= $utilization_tolerance}] \
  [format "%.1f%% of the L core (%.0f um2), target %s%% within %.0f points" \
    $utilization $core_area $target $utilization_tolerance]

# Macros: legal, inside the L, on grid, apart and away from the inside corner
set manufacturing_grid [expr {round([$tech getManufacturingGrid])}]
if {$manufacturing_grid <= 0} {
  set manufacturing_grid 1
}
set problems {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    lappend problems "$name is not fixed"
  }
  if {![inside_core $box]} {
    lappend problems "$name lies outside the L core"
  }
  lassign [$inst getLocation] x y
  if {$x % $manufacturing_grid || $y % $manufacturing_grid} {
    lappend problems "$name is off the manufacturing grid"
  }
  set dx [expr {max(0, max($notch_x - [$box xMax], [$box xMin] - $notch_x))}]
  set dy [expr {max(0, max($notch_y - [$box yMax], [$box yMin] - $notch_y))}]
  if {[microns [expr {max($dx, $dy)}]] < $corner_keepout} {
    lappend problems "$name is within $corner_keepout um of the inside corner"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    set gap_x [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax])}]
    set gap_y [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]
    if {[microns [expr {max($gap_x, $gap_y)}]] < $macro_spacing} {
      lappend problems "$name is closer than $macro_spacing um to [$other getName]"
    }
  }

  # Signal pins on M4 tracks and under M5 tracks
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set pin_box [$iterm getBBox]
      foreach {layer_name axis} {M4 y M5 x} {
        set tracks [[$block findTrackGrid [$tech findLayer $layer_name]] getGrid[string toupper $axis]]
        set origin [lindex $tracks 0]
        set pitch [expr {[lindex $tracks 1] - $origin}]
        if {$axis eq "x"} {
          set center [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        } else {
          set center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        }
        if {($center - $origin) % $pitch} {
          lappend problems "$name pins are off the $layer_name tracks"
        }
      }
      break
    }
  }
}
report_item macros [expr {[llength $macros] == 20 && [llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "[llength $macros] macros placed legally, at least $macro_spacing um apart"}]

# Keep-outs: no cell inside the halo around a macro
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
set cell_boxes {}
foreach cell $cells {
  set cell_box [$cell getBBox]
  lappend cell_boxes [list [$cell getName] [$cell_box xMin] [$cell_box yMin] [$cell_box xMax] [$cell_box yMax]]
}
set intruders {}
foreach inst $macros {
  set box [$inst getBBox]
  set keep_left [expr {[$box xMin] - $halo_x}]
  set keep_bottom [expr {[$box yMin] - $halo_y}]
  set keep_right [expr {[$box xMax] + $halo_x}]
  set keep_top [expr {[$box yMax] + $halo_y}]
  foreach cell_box $cell_boxes {
    lassign $cell_box name cell_left cell_bottom cell_right cell_top
    if {$cell_left < $keep_right && $cell_right > $keep_left && $cell_bottom < $keep_top && $cell_top > $keep_bottom} {
      lappend intruders "$name near [$inst getName]"
    }
  }
}
report_item keepouts [expr {[microns $halo_x] >= 2.0 && [microns $halo_y] >= 2.0 && [llength $intruders] == 0}] \
  [format "halo %.2f x %.2f um, %d cells inside one%s" [microns $halo_x] [microns $halo_y] [llength $intruders] \
    [expr {[llength $intruders] ? ": [lindex $intruders 0]" : ""}]]

# Orientation: upright, with the pins facing the line-side logic, which is
# east of the FIFO arrays and west of the tables, towards the inside corner
set wrong {}
foreach inst $macros {
  set box [$inst getBBox]
  set pin_x ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
      break
    }
  }
  set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set facing_ok [expr {($pin_x > $center_x) == ($center_x < $notch_x)}]
  if {[$box getDY] <= [$box getDX] || !$facing_ok} {
    lappend wrong "[$inst getName] [$inst getOrient]"
  }
}
report_item orientation [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? "pins face away from their logic: [join $wrong {, }]" : "all macros upright, pins facing their logic"}]

# Pin sides
set mid_notch [expr {($notch_y + $height) / 2}]
set mid_west [expr {$height / 2}]
set near_corner [expr {round(15.0 * $dbu)}]
set rules [list \
  {ln_tx_*}                 [list x $notch_x $notch_y $mid_notch] \
  {ln_rx_*}                 [list x $notch_x $mid_notch $height] \
  {lclk_a lclk_b}           [list y $notch_y $notch_x [expr {$notch_x + $near_corner}]] \
  {cl_in_*}                 [list x 0 0 $mid_west] \
  {cl_out_* cl_cn_*}        [list x 0 $mid_west $height] \
  {ahb_* sclk hclk tclk lrst_n srst_n hrst_n test_mode scan_en scan_in* scan_out*} [list y 0 0 $width]]
set misplaced {}
set covered {}
foreach {patterns edge} $rules {
  lassign $edge axis position from to
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {![string match $pattern $name]} {
        continue
      }
      lappend covered $name
      set pin_box [$bterm getBBox]
      if {$axis eq "x"} {
        set on_edge [expr {[$pin_box xMin] <= $position && [$pin_box xMax] >= $position}]
        set along [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      } else {
        set on_edge [expr {[$pin_box yMin] <= $position && [$pin_box yMax] >= $position}]
        set along [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      }
      set status [$bterm getFirstPinPlacementStatus]
      if {$status in {NONE UNPLACED} || !$on_edge || $along < $from || $along > $to} {
        lappend misplaced $name
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [lsearch -exact $covered [$bterm getName]] < 0} {
    lappend misplaced "[$bterm getName] (no rule)"
  }
}
report_item pins [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] pins off their side: [join [lrange $misplaced 0 5] {, }]" : "[llength $covered] pins on their sides"}]

# Routing layers M1 to M7
set top_layer [dict get $settings MAX_ROUTING_LAYER]
set top_level [[$tech findLayer M7] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
set block_top [$block getMaxRoutingLayer]
set block_top_name [expr {$block_top > 0 ? [[$tech findRoutingLayer $block_top] getName] : "unset"}]
report_item layers [expr {$top_layer eq "M7" && $block_top_name eq "M7" && [llength $high_pins] == 0}] \
  "MAX_ROUTING_LAYER $top_layer, database top layer $block_top_name, [llength $high_pins] pins above M7"

# Scan chains, traced from each scan_in through SI and QN to its scan_out
# A link may pass a string of repair buffers: ten stood between the last flop
# of a client chain and its scan_out port buffer in run r15.
proc chain_loads {net} {
  set loads {}
  set nets [list $net]
  for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match SDF* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend loads [list flop $inst]
        } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend loads [list port [$bterm getName]]
        }
      }
    }
    set nets [lsearch -all -inline -not $next NULL]
  }
  return $loads
}

if {[llength $scan_flops] == 0} {
  report_item scan 0 "not yet checked: the design has no scan flops"
} else {
  set chained 0
  set broken {}
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      lappend broken "scan_in\[$chain\] missing"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set end ""
    while {$length <= [llength $scan_flops]} {
      set loads [chain_loads $net]
      set flops [lsearch -all -inline -index 0 $loads flop]
      set ports [lsearch -all -inline -index 0 $loads port]
      if {[llength $flops] == 1} {
        set flop [lindex $flops 0 1]
        incr length
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
          break
        }
      } else {
        set port_names [lmap port $ports {lindex $port 1}]
        if {[llength $flops] == 0 && "scan_out\[$chain\]" in $port_names} {
          set end "scan_out\[$chain\]"
        }
        break
      }
    }
    if {$end ne "scan_out\[$chain\]"} {
      lappend broken "chain $chain ends after $length flops"
    }
    incr chained $length
  }
  report_item scan [expr {[llength $broken] == 0 && $chained == [llength $scan_flops]}] \
    [format "%d chains, %d of %d scan flops chained%s" $scan_chain_count $chained [llength $scan_flops] \
      [expr {[llength $broken] ? ": [join [lrange $broken 0 3] {, }]" : ""}]]
}

puts "floorplan check: $passed passed, $failed failed"
exit [expr {$failed > 0}]
