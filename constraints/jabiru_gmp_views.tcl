# Jabiru-GMP in one mode without the port driving cell, for the timing models

# write_timing_model counts the driving cell of the clock and data inputs into
# every arc, and the top adds its own driver again. set_driving_cell is
# skipped while the mode's constraints are read, and everything else stays.
rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell {args} {}

source constraints/jabiru_gmp_${views_mode}.sdc

rename set_driving_cell {}
rename set_driving_cell_skipped set_driving_cell
