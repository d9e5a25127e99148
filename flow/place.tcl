# ------------------------------------------------------------------------------
# place.tcl  Release of the downlink bus stages after global placement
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
