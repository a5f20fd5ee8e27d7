# L-shaped die and core, sized from the synthesized netlist

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Cell, scan and macro area
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
set flop_count 0
set hold_pins 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
          incr hold_pins
        }
      }
    }
    continue
  }
  set cell_area [expr {$cell_area + $area}]

  # Synchroniser stages keep their plain flops, every other flop becomes SDFH or SDFL.
  set name [$master getName]
  if {[regexp {^DFF([HL])QNx(\d)_(.*)$} $name -> edge drive suffix] && ![string match *sync_stage* [$inst getName]]} {
    set twin [$db findMaster SDF${edge}x${drive}_$suffix]
    if {$twin ne "NULL"} {
      set twin_area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
      set scan_area [expr {$scan_area + $twin_area - $area}]
      incr flop_count
    }
  }
}

# Five hold buffers on every macro input that logic drives
set hold_master [$db findMaster $::env(HOLD_BUF_CELL)]
set hold_area [expr {5 * $hold_pins * [$hold_master getWidth] * [$hold_master getHeight] / double($dbu * $dbu)}]

set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set needed [expr {($cell_area + $scan_area + $hold_area + $macro_area) / $utilization}]

# Square bounding box with the upper-right notch removed. The x grid keeps
# sites, M5 and M7 tracks in step, the y grid rows and M4 and M6 tracks.
set notch_width $::env(FLOORPLAN_NOTCH_WIDTH)
set notch_height $::env(FLOORPLAN_NOTCH_HEIGHT)
set x_grid 1.728
set y_grid 4.32
set margin_x 1.728
set margin_y 2.16
set side [expr {sqrt($needed / (1.0 - $notch_width * $notch_height))}]

# The upper arm must hold the egress FIFO, two rows of upright macros, with
# 5 um of logic above and below it.
set fifo_macro [$db findMaster fakeregfile_128x64]
if {$fifo_macro ne "NULL"} {
  set fifo_height [expr {[$fifo_macro getHeight] / double($dbu)}]
  set arm_side [expr {(2 * $fifo_height + 5.0 + 10.0 + 2 * $margin_y) / $notch_height}]
  set side [expr {max($side, $arm_side)}]
}
for {set step 0} {$step < 20} {incr step} {
  set width [expr {ceil($side / $x_grid) * $x_grid}]
  set height [expr {ceil($side / $y_grid) * $y_grid}]
  set notch_x [expr {round($width * (1.0 - $notch_width) / $x_grid) * $x_grid}]
  set notch_y [expr {round($height * (1.0 - $notch_height) / $y_grid) * $y_grid}]
  set core_area [expr {($width - 2 * $margin_x) * ($notch_y - 2 * $margin_y)
                       + ($notch_x - 2 * $margin_x) * ($height - $notch_y)}]
  if {$core_area >= $needed} {
    break
  }
  set side [expr {$side * sqrt($needed / $core_area)}]
}
set sized [format "%.3f x %.3f um" $width $height]

# The outline was frozen with the RTL, and the die area target holds it.
# Later netlists keep it, so their starting utilization drifts from 52%.
if {[info exists ::env(FLOORPLAN_DIE_SIZE)]} {
  lassign $::env(FLOORPLAN_DIE_SIZE) width height
  set notch_x [expr {round($width * (1.0 - $notch_width) / $x_grid) * $x_grid}]
  set notch_y [expr {round($height * (1.0 - $notch_height) / $y_grid) * $y_grid}]
  set core_area [expr {($width - 2 * $margin_x) * ($notch_y - 2 * $margin_y)
                       + ($notch_x - 2 * $margin_x) * ($height - $notch_y)}]
}
set start_utilization [expr {100.0 * $needed * $utilization / $core_area}]
if {abs($start_utilization - $::env(FLOORPLAN_UTILIZATION)) > 2.0} {
  utl::error FLW 901 [format "starting utilization %.1f%% is more than 2 points from %s%%" \
    $start_utilization $::env(FLOORPLAN_UTILIZATION)]
}

set die_outline [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
set core_outline [list $margin_x $margin_y \
  [expr {$width - $margin_x}] $margin_y \
  [expr {$width - $margin_x}] [expr {$notch_y - $margin_y}] \
  [expr {$notch_x - $margin_x}] [expr {$notch_y - $margin_y}] \
  [expr {$notch_x - $margin_x}] [expr {$height - $margin_y}] \
  $margin_x [expr {$height - $margin_y}]]
set ::env(DIE_AREA) [lmap value $die_outline {format %.3f $value}]
set ::env(CORE_AREA) [lmap value $core_outline {format %.3f $value}]

puts "Floorplan sizing"
puts [format "  cells           %9.1f um2" $cell_area]
puts [format "  scan swap       %9.1f um2 (%d flops)" $scan_area $flop_count]
puts [format "  hold allowance  %9.1f um2 (%d macro inputs)" $hold_area $hold_pins]
puts [format "  macros          %9.1f um2" $macro_area]
puts [format "  L core          %9.1f um2 at %.1f%%" $core_area $start_utilization]
puts "  sized at 52%     $sized"
puts [format "  die             %.3f x %.3f um, notch corner at (%.3f, %.3f)" $width $height $notch_x $notch_y]
