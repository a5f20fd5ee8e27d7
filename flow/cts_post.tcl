# Clock tree completion and timing repair

set block [ord::get_db_block]

# Root net of a tree net, through the tree's own buffers
proc clock_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![regexp {^(clkbuf|delaybuf)} [$inst getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Leaf nets of each tree: driven by a tree buffer, clocking a register
# directly, so that a register file there sees the registers' latency
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(clkbuf|delaybuf)} [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set registers 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [regexp {^(SDFH|DFF)} [$master getName]]} {
      incr registers
    }
  }
  if {$registers == 0} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend leaves [[clock_root $net] getName] [list $net $x $y]
}

# Macro clock pins onto the nearest leaf of their own tree
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin net_name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best [$block findNet $net_name]
  set best_distance inf
  if {[dict exists $leaves $net_name]} {
    foreach leaf [dict get $leaves $net_name] {
      lassign $leaf net x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  $iterm connect $best
  puts "$inst_name/$pin on [$best getName]"
}

# Constraints again, with port budgets from the built tree
set ::clock_tree_built 1
source $::env(JABIRU_SDC)
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
