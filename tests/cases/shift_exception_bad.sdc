# Two domain clocks below their muxes, as in scan shift
create_clock -name TCLK -period 10000 [get_ports tclk]
create_generated_clock -name TCLK_LINE -source [get_ports tclk] -combinational [get_pins u_line_clock_ao/Y]
create_generated_clock -name TCLK_CLIENT -source [get_ports tclk] -combinational [get_pins u_client_clock_ao/Y]
