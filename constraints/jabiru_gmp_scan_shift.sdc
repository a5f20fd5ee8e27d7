# Jabiru-GMP in scan shift, with every domain on TCLK

# Clocks
create_clock -name TCLK -period 10000 [get_ports tclk]

# Test control
# Shift holds test_mode and scan_en high. test_mode turns every test clock mux
# and the line clock switch to tclk and holds the reset synchronisers' outputs
# off, and scan_en selects the scan input of every scan flop and opens every
# clock gate.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Interface clocks and shares of their periods
set line_clock TCLK
set line_share 0.50
set client_clock TCLK
set client_share 0.50
set ahb_clock TCLK
set ahb_share 0.50
set scan_clock TCLK

source constraints/jabiru_gmp_common.tcl
source constraints/jabiru_gmp_shift_hold.tcl
