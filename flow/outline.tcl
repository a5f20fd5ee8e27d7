# Corners of the L outline in microns: width, height and the inside corner
proc die_outline {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set points [[$block getDieAreaPolygon] getPoints]
  set xs {}
  set ys {}
  for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend xs [expr {[$point getX] / double($dbu)}]
    lappend ys [expr {[$point getY] / double($dbu)}]
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  if {[llength $xs] != 3 || [llength $ys] != 3} {
    utl::error FLW 900 "die outline is not an L"
  }
  return [list [lindex $xs 2] [lindex $ys 2] [lindex $xs 1] [lindex $ys 1]]
}
