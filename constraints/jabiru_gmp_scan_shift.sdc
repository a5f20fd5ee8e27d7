# Jabiru-GMP in scan shift, with every domain on TCLK

# Clocks
create_clock -name TCLK -period 10000 [get_ports tclk]

# Test control
# Shift holds test_mode and scan_en high. test_mode turns every test clock mux
# and the line clock switch to tclk and holds the reset synchronisers' outputs
# off, and scan_en selects the scan input of every scan flop and opens every
# clock gate.
set_case_analysis 1 [get_ports test_mode]

# Scan enable
# The case is held on the scan flops' SE pins and the clock gates' SE is left
# free, because OpenSTA drops the ICG's unconditioned rising CLK to GCLK arc
# once SE at 1 makes a falling arc's condition true, and every register
# behind a clock gate would lose its active edge. Before scan insertion no
# pin matches and nothing is held.
set_case_analysis 1 [get_pins -quiet -filter "lib_pin_name == SE" \
  -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*" *]]

# Domain clocks
# TCLK reaches each domain through that domain's clock mux. A clock of its own
# below each mux keeps the paths between domains apart: they are the
# functional crossings, which end in a synchroniser stage or in the D input of
# a scan flop, so nothing captures them while scan_en is high. Every chain
# stays inside one domain (make check-shift-exceptions checks each scan
# input), so the common constraints bound the crossings and cut their hold as
# in the rates without touching a chain path.
# The patterns also take the copies that the tree builder may make of a mux
# (clone_1_u_sclk_mux.u_clock_ao in run r16).
# Line domain, below the line clock switch
create_generated_clock -name TCLK_LINE -source [get_ports tclk] -combinational \
  [get_pins *u_line_clock_mux.u_line_clock_ao/Y]
# Client domain, below the sclk mux
create_generated_clock -name TCLK_CLIENT -source [get_ports tclk] -combinational \
  [get_pins *u_sclk_mux.u_clock_ao/Y]
# AHB domain, below the hclk mux
create_generated_clock -name TCLK_AHB -source [get_ports tclk] -combinational \
  [get_pins *u_hclk_mux.u_clock_ao/Y]

# The timer gives a generated clock its period only when it updates them,
# and the common constraints take uncertainty and port budgets from it.
sta::update_generated_clks

# Interface clocks and shares of their periods
set line_clock TCLK_LINE
set line_share 0.50
set client_clock TCLK_CLIENT
set client_share 0.50
set ahb_clock TCLK_AHB
set ahb_share 0.50
set scan_clock ""

# Every pair of clocks in this mode can meet, so every crossing is bounded
set exclusive_pairs {}

source constraints/jabiru_gmp_common.tcl
