# NOTCH OBSTRUCTIONS
# The database reserves every layer over the notch, outside the L-shaped die, with system
# obstructions. The flow's final step deletes all routing obstructions before it writes the DEF
# for the GDS, and stopped on these (ODB-1111), so they are released first. The final database
# is written before the deletion and keeps them.
set released 0
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[$obstruction isSystemReserved]} {
    $obstruction setIsSystemReserved 0
    incr released
  }
}
utl::info FLW 970 "Released $released system obstructions for the final DEF."
