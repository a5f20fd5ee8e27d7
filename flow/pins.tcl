# Pin placement on the L outline

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]

source [file join [file dirname [info script]] outline.tcl]
lassign [die_outline] width height notch_x notch_y

# Spread ports evenly over one edge segment. Layers alternate pin by pin, and
# each pin is snapped to a track of its layer. A vertical edge takes
# horizontal layers, so pins there are given along y. The pin is centred on
# its location, so it is set half a length inside the edge, towards inward
# (1 or -1 along the other axis).
proc place_pin_group {patterns edge position inward from to layers} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDefUnits]
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  set names [lsort -dictionary -unique $names]
  set count [llength $names]
  if {$count == 0} {
    utl::error FLW 901 "no port matches $patterns"
  }
  set layer_count [llength $layers]
  set pin_length 0.192
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set layer_name [lindex $layers [expr {$index % $layer_count}]]
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$edge eq "vertical"} {
      set tracks [$grid getGridY]
    } else {
      set tracks [$grid getGridX]
    }
    set origin [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $origin}]
    if {$step * $layer_count * $dbu < $pitch} {
      utl::error FLW 902 "ports $patterns do not fit between $from and $to um"
    }
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {($origin + round(($along * $dbu - $origin) / double($pitch)) * $pitch) / double($dbu)}]
    set pin_width [expr {[$layer getWidth] / double($dbu)}]
    set across [expr {$position + $inward * $pin_length / 2.0}]
    if {$edge eq "vertical"} {
      place_pin -pin_name $name -layer $layer_name -location [list $across $along] \
        -pin_size [list $pin_length $pin_width]
    } else {
      place_pin -pin_name $name -layer $layer_name -location [list $along $across] \
        -pin_size [list $pin_width $pin_length]
    }
    incr index
  }
  puts [format "  %-34s %4d pins, %s edge at %.3f, %.2f to %.2f um" $patterns $count $edge $position $from $to]
}

# Keep pins a few microns from every corner of the outline
set clear 3.0
set notch_mid [expr {($notch_y + $height) / 2.0}]
set west_mid [expr {$height / 2.0}]
puts "Pin placement"

# Framer on the notch inner edges, with transmit next to the inside corner
place_pin_group {ln_tx_*} vertical $notch_x -1 [expr {$notch_y + $clear}] $notch_mid {M4 M6}
place_pin_group {ln_rx_*} vertical $notch_x -1 $notch_mid [expr {$height - $clear}] {M4 M6}
place_pin_group {lclk_a lclk_b} horizontal $notch_y -1 [expr {$notch_x + $clear}] [expr {$notch_x + $clear + 4.0}] {M5}

# Client bus on the west edge
place_pin_group {cl_in_*} vertical 0 1 $clear $west_mid {M4 M6}
place_pin_group {cl_out_* cl_cn_*} vertical 0 1 $west_mid [expr {$height - $clear}] {M4 M6}

# South edge, client clock to the west, AHB in the middle, line reset and test to the east
place_pin_group {sclk srst_n} horizontal 0 1 [expr {0.05 * $width}] [expr {0.10 * $width}] {M5}
place_pin_group {ahb_* hclk hrst_n} horizontal 0 1 [expr {0.15 * $width}] [expr {0.55 * $width}] {M5 M7}
place_pin_group {lrst_n tclk test_mode scan_en scan_in* scan_out*} horizontal 0 1 \
  [expr {0.60 * $width}] [expr {$width - $clear}] {M5}
