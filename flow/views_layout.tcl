# Netlists and abstract of the routed block

read_db $::env(VIEWS_DATABASE)
set block [ord::get_db_block]
set views $::env(VIEWS_DIR)

# Netlists, without fill, decap and tap cells
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $views/jabiru_gmp.v
write_verilog -include_pwr_gnd -remove_cells $physical_only $views/jabiru_gmp_supplies.v

# Notch
# The final database still holds the obstructions that OpenROAD puts on every
# layer of the notch for an L-shaped die. They are deleted in this session
# only, because the abstract must leave the notch free for the framer.
source flow/outline.tcl
lassign [die_outline] width height notch_x notch_y
set dbu [$block getDefUnits]
set deleted 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] >= round($notch_x * $dbu) && [$box yMin] >= round($notch_y * $dbu)} {
    odb::dbObstruction_destroy $obstruction
    incr deleted
  }
}
puts "Deleted $deleted notch obstructions"

# Abstract
# write_abstract_lef -bloat_occupied_layers puts one rectangle from the origin
# to the far corner of the shapes on every layer that the block uses, which
# would cover most of the notch. Each is replaced by the two arms of the L of
# the die, so that the obstructions state the outline and the notch is open.
set stock $views/jabiru_gmp.lef.stock
write_abstract_lef -bloat_occupied_layers $stock
set channel [open $stock]
set lines [split [read $channel] \n]
close $channel
file delete $stock

set lower_arm "RECT  0 0 $width $notch_y ;"
set upper_arm "RECT  0 $notch_y $notch_x $height ;"
set in_obstructions 0
set split_count 0
set output {}
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "OBS"} {
    set in_obstructions 1
  } elseif {[lindex $words 0] eq "END"} {
    set in_obstructions 0
  }
  if {$in_obstructions && [lindex $words 0] eq "RECT"} {
    lassign [lrange $words 1 4] x0 y0 x1 y1
    if {$x0 != 0 || $y0 != 0 || $x1 > $width || $y1 > $height} {
      utl::error FLW 911 "unexpected obstruction in the stock abstract: $line"
    }
    regexp {^\s*} $line indent
    lappend output "$indent$lower_arm" "$indent$upper_arm"
    incr split_count
    continue
  }
  lappend output $line
}
if {$split_count == 0} {
  utl::error FLW 912 "the stock abstract has no obstructions"
}
set channel [open $views/jabiru_gmp.lef w]
puts -nonewline $channel [join $output \n]
close $channel
puts "Abstract: $split_count layers obstructed as an L of $width x $height um with the notch above $notch_y and right of $notch_x"
