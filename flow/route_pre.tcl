# Routing layers

# Signals use M2 to M7 (M1 stays inside the cells). Clock nets may use the
# same layers: with every clock net held to M5 to M7, M6 was the only
# horizontal layer left to them, and global routing of run r09 overflowed
# eightfold there under the notch corner, where the gated trees start.
set_routing_layers -signal M2-M7 -clock M2-M7

# Notch edge strips
# OpenROAD covers the outline's notch with an obstruction on every layer. The
# last track of a routing layer that runs along a notch edge keeps the
# layer's own spacing to it, but a via on that track does not: in run r30 a
# V2 on the M3 track at x 153.765 um put its M2 enclosure 13 nm from the
# notch's vertical edge at 153.792 um, a Metal Spacing marker that the
# detailed router kept from its pass 9 to its last. The lowest layer that
# runs along each edge is therefore obstructed over the 144 nm next to it
# (four tracks), so that no via lands there: M3 beside the vertical edge
# and M2 below the horizontal edge, each strip carried 144 nm past the
# inside corner.
# Only M2 and M3, below the framer's pin layers. In run r31 the strips
# also covered M5 and M7 beside the vertical edge (and M4 and M6 below the
# horizontal one); the M6 pins on the vertical edge then took their V5 to
# M5 left of the strip, and the M6 wires of 21 pin nets ended beside the
# end of a VDD stripe on M6 (x 153.48 um), a Metal Spacing marker each after
# the last pass.
source [file join [file dirname [info script]] outline.tcl]
lassign [die_outline] die_width die_height notch_x notch_y
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set strip 0.144
set strips [list \
  [list {M3} [expr {$notch_x - $strip}] [expr {$notch_y - $strip}] $notch_x $die_height] \
  [list {M2} [expr {$notch_x - $strip}] [expr {$notch_y - $strip}] $die_width $notch_y]]
set strip_count 0
foreach entry $strips {
  lassign $entry layers x1 y1 x2 y2
  set box [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
  foreach layer_name $layers {
    set layer [$tech findLayer $layer_name]
    # A strip must not cover a supply shape, or the router would read it as
    # a short against the obstruction.
    foreach net [$block getNets] {
      if {![$net isSpecial]} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox getTechLayer] ne $layer} {
            continue
          }
          if {[$sbox xMin] < [lindex $box 2] && [$sbox xMax] > [lindex $box 0] \
                && [$sbox yMin] < [lindex $box 3] && [$sbox yMax] > [lindex $box 1]} {
            utl::error FLW 932 "notch edge strip on $layer_name overlaps a shape of [$net getName]"
          }
        }
      }
    }
    odb::dbObstruction_create $block $layer {*}$box
    incr strip_count
  }
}
puts [format "Notch edge strips: %d obstructions of %.3f um beside the notch at (%.3f, %.3f)" \
  $strip_count $strip $notch_x $notch_y]

# Layer adjustments
# The first detailed pass of run r14 left 80% of its markers on M2 and M3,
# all over the standard cell area, while global routing had put only 19% to
# 21% of M5 and M6 to use and 3% of M7 (flat adjustment of 0.25). The lower
# layers get less of the global router's capacity here, so that their
# wiring moves up. On the r14 tree this took M2's demand from 542,731 to
# 407,443 and M3's from 791,076 to 676,461, with no overflow and 1.3% more
# wire. The placer keeps the platform's adjustment.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5-M7 0.2

# Line clock switch
# Latency balancing put delay buffers ahead of the switch's own synchroniser
# clocks to match them to the line tree. Each enable then changed about
# 540 ps after its source fell at the AO222, past the 470 ps low phase, and
# cut the next high phase to 72 ps at SS (run r14). Each synchroniser clock
# mux is therefore fed again from the net that feeds the AO222. This runs
# here, before any parasitics exist: moved in the tree's own hook, the pins
# left stale parasitics and the next estimate stopped with signal 11.
set block [ord::get_db_block]
set switch_ao [$block findInst u_line_clock_mux.u_line_clock_ao]
foreach {source_pin sync_mux} {A1 u_line_clock_mux.u_sync_clk_a.u_clock_ao B1 u_line_clock_mux.u_sync_clk_b.u_clock_ao} {
  set ao_net [[$switch_ao findITerm $source_pin] getNet]
  set sync_iterm [[$block findInst $sync_mux] findITerm A1]
  set net [$sync_iterm getNet]
  if {$net eq $ao_net} {
    continue
  }
  $sync_iterm disconnect
  $sync_iterm connect $ao_net
  puts "$sync_mux/A1 moved from [$net getName] to [$ao_net getName]"
}

# Short clock nets without the tree's spacing rule
# In run r14's first detailed pass, 16% of the markers touched a clock net
# with the tree's double spacing rule (943 nets, 0.7% of all), mostly in the
# small trees below the clock gates (g_tail, g_line_copy, g_offset_table)
# on M2 and M3. Nets shorter than 60 um (half perimeter) take the default
# rule, and the long nets of the main trees keep theirs.
set rule_nets 0
set short_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  incr rule_nets
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span < 60000} {
    $net setNonDefaultRule NULL
    incr short_nets
  }
}
puts "clock nets with a spacing rule: $rule_nets, taken off $short_nets shorter than 60 um"

# Setup repair after global routing
# Repair here fixes the worst tenth of the failing endpoints only, and the
# timing ECO on the routed database takes the rest with extracted parasitics.
# Every move here reroutes incrementally, and in run r15 the repair of 1,018
# endpoints had not ended after an hour.
set ::env(TNS_END_PERCENT) 10
