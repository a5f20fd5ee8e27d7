# Shift hold into registers outside the chains
# Plain flops (synchroniser stages and the line and client copies of the AHB
# settings) have no scan input and belong to no chain. While scan_en is high
# every chain flop loads its scan input, and nothing these flops drive reaches
# a scan input, a clock pin or scan_out, so what they capture in shift is
# never seen. Their hold is cut under TCLK only, and
# scripts/check_shift_exceptions.tcl checks both conditions on each netlist.
set shift_unchained [get_cells -quiet -filter "ref_name =~ DFFHQN*" *]
if {[llength $shift_unchained]} {
  set_false_path -hold -from [get_clocks TCLK] -to $shift_unchained
}
