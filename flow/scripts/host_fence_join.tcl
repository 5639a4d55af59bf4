# Cells that the flow adds inside the host fence after global placement (repair buffers,
# spare cells) join its group, or the legalizer would push them out of the band.
set block [ord::get_db_block]
set group [$block findGroup host_units]
if { $group != "NULL" } {
  set box [lindex [[$group getRegion] getBoundaries] 0]
  set joined 0
  foreach inst [$block getInsts] {
    if { [$inst getGroup] != "NULL" || [[$inst getMaster] isBlock]
         || [$inst getPlacementStatus] in {NONE UNPLACED FIRM LOCKED COVER} } {
      continue
    }
    set cell [$inst getBBox]
    set x [expr { ([$cell xMin] + [$cell xMax]) / 2 }]
    set y [expr { ([$cell yMin] + [$cell yMax]) / 2 }]
    if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } {
      $group addInst $inst
      incr joined
    }
  }
  puts "Host fence: $joined cells inside it joined its group"
}
