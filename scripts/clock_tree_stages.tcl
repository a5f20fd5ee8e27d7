# Line tree stages from the switch to each register, at the slow corner
#
# CHECK_DB names a database from the tree stage on. The line registers are
# grouped by the number of tree buffers, delay buffers and clock gates on
# their clock path, and the latest free and gated register paths are listed
# stage by stage. With REMOVE_DELAY_BUFFERS=1 the tree builder's delay
# buffers on the line tree are taken out first and the result is written to
# STAGES_DB, for scripts/check_clock_tree.tcl to measure.

set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(CHECK_DB)
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_SS_*.lib*] {
  if {[regexp {_(RVT|LVT|SLVT)_SS} $lib]} {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
source $platform/setRC.tcl

set ::clock_tree_built 1
source constraints/jabiru_gmp_rate_a.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set switch_cell u_line_clock_mux.u_line_clock_ao

proc pin_arrival {inst_name pin} {
  set value [get_property [get_pins $inst_name/$pin] arrival_max_rise]
  if {![string is double -strict $value]} {
    return -1
  }
  return $value
}

# Driving cells from a clock net back to the port, nearest first
proc clock_path {net} {
  set stages {}
  while {[llength $stages] < 40} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    lappend stages [list [$inst getName] [[$inst getMaster] getName] [[$driver getMTerm] getName]]
    set input ""
    foreach pin {A CLK} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set input $iterm
      }
    }
    if {$input eq ""} {
      break
    }
    set net [$input getNet]
  }
  return $stages
}

# Delay buffers on the line tree
if {[info exists ::env(REMOVE_DELAY_BUFFERS)] && $::env(REMOVE_DELAY_BUFFERS) eq "1"} {
  set names {}
  foreach inst [$block getInsts] {
    if {![string match delaybuf* [$inst getName]]} {
      continue
    }
    set path [clock_path [[$inst findITerm A] getNet]]
    if {[lsearch -index 0 $path $switch_cell] >= 0} {
      lappend names [$inst getName]
    }
  }
  puts "Delay buffers on the line tree: [llength $names]"
  if {![llength $names]} {
    puts "FAIL no delay buffer found on the line tree"
    exit 1
  }
  remove_buffers {*}$names
  estimate_parasitics -placement
  write_db $::env(STAGES_DB)
}

# Registers by path shape
set groups [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match u_line_clock_mux.* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set path [clock_path $net]
  if {[lsearch -index 0 $path $switch_cell] < 0} {
    continue
  }
  set tree 0
  set delay 0
  set gates 0
  foreach stage $path {
    lassign $stage name cell
    if {[string match clkbuf* $name]} {
      incr tree
    } elseif {[string match delaybuf* $name]} {
      incr delay
    } elseif {[string match ICG* $cell]} {
      incr gates
    }
  }
  set arrival [pin_arrival [$inst getName] CLK]
  set key [list $tree $delay $gates]
  if {![dict exists $groups $key]} {
    dict set groups $key [list 0 1e9 -1]
  }
  lassign [dict get $groups $key] count low high
  dict set groups $key [list [incr count] [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
  if {![info exists latest($gates)] || $arrival > $latest($gates)} {
    set latest($gates) $arrival
    set latest_name($gates) [$inst getName]
    set latest_path($gates) $path
  }
}

puts [format "%-13s %-13s %-11s %9s %19s" "Tree buffers" "Delay buffers" "Clock gates" "Registers" "Arrival (ps)"]
foreach key [lsort -index 0 -integer [lsort -index 1 -integer [dict keys $groups]]] {
  lassign $key tree delay gates
  lassign [dict get $groups $key] count low high
  puts [format "%-13d %-13d %-11d %9d %8.1f to %6.1f" $tree $delay $gates $count $low $high]
}

foreach gates [lsort [array names latest]] {
  puts [format "\nLatest register behind %d clock gates: %s at %.1f ps" $gates $latest_name($gates) $latest($gates)]
  foreach stage [lreverse $latest_path($gates)] {
    lassign $stage name cell pin
    lassign [[$block findInst $name] getLocation] x y
    puts [format "  %-52s %-24s %6.1f ps at (%.1f, %.1f)" $name $cell [pin_arrival $name $pin] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
