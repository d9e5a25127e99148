# ------------------------------------------------------------------------------
# place.tcl  Bus stages released and scan stitched after placement
# ------------------------------------------------------------------------------

# The bus registers were held FIRM so that global placement built the bus
# around them. They become movable again here, so that resizing and
# legalization treat them like any other cell.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
utl::info FLW 931 "Released $released bus registers."

# Chains are stitched by location once the cells have places and before
# repair, so that the scan nets are buffered with the rest, and the database
# of global placement already holds them.
source [file join [file dirname [info script]] scan_stitch.tcl]
