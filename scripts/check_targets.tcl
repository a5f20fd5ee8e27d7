# Block targets that sign-off does not measure
#
# Usage: DATABASE=<odb> [STAGE=floorplan|place|cts|route|final] [REPORT=<report.json>] [SPEF=<spef>]
#        openroad -no_splash -exit scripts/check_targets.tcl
# Utilization and SLVT share are checked and hold buffers counted at every
# stage, clock latency and skew from cts on, and the IR drop share at route
# and final.

foreach name {DATABASE REPORT SPEF} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set ::env($name) [file normalize $::env($name)]
  }
}
cd [file dirname [file normalize [info script]]]/..
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : ""}]

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set work build/checks/targets
file mkdir $work

# Clock tree figures of one mode, for the parent session
if {[info exists ::env(CHECK_TARGETS_MODE)]} {
  set mode $::env(CHECK_TARGETS_MODE)
  set lib_dir $flow_home/platforms/asap7/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  }
  read_liberty $lib_dir/fakeregfile_128x64.lib
  read_liberty $lib_dir/fakeregfile_32x46.lib
  read_db $database

  set ::clock_tree_built 1
  read_sdc constraints/jabiru_gmp_$mode.sdc


  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
  } elseif {$::env(CHECK_TARGETS_STAGE) in {route final}} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $flow_home/platforms/asap7/rcx_patterns.rules
    write_spef $work/$mode.spef
    read_spef $work/$mode.spef
  } else {
    source $flow_home/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
  }

  # Register domains
  # Scan shift puts every domain on TCLK, so a register's domain is taken from
  # the clock that reaches its pin in rate A, where each domain has a clock of
  # its own.
  set domain_file $work/domains.txt
  set domains [dict create]
  if {$mode eq "rate_a"} {
    set channel [open $domain_file w]
    foreach {clock domain} {LCLK_A line SCLK client HCLK ahb} {
      foreach pin [all_registers -rise_clock $clock -clock_pins] {
        puts $channel "$domain [get_full_name $pin]"
      }
    }
    close $channel
  } elseif {$mode eq "scan_shift"} {
    set channel [open $domain_file]
    foreach line [split [read $channel] "\n"] {
      if {![regexp {^(\S+) (.+)$} $line -> domain pin]} {
        continue
      }
      if {[dict exists $domains $pin] && [dict get $domains $pin] ne $domain} {
        set domain ""
      }
      dict set domains $pin $domain
    }
    close $channel
    if {[dict size $domains] == 0} {
      error "no register domains in $domain_file"
    }
  }

  # Latency at each register clock pin, from the source edge that the register uses.
  # Skew counts the rising-edge registers only, because the falling-edge ones
  # are the line clock switch's own synchronisers ahead of the tree and belong
  # to no domain. In scan shift the skew is taken per domain. A rising-edge
  # register without an arrival or a domain is counted as missed.
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set latest -1e30
    set latest_pin ""
    set groups [dict create]
    set untimed 0
    set unassigned 0
    set missed_pin ""
    foreach {edge property} {rise arrival_max_rise fall arrival_max_fall} {
      set edge_time [expr {[$clock time $edge] * 1e12}]
      foreach pin [all_registers -${edge}_clock $name -clock_pins] {
        set pin_name [get_full_name $pin]
        set arrival [get_property $pin $property]
        if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
          if {$edge eq "rise"} {
            incr untimed
            set missed_pin $pin_name
          }
          continue
        }
        set arrival [expr {$arrival - $edge_time}]
        if {$arrival > $latest} {
          set latest $arrival
          set latest_pin $pin_name
        }
        if {$edge ne "rise"} {
          continue
        }

        set group $name
        if {[dict size $domains]} {
          if {![dict exists $domains $pin_name] || [dict get $domains $pin_name] eq ""} {
            incr unassigned
            set missed_pin $pin_name
            continue
          }
          set group ${name}_[dict get $domains $pin_name]
        }
        if {![dict exists $groups $group]} {
          dict set groups $group [list 0 $arrival $arrival $pin_name $pin_name]
        }
        lassign [dict get $groups $group] count earliest group_latest early_pin late_pin
        incr count
        if {$arrival < $earliest} {
          set earliest $arrival
          set early_pin $pin_name
        }
        if {$arrival > $group_latest} {
          set group_latest $arrival
          set late_pin $pin_name
        }
        dict set groups $group [list $count $earliest $group_latest $early_pin $late_pin]
      }
    }
    if {$latest_pin ne ""} {
      puts "LATENCY $name $latest $latest_pin"
    }
    dict for {group values} $groups {
      puts "SKEW $group [join $values]"
    }
    puts "MISSED $name $untimed $unassigned $missed_pin"
  }
  exit 0
}

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : ""}]
if {$stage eq ""} {
  set stages {2 floorplan 3 place 4 cts 5 route 6 final}
  set prefix [string index [file tail $database] 0]
  if {[dict exists $stages $prefix]} {
    set stage [dict get $stages $prefix]
  }
}

set passed 0
set failed 0

proc report {ok name figure {reason ""}} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name $figure"
  } else {
    incr failed
    puts "FAIL $name $figure $reason"
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

if {$database eq "" || ![file exists $database]} {
  report 0 targets_setup - "no database at '$database' (set DATABASE)"
  finish
}
if {$stage ni {floorplan place cts route final}} {
  report 0 targets_setup - "unknown stage '$stage' for $database"
  finish
}
if {[catch {read_db $database} message]} {
  report 0 targets_setup - "cannot read $database: $message"
  finish
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Utilization of the L
proc polygon_area {polygon} {
  set points [$polygon getPoints]
  set count [$points size]
  set twice 0.0
  for {set i 0} {$i < $count} {incr i} {
    set here [$points get $i]
    set next [$points get [expr {($i + 1) % $count}]]
    set twice [expr {$twice + double([$here getX]) * [$next getY] - double([$next getX]) * [$here getY]}]
  }
  return [expr {abs($twice) / 2.0}]
}

# Area covered by a list of rectangles {x0 y0 x1 y1}, overlaps counted once
proc union_area {rectangles} {
  set xs {}
  set ys {}
  foreach rectangle $rectangles {
    lassign $rectangle x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set ya [lindex $ys $j]
      set yb [lindex $ys [expr {$j + 1}]]
      foreach rectangle $rectangles {
        lassign $rectangle x0 y0 x1 y1
        if {$x0 <= $xa && $xb <= $x1 && $y0 <= $ya && $yb <= $y1} {
          set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  return $area
}

set die [$block getDieAreaPolygon]
set core_box [$block getCoreArea]
set core_area [expr {double([$core_box dx]) * [$core_box dy]}]
set shape ""
if {![$die isRect]} {
  set core_area [polygon_area [$block getCoreAreaPolygon]]
  set shape "polygon die"
} else {
  # A rectangular die carries the notch as hard placement blockages.
  set blocked {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    set x0 [expr {max([$box xMin], [$core_box xMin])}]
    set y0 [expr {max([$box yMin], [$core_box yMin])}]
    set x1 [expr {min([$box xMax], [$core_box xMax])}]
    set y1 [expr {min([$box yMax], [$core_box yMax])}]
    if {$x0 < $x1 && $y0 < $y1} {
      lappend blocked [list $x0 $y0 $x1 $y1]
    }
  }
  set core_area [expr {$core_area - [union_area $blocked]}]
  set shape "rectangular die, [llength $blocked] hard blockages"
}

set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt_cells 0
set instances 0
set hold_buffers 0
foreach inst [$block getInsts] {
  incr instances
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set type [$master getType]
  set name [$master getName]
  if {$type eq "CORE_SPACER" || [string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {$type eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_SL $name]} {
    incr slvt_cells
  }
}

if {$core_area <= 0} {
  report 0 utilization - "no core area in $database ($shape)"
} else {
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set figure [format %.1f%% $utilization]
  if {$stage eq "floorplan"} {
    report [expr {abs($utilization - 52.0) <= 2.0}] utilization $figure \
      "differs from the 52% start by more than 2 points ($shape)"
  } else {
    report 1 utilization "$figure (reported at $stage, judged at floorplan)"
  }
}

# SLVT share
if {$cells == 0} {
  report 0 slvt_share - "no standard cells in $database"
} else {
  set share [expr {100.0 * $slvt_cells / $cells}]
  report [expr {$share <= 32.0}] slvt_share [format %.1f%% $share] \
    "$slvt_cells of $cells cells are SLVT, above 32%"
}

# Hold buffers
# repair_timing names its hold buffers hold<N>. The share is of the standard
# cells counted for the SLVT share, without fill, decap and taps.
if {$cells > 0} {
  puts [format "FIGURE hold_buffers %d of %d cells (%.1f%%), %d instances in all" \
    $hold_buffers $cells [expr {100.0 * $hold_buffers / $cells}] $instances]
}

# Clock insertion and skew in every mode
# The scan shift session reads the register domains that the rate A session
# writes, so rate A runs first and its file is removed beforehand. The
# parasitics are the same in every mode, so the first extraction is reused.
if {$stage in {cts route final}} {
  file delete $work/domains.txt
  set parasitics [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
  set line_clocks {rate_a LCLK_A rate_b LCLK_B}
  set skew_groups {
    rate_a {LCLK_A SCLK HCLK}
    rate_b {LCLK_B SCLK HCLK}
    scan_shift {TCLK_line TCLK_client TCLK_ahb}
  }
  foreach mode {rate_a rate_b scan_shift} {
    set log $work/$mode.log
    file delete $log $work/$mode.spef
    set status [catch {
      exec env CHECK_TARGETS_MODE=$mode CHECK_TARGETS_STAGE=$stage SPEF=$parasitics \
        openroad -no_splash -exit -threads 1 scripts/check_targets.tcl >& $log
    }]
    set latencies [dict create]
    set skews [dict create]
    set missed [dict create]
    set channel [open $log]
    foreach line [split [read $channel] "\n"] {
      if {[regexp {^LATENCY (\S+) (\S+) (\S+)$} $line -> clock latest pin]} {
        dict set latencies $clock [list $latest $pin]
      }
      if {[regexp {^SKEW (\S+) (\d+) (\S+) (\S+) (\S+) (\S+)$} $line -> group count earliest latest early_pin late_pin]} {
        dict set skews $group [list $count $earliest $latest $early_pin $late_pin]
      }
      if {[regexp {^MISSED (\S+) (\d+) (\d+) ?(\S*)$} $line -> clock untimed unassigned pin]} {
        dict set missed $clock [list $untimed $unassigned $pin]
      }
    }
    close $channel
    if {$status || [dict size $latencies] == 0} {
      report 0 clock_$mode - "the timing session of $mode failed (see $log)"
      continue
    }
    if {$parasitics eq "" && [file exists $work/$mode.spef]} {
      set parasitics [file normalize $work/$mode.spef]
    }

    if {[dict exists $line_clocks $mode]} {
      set line_clock [dict get $line_clocks $mode]
      if {![dict exists $latencies $line_clock]} {
        report 0 insertion_${mode}_$line_clock - "$line_clock reaches no register in $mode"
      } else {
        lassign [dict get $latencies $line_clock] latest pin
        report [expr {$latest <= 350.0}] insertion_${mode}_$line_clock [format "%.0f ps" $latest] \
          "above 350 ps at $pin"
      }
    }
    if {$mode eq "scan_shift"} {
      dict for {clock values} $latencies {
        lassign $values latest pin
        puts [format "FIGURE insertion_${mode}_$clock %.0f ps at %s" $latest $pin]
      }
    }

    # Registers missed by the skew figures
    set untimed_total 0
    set unassigned_total 0
    set example ""
    dict for {clock values} $missed {
      lassign $values untimed unassigned pin
      incr untimed_total $untimed
      incr unassigned_total $unassigned
      if {$pin ne ""} {
        set example $pin
      }
    }
    report [expr {[dict size $missed] > 0 && $untimed_total + $unassigned_total == 0}] registers_$mode \
      "$untimed_total without a clock arrival, $unassigned_total without a domain" "(for example $example)"

    set groups [dict get $skew_groups $mode]
    foreach group [dict keys $skews] {
      if {$group ni $groups} {
        lappend groups $group
      }
    }
    foreach group $groups {
      if {![dict exists $skews $group]} {
        report 0 skew_${mode}_$group - "no rising-edge register on $group in $mode"
        continue
      }
      lassign [dict get $skews $group] count earliest latest early_pin late_pin
      set skew [expr {$latest - $earliest}]
      report [expr {$skew <= 80.0}] skew_${mode}_$group \
        [format "%.0f ps over %d registers, earliest %s, latest %s" $skew $count $early_pin $late_pin] \
        "(above 80 ps)"
    }
  }
}

# IR drop share of the block
# The specification gives the block part of the limit, because the chip grid
# above it drops too.
if {$stage in {route final}} {
  package require json
  set report_file build/signoff/jabiru_gmp/report.json
  if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
    set report_file $::env(REPORT)
  }

  set channel [open signoff/jabiru_gmp.limits.toml]
  set limit ""
  regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} [read $channel] -> limit
  close $channel

  set channel [open doc/specification.rst]
  set specification [read $channel]
  close $channel
  set share ""
  set heading [string first "\nPower grid\n" $specification]
  if {$heading >= 0} {
    set start [string first "\n\n" $specification $heading]
    set end [string first "\n\n" $specification [expr {$start + 2}]]
    regexp {\(([0-9.]+)%} [string range $specification $start $end] -> share
  }

  set drop ""
  if {[file exists $report_file] && ![catch {
    set channel [open $report_file]
    set result [json::json2dict [read $channel]]
    close $channel
  }]} {
    if {[dict exists $result figures ir_drop_pct]} {
      set drop [dict get $result figures ir_drop_pct]
    } elseif {[dict exists $result checks ir figures ir_drop_pct]} {
      set drop [dict get $result checks ir figures ir_drop_pct]
    }
  }

  if {$share eq "" || $limit eq "" || $share > $limit} {
    report 0 ir_drop_share - "no block share within the ${limit}% limit under Power grid in the specification"
  } elseif {$drop eq ""} {
    report 0 ir_drop_share - "no ir_drop_pct in $report_file"
  } else {
    report [expr {$drop <= $share}] ir_drop_share [format %.2f%% $drop] "above the block share of $share% (limit $limit%)"
  }
}

finish
