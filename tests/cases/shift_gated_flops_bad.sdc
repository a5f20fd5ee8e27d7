# Scan shift constraints with the case on the scan_en port, as flow/views_sdc.tcl
# hands them over for tests/cases/shift_gated_flops.v. They leave the flops
# behind the clock gate without a check, and make check-views must fail on them.
# Run: copy tests/cases/shift_gated_flops.v to DIR/jabiru_gmp.v and this file
# to DIR/jabiru_gmp_scan_shift.sdc, then run scripts/check_views.sh DIR. The
# line for timing:jabiru_gmp_scan_shift.sdc must read FAIL, and the views that
# DIR lacks fail as missing.
# Jabiru-GMP in scan shift, with every domain on TCLK
# Written by write_sdc from constraints/jabiru_gmp_scan_shift.sdc on the routed block, with each exception's reason from its source
current_design jabiru_gmp
create_clock -name TCLK -period 10000.0000 [get_ports {tclk}]
set_clock_uncertainty -setup 300.0000 TCLK
set_clock_uncertainty -hold 8.0000 TCLK
set_propagated_clock [get_clocks {TCLK}]
create_generated_clock -name TCLK_LINE -source [get_ports {tclk}] -combinational -divide_by 1 [get_pins {u_line_clock_mux.u_line_clock_ao/Y}]
set_clock_uncertainty -setup 300.0000 TCLK_LINE
set_clock_uncertainty -hold 8.0000 TCLK_LINE
set_propagated_clock [get_clocks {TCLK_LINE}]
create_generated_clock -name TCLK_CLIENT -source [get_ports {tclk}] -combinational -divide_by 1 [get_pins {u_sclk_mux.u_clock_ao/Y}]
set_clock_uncertainty -setup 300.0000 TCLK_CLIENT
set_clock_uncertainty -hold 8.0000 TCLK_CLIENT
set_propagated_clock [get_clocks {TCLK_CLIENT}]
create_generated_clock -name TCLK_AHB -source [get_ports {tclk}] -combinational -divide_by 1 [get_pins {u_hclk_mux.u_clock_ao/Y}]
set_clock_uncertainty -setup 300.0000 TCLK_AHB
set_clock_uncertainty -hold 8.0000 TCLK_AHB
set_propagated_clock [get_clocks {TCLK_AHB}]
set_input_delay 0.0000 -clock [get_clocks {TCLK_LINE}] -min -add_delay -reference_pin [get_pins {u_line_free/CLK}] [get_ports {scan_in[0]}]
set_input_delay 5000.0000 -clock [get_clocks {TCLK_LINE}] -max -add_delay -reference_pin [get_pins {u_line_free/CLK}] [get_ports {scan_in[0]}]
set_input_delay 0.0000 -clock [get_clocks {TCLK_CLIENT}] -min -add_delay -reference_pin [get_pins {u_client/CLK}] [get_ports {scan_in[1]}]
set_input_delay 5000.0000 -clock [get_clocks {TCLK_CLIENT}] -max -add_delay -reference_pin [get_pins {u_client/CLK}] [get_ports {scan_in[1]}]
set_input_delay 0.0000 -clock [get_clocks {TCLK_AHB}] -min -add_delay -reference_pin [get_pins {u_ahb/CLK}] [get_ports {scan_in[2]}]
set_input_delay 5000.0000 -clock [get_clocks {TCLK_AHB}] -max -add_delay -reference_pin [get_pins {u_ahb/CLK}] [get_ports {scan_in[2]}]
set_output_delay 0.0000 -clock [get_clocks {TCLK_LINE}] -min -add_delay -reference_pin [get_pins {u_line_free/CLK}] [get_ports {scan_out[0]}]
set_output_delay 5000.0000 -clock [get_clocks {TCLK_LINE}] -max -add_delay -reference_pin [get_pins {u_line_free/CLK}] [get_ports {scan_out[0]}]
set_output_delay 0.0000 -clock [get_clocks {TCLK_CLIENT}] -min -add_delay -reference_pin [get_pins {u_client/CLK}] [get_ports {scan_out[1]}]
set_output_delay 5000.0000 -clock [get_clocks {TCLK_CLIENT}] -max -add_delay -reference_pin [get_pins {u_client/CLK}] [get_ports {scan_out[1]}]
set_output_delay 0.0000 -clock [get_clocks {TCLK_AHB}] -min -add_delay -reference_pin [get_pins {u_ahb/CLK}] [get_ports {scan_out[2]}]
set_output_delay 5000.0000 -clock [get_clocks {TCLK_AHB}] -max -add_delay -reference_pin [get_pins {u_ahb/CLK}] [get_ports {scan_out[2]}]

# Clock-domain crossings
# Every path between two clocks ends in a synchroniser first stage, or in a
# register that takes held data once a synchronised handshake or Gray pointer
# allows it. Each such path is bounded by the shorter of the two periods, which
# keeps the bits of a Gray pointer within one source cycle of each other, and
# hold is cut because the clocks have no phase relation.
#
# Clocks that the including constraints name as exclusive pairs never meet on
# one path and get no bound: a bound outranks the clock groups, and run r15's
# flow timed paths that can't exist, such as LCLK_A into a scan port budgeted
# against LCLK_B (required time 141 ps).
set_max_delay -ignore_clock_latency\
    -from [get_clocks {TCLK}]\
    -to [get_clocks {TCLK_LINE}] 10000.0000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {TCLK}]\
    -to [get_clocks {TCLK_CLIENT}] 10000.0000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {TCLK}]\
    -to [get_clocks {TCLK_AHB}] 10000.0000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {TCLK_LINE}]\
    -to [get_clocks {TCLK}] 10000.0000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {TCLK_LINE}]\
    -to [get_clocks {TCLK_CLIENT}] 10000.0000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {TCLK_LINE}]\
    -to [get_clocks {TCLK_AHB}] 10000.0000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {TCLK_CLIENT}]\
    -to [get_clocks {TCLK}] 10000.0000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {TCLK_CLIENT}]\
    -to [get_clocks {TCLK_LINE}] 10000.0000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {TCLK_CLIENT}]\
    -to [get_clocks {TCLK_AHB}] 10000.0000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {TCLK_AHB}]\
    -to [get_clocks {TCLK}] 10000.0000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {TCLK_AHB}]\
    -to [get_clocks {TCLK_LINE}] 10000.0000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {TCLK_AHB}]\
    -to [get_clocks {TCLK_CLIENT}] 10000.0000

# Test control
# test_mode and scan_en are static in functional use and change only between
# TCLK edges in test, so they are bounded by half a TCLK period and cut for hold.
set_max_delay -ignore_clock_latency\
    -from [list [get_ports {scan_en}]\
           [get_ports {test_mode}]] 5000.0000

# Resets
# The resets are asserted asynchronously and only reach the reset
# synchronisers, whose release takes three cycles of their own clock. Their
# paths are bounded by one period of the domain clock and cut for removal.
set_max_delay -ignore_clock_latency\
    -from [list [get_ports {hrst_n}]\
           [get_ports {lrst_n}]\
           [get_ports {srst_n}]] 10000.0000

# Clock-domain crossings
# Every path between two clocks ends in a synchroniser first stage, or in a
# register that takes held data once a synchronised handshake or Gray pointer
# allows it. Each such path is bounded by the shorter of the two periods, which
# keeps the bits of a Gray pointer within one source cycle of each other, and
# hold is cut because the clocks have no phase relation.
#
# Clocks that the including constraints name as exclusive pairs never meet on
# one path and get no bound: a bound outranks the clock groups, and run r15's
# flow timed paths that can't exist, such as LCLK_A into a scan port budgeted
# against LCLK_B (required time 141 ps).
set_false_path -hold\
    -from [get_clocks {TCLK}]\
    -to [list [get_clocks {TCLK_AHB}]\
           [get_clocks {TCLK_CLIENT}]\
           [get_clocks {TCLK_LINE}]]
set_false_path -hold\
    -from [get_clocks {TCLK_LINE}]\
    -to [list [get_clocks {TCLK}]\
           [get_clocks {TCLK_AHB}]\
           [get_clocks {TCLK_CLIENT}]]
set_false_path -hold\
    -from [get_clocks {TCLK_CLIENT}]\
    -to [list [get_clocks {TCLK}]\
           [get_clocks {TCLK_AHB}]\
           [get_clocks {TCLK_LINE}]]
set_false_path -hold\
    -from [get_clocks {TCLK_AHB}]\
    -to [list [get_clocks {TCLK}]\
           [get_clocks {TCLK_CLIENT}]\
           [get_clocks {TCLK_LINE}]]

# Resets
# The resets are asserted asynchronously and only reach the reset
# synchronisers, whose release takes three cycles of their own clock. Their
# paths are bounded by one period of the domain clock and cut for removal.
# Test control
# test_mode and scan_en are static in functional use and change only between
# TCLK edges in test, so they are bounded by half a TCLK period and cut for hold.
set_false_path -hold\
    -from [list [get_ports {hrst_n}]\
           [get_ports {lrst_n}]\
           [get_ports {scan_en}]\
           [get_ports {srst_n}]\
           [get_ports {test_mode}]]

set_load -pin_load 5.0000 [get_ports {scan_out[2]}]
set_load -pin_load 5.0000 [get_ports {scan_out[1]}]
set_load -pin_load 5.0000 [get_ports {scan_out[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hclk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hrst_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lclk_a}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lclk_b}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lrst_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_en}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {sclk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {srst_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tclk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {test_mode}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[0]}]

# Test control
# Shift holds test_mode and scan_en high. test_mode turns every test clock mux
# and the line clock switch to tclk and holds the reset synchronisers' outputs
# off, and scan_en selects the scan input of every scan flop and opens every
# clock gate.
set_case_analysis 1 [get_ports {scan_en}]
set_case_analysis 1 [get_ports {test_mode}]

# On-chip variation
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500

# The register files have a typical view only, so they take twice the derate
# of the cells to stand in for the slow and fast corners they lack.
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeregfile_32x46/fakeregfile_32x46}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeregfile_32x46/fakeregfile_32x46}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeregfile_128x64/fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeregfile_128x64/fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeregfile_32x46/fakeregfile_32x46}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeregfile_32x46/fakeregfile_32x46}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeregfile_128x64/fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeregfile_128x64/fakeregfile_128x64}]

# End of the constraints, 76 statements
