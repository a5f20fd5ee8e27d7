# Worst slack per clock at the slow corner, for a placed or routed database
#
# DATABASE names the .odb and MODE the constraint set (rate_a or rate_b).
# Wires are estimated from placement, so these figures are estimates.

set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib [glob $platform/lib/NLDM/*_SS_nldm_*.lib*] {
  if {[regexp {(AO|INVBUF|OA|SIMPLE|SEQ)_(L|R|SL)VT_SS} $lib]} {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
read_db $::env(DATABASE)
read_sdc constraints/jabiru_gmp_$::env(MODE).sdc
source $platform/setRC.tcl
estimate_parasitics -placement

puts "mode $::env(MODE)"
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -group_path_count 1
