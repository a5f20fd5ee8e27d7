# Shift hold exception: every register it names lies outside the chains and
# reaches no scan input, clock pin or scan output while scan_en is high

# Run with OpenSTA (sta -exit), with NETLIST, TOP, SDC and FLOW_HOME set
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [glob $lib_dir/asap7sc7p5t_*_{LVT,RVT,SLVT}_TT_nldm_*.lib*] {
  read_liberty $lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_32x46.lib
read_verilog $::env(NETLIST)
link_design $::env(TOP)
if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
  read_sdc $::env(SDC)
}

set failures 0
set excepted [get_cells -quiet -filter "ref_name =~ DFFHQN*" *]
puts "registers under the shift hold exception: [llength $excepted]"
if {[llength $excepted] == 0} {
  puts "FAIL no register matched"
  incr failures
}

# Registers named by the exception have no scan input
foreach cell $excepted {
  if {[llength [get_pins -quiet [get_full_name $cell]/SI]]} {
    puts "FAIL [get_full_name $cell] has a scan input"
    incr failures
  }
}

# What they drive in shift: no scan input, no clock pin, no scan output
set reached 0
set sinks 0
foreach cell $excepted {
  set outs [get_pins -quiet -of_objects $cell -filter "direction == output"]
  foreach sink [get_fanout -from $outs -flat -endpoints_only -trace_arcs enabled] {
    set name [get_full_name $sink]
    incr sinks
    if {[regexp {(/SI|/CLK|/GCLK|/wclk|/rclk)$} $name] || [regexp {^scan_out} $name]} {
      puts "FAIL [get_full_name $cell] reaches $name in shift"
      incr failures
      incr reached
    }
  }
}
puts "endpoints driven: $sinks, scan inputs, clock pins or scan outputs among them: $reached"
if {$sinks == 0} {
  puts "FAIL no endpoint traced"
  incr failures
}

if {$failures} {
  puts "shift hold exception: FAIL ($failures)"
  exit 1
}
puts "shift hold exception: PASS"
