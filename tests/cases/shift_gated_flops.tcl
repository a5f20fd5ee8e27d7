# Scan input checks around a clock gate in scan shift
# Run from the repository root with OpenSTA:
#   SDC=constraints/jabiru_gmp_scan_shift.sdc FLOW_HOME=/opt/orfs/flow sta -no_splash -exit tests/cases/shift_gated_flops.tcl
# It passes when every scan input of tests/cases/shift_gated_flops.v has a
# setup and a hold check, and must fail with SDC=tests/cases/shift_gated_flops_bad.sdc.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_32x46.lib
read_verilog tests/cases/shift_gated_flops.v
link_design jabiru_gmp

set ::clock_tree_built 1
read_sdc $::env(SDC)

set missing 0
puts [format "%-16s %12s %12s" "scan input" "setup (ps)" "hold (ps)"]
foreach pin [get_pins */SI] {
  set figures {}
  foreach slack [list [get_property $pin slack_max] [get_property $pin slack_min]] {
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      lappend figures none
      incr missing
    } else {
      lappend figures [format %.1f $slack]
    }
  }
  puts [format "%-16s %12s %12s" [get_full_name $pin] {*}$figures]
}

if {$missing} {
  puts "FAIL: $missing scan input checks missing"
  exit 1
}
puts "PASS: every scan input has a setup and a hold check"
