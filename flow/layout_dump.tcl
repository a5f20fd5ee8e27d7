# Outline, macros and placed cells of a database (IMAGE_DB) as text, for the layout picture
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set out [open $::env(IMAGE_TXT) w]

set points [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  lappend outline [expr {[$point getX] / $dbu}] [expr {[$point getY] / $dbu}]
}
puts $out "outline $outline"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match "SDF*" [$master getName]] || [string match "DFF*" [$master getName]]} {
    set kind flop
  } elseif {[$master isCore]} {
    set kind cell
  } else {
    continue
  }
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
close $out
