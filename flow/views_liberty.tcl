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
source constraints/jabiru_gmp_views.tcl

write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name jabiru_gmp $::env(VIEWS_OUTPUT)
