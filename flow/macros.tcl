# Macro placement from the data flow

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]

source [file join [file dirname [info script]] outline.tcl]
lassign [die_outline] width height notch_x notch_y

# Macros by master, then by instance name
proc find_macros {master_name pattern} {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Place a macro with its lower-left corner near (x, y) in microns, then shift
# it so that its signal pins sit on M4 tracks and under M5 tracks.
proc place_on_tracks {inst x y orient} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDefUnits]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  set pin_box ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set pin_box [$iterm getBBox]
      break
    }
  }
  set shift {}
  foreach {layer_name axis} {M5 x M4 y} {
    set grid [$block findTrackGrid [$tech findLayer $layer_name]]
    if {$axis eq "x"} {
      set tracks [$grid getGridX]
      set center [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    } else {
      set tracks [$grid getGridY]
      set center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    }
    set origin [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $origin}]
    set offset [expr {($center - $origin) % $pitch}]
    lappend shift [expr {$offset > $pitch / 2 ? $pitch - $offset : -$offset}]
  }
  set location [$inst getLocation]
  $inst setLocation [expr {[lindex $location 0] + [lindex $shift 0]}] [expr {[lindex $location 1] + [lindex $shift 1]}]
  $inst setPlacementStatus FIRM
}

# Spacing and the row grid
set gap 5.0
set row_grid 2.16

# FIFO macros stand upright in two rows of four columns, row 0 below row 1.
# Both arrays are mirrored so that their pins face east, towards the line-side
# logic that reads the ingress and writes the egress FIFO. The client-side
# data crosses over the macros on M5 to M7.
set fifo_master fakeregfile_128x64
set fifo_macro [[ord::get_db] findMaster $fifo_master]
set fifo_width [expr {[$fifo_macro getWidth] / double($dbu)}]
set fifo_height [expr {[$fifo_macro getHeight] / double($dbu)}]
set column_pitch [expr {$fifo_width + $gap}]
set row_pitch [expr {ceil(($fifo_height + $gap) / $row_grid) * $row_grid}]
set fifo_block_height [expr {$row_pitch + $fifo_height}]

# The ingress array sits east of the middle of the lower band, close to
# tx_pack at the inside corner, with tx_ingress and ahb_regs to its west. The
# egress array leaves room for rx_egress on its west and rx_extract on its east.
set ingress_x [expr {0.45 * $notch_x}]
set egress_x [expr {0.29 * $notch_x}]
set ingress_y [expr {floor(($notch_y - $fifo_block_height) / 2.0 / $row_grid) * $row_grid}]
set egress_y [expr {floor(($notch_y + $height - $fifo_block_height) / 2.0 / $row_grid) * $row_grid}]

foreach {direction base_x base_y} [list ingress $ingress_x $ingress_y egress $egress_x $egress_y] {
  set macros [find_macros $fifo_master "u_${direction}_r\[01\]_c\[0-3\]"]
  if {[llength $macros] != 8} {
    utl::error FLW 911 "expected 8 $direction macros, found [llength $macros]"
  }
  foreach inst $macros {
    regexp "u_${direction}_r(\[01\])_c(\[0-3\])" [$inst getName] -> row column
    set x [expr {$base_x + $column * $column_pitch}]
    set y [expr {$base_y + $row * $row_pitch}]
    place_on_tracks $inst $x $y MY
  }
}

# The four 32x46 tables stand in a row under the notch, a little east of the
# inside corner so that the line clock mux and the corner logic keep it.
set table_master fakeregfile_32x46
set table_macro [[ord::get_db] findMaster $table_master]
set table_width [expr {[$table_macro getWidth] / double($dbu)}]
set table_height [expr {[$table_macro getHeight] / double($dbu)}]
set table_y [expr {floor(($notch_y - 10.0 - $table_height) / $row_grid) * $row_grid}]
set table_x [expr {$notch_x + 20.0}]
set tables [find_macros $table_master {u_(tx_count|tx_cmcn|rx_cmcn|rx_count)}]
if {[llength $tables] != 4} {
  utl::error FLW 912 "expected 4 table macros, found [llength $tables]"
}
foreach name {tx_count tx_cmcn rx_cmcn rx_count} {
  foreach inst $tables {
    if {[string match "u_${name}*" [$inst getName]]} {
      place_on_tracks $inst $table_x $table_y R0
      set table_x [expr {$table_x + $table_width + $gap}]
    }
  }
}

foreach inst [concat [find_macros $fifo_master .] [find_macros $table_master .]] {
  set box [$inst getBBox]
  puts [format "  %-28s %-4s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
