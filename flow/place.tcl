# Placement guides

set block [ord::get_db_block]
set dbu [$block getDefUnits]

source [file join [file dirname [info script]] outline.tcl]
lassign [die_outline] width height notch_x notch_y

# Line clock mux and its synchronisers go under the notch corner, next to the
# lclk_a and lclk_b pins. The placer's regions diverge with so few cells
# (GPL-0304), so the cells are set on free sites here and held FIRM.
set clock_cells {}
foreach inst [$block getInsts] {
  if {[string match {u_line_clock_mux[./]*} [$inst getName]]} {
    lappend clock_cells $inst
  }
}
if {[llength $clock_cells] == 0} {
  utl::error FLW 921 "no cell of u_line_clock_mux found"
}
set clock_cells [lsort -command {apply {{first second} {
  expr {[string match AO222* [[$second getMaster] getName]] - [string match AO222* [[$first getMaster] getName]]}
}}} $clock_cells]

set target_x [expr {round(($notch_x + 2.0) * $dbu)}]
set target_y [expr {round(($notch_y - 6.0) * $dbu)}]
set rows {}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box xMin] <= $target_x && [$row_box xMax] > $target_x + 20 * $dbu} {
    lappend rows [list [expr {abs([$row_box yMin] - $target_y)}] $row]
  }
}
set rows [lsort -integer -index 0 $rows]

set placed 0
foreach entry $rows {
  if {$placed == [llength $clock_cells]} {
    break
  }
  set row [lindex $entry 1]
  set row_box [$row getBBox]
  set site_width [[$row getSite] getWidth]

  # Occupied spans in this row
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
      set box [$inst getBBox]
      if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
        lappend taken [list [$box xMin] [$box xMax]]
      }
    }
  }

  set x [expr {[$row_box xMin] + (($target_x - [$row_box xMin]) / $site_width) * $site_width}]
  set inst [lindex $clock_cells $placed]
  set cell_width [[$inst getMaster] getWidth]
  while {$x + $cell_width <= [$row_box xMax]} {
    set clear 1
    foreach span $taken {
      if {$x < [lindex $span 1] && $x + $cell_width > [lindex $span 0]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$row_box yMin]
      $inst setPlacementStatus FIRM
      incr placed
      break
    }
    incr x $site_width
  }
}
puts "Line clock mux: $placed of [llength $clock_cells] cells set under the notch corner"
