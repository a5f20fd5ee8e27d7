# Timing model of the block in one mode at one corner

# Output-port timing groups in the kit's Liberty
suppress_message STA 1212

foreach library $::env(VIEWS_LIBERTY) {
  read_liberty $library
}
read_db $::env(VIEWS_DATABASE)
read_spef $::env(VIEWS_SPEF)

set ::clock_tree_built 1
set views_mode $::env(VIEWS_MODE)

# Shift domain clocks
# write_timing_model relates a check or an output arc only to a clock defined
# on a port and drops the others without a message. The shift constraints put
# TCLK_LINE, TCLK_CLIENT and TCLK_AHB on the test clock mux outputs, so the
# model leaves them out and lets TCLK, which reaches the same registers
# through the muxes, stand in for each of them.
if {$views_mode eq "scan_shift"} {
  rename create_generated_clock create_generated_clock_skipped
  proc create_generated_clock {args} {}
  foreach name {line_clock client_clock ahb_clock} {
    trace add variable ::$name write [list apply {{variable args} {set $variable TCLK}} ::$name]
  }
}

source constraints/jabiru_gmp_views.tcl

# Shift scan enable
# The shift constraints hold the scan flops' SE pins at 1, which leaves
# scan_en with arcs to the clock gates alone. The model frees those pins and
# drops the hold cut on scan_en, which a Liberty arc can't carry, so that
# scan_en keeps its setup and hold arcs to every scan flop and the chip's own
# constraints decide how to time it.
if {$views_mode eq "scan_shift"} {
  rename create_generated_clock {}
  rename create_generated_clock_skipped create_generated_clock
  unset_case_analysis [get_pins -quiet -hierarchical */SE]
  unset_path_exceptions -hold -from [get_ports scan_en]
}

write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name jabiru_gmp $::env(VIEWS_OUTPUT)
