# Obstructions before the final DEF

# The stock final report deletes every obstruction before it writes the DEF,
# and stops (ODB-1111) on those that OpenROAD marks as its own. They are
# released here so that the deletion goes through.
set released 0
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[$obstruction isSystemReserved]} {
    $obstruction setIsSystemReserved 0
    incr released
  }
}
puts "Released $released system obstructions"
