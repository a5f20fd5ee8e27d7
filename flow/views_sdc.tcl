# Hand-off constraints of one mode, with the reason for every exception

# Output-port timing groups in the kit's Liberty
suppress_message STA 1212

define_corners slow fast
foreach library $::env(VIEWS_SLOW_LIBERTY) {
  read_liberty -corner slow $library
}
foreach library $::env(VIEWS_FAST_LIBERTY) {
  read_liberty -corner fast $library
}
read_db $::env(VIEWS_DATABASE)
read_spef $::env(VIEWS_SPEF)

# Constraints as write_sdc gives them, one statement with its continuation
# lines to an element
set snapshot $::env(VIEWS_OUTPUT).snapshot
proc sdc_statements {} {
  write_sdc -no_timestamp $::snapshot
  set channel [open $::snapshot]
  set lines [split [read $channel] \n]
  close $channel
  set statements {}
  set statement ""
  foreach line $lines {
    append statement $line
    if {[string index $line end] eq "\\"} {
      append statement \n
      continue
    }
    if {$statement ne "" && [string index $statement 0] ne "#"} {
      lappend statements $statement
    }
    set statement ""
  }
  return $statements
}

# The comment block above a line of a constraints file, across the
# statements of its own group
proc comment_above {file line} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set index [expr {$line - 2}]
  while {$index >= 0} {
    set text [string trim [lindex $lines $index]]
    if {$text eq "" || [string index $text 0] eq "#"} {
      break
    }
    incr index -1
  }
  set block {}
  while {$index >= 0} {
    set text [string trim [lindex $lines $index]]
    if {[string index $text 0] ne "#"} {
      break
    }
    set block [linsert $block 0 $text]
    incr index -1
  }
  return [join $block \n]
}

proc caller_comment {} {
  for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [dict exists $frame file]} {
      return [comment_above [dict get $frame file] [dict get $frame line]]
    }
  }
  return ""
}

# New statements take the reason of their call. A statement that write_sdc
# merges with an earlier one, such as a false path with a longer -from list,
# keeps the reasons of the statements it replaces.
set reasons [dict create]
proc record_reason {before after reason} {
  set old [dict create]
  foreach statement $before {
    dict set old $statement 1
  }
  set new [dict create]
  foreach statement $after {
    dict set new $statement 1
  }
  set inherited {}
  foreach statement $before {
    if {![dict exists $new $statement] && [dict exists $::reasons $statement]} {
      foreach text [dict get $::reasons $statement] {
        if {$text ni $inherited} {
          lappend inherited $text
        }
      }
    }
  }
  if {$reason ne "" && $reason ni $inherited} {
    lappend inherited $reason
  }
  foreach statement $after {
    if {![dict exists $old $statement]} {
      dict set ::reasons $statement $inherited
    }
  }
}

set exception_commands {set_case_analysis set_disable_timing set_false_path set_max_delay
  set_min_delay set_multicycle_path set_clock_groups set_timing_derate}
# OpenSTA reads the command of every frame as a list when it reports a line,
# so the wrapper calls the command through uplevel rather than with {*}.
foreach command $exception_commands {
  rename $command ${command}_traced
  proc $command {args} [string map [list COMMAND $command] {
    set before [sdc_statements]
    set result [uplevel 1 [linsert $args 0 COMMAND_traced]]
    record_reason $before [sdc_statements] [caller_comment]
    return $result
  }]
}

# Routed block: propagated clocks and port budgets against the built tree
set ::clock_tree_built 1
set mode_file $::env(VIEWS_MODE_FILE)
source $mode_file

foreach command $exception_commands {
  rename $command {}
  rename ${command}_traced $command
}

# Every exception must carry its reason
set statements [sdc_statements]
file delete $snapshot
set missing 0
foreach statement $statements {
  regexp {^\w+} $statement command
  if {$command ni $exception_commands} {
    continue
  }
  if {![dict exists $reasons $statement] || ![llength [dict get $reasons $statement]]} {
    puts "No reason for: $statement"
    incr missing
  }
}
if {$missing} {
  utl::error FLW 910 "$missing exceptions of $mode_file have no comment above them"
}

set channel [open $::env(VIEWS_OUTPUT) w]
set channel_source [open $mode_file]
puts $channel [gets $channel_source]
close $channel_source
puts $channel "# Written by write_sdc from $mode_file on the routed block, with each exception's reason from its source"
set previous {}
foreach statement $statements {
  set reason {}
  if {[dict exists $reasons $statement]} {
    set reason [dict get $reasons $statement]
  }
  if {$reason ne $previous} {
    puts $channel ""
    foreach text $reason {
      puts $channel $text
    }
    set previous $reason
  }
  puts $channel $statement
}

# The count on the last line lets a reader tell a whole file from a cut one
puts $channel ""
puts $channel "# End of the constraints, [llength $statements] statements"
close $channel
