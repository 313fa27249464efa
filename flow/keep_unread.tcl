# ====================================================================
# keep_unread.tcl  Registers kept from the dead-logic pass
# ====================================================================

# The SRAM observation registers have no reader until the chains are
# stitched, so the floorplan's dead-logic pass would remove them with
# their trees. They stay dont_touch until the scan swap makes them anew.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach pattern $::env(KEEP_UNREAD) {
    if {[string match $pattern [$inst getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
if {$kept == 0} {
  utl::error FLW 540 "No register matches KEEP_UNREAD ($::env(KEEP_UNREAD))."
}
utl::info FLW 541 "Kept $kept unread registers through the dead-logic pass."
