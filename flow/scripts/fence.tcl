# Repair and tree buffers join no group. Those left inside the fence join u_eq, so that
# legalization does not have to carry them out of it.
proc join_fence {block} {
  set region [lindex [$block getRegions] 0]
  set fence [lindex [$region getBoundaries] 0]
  set group [lindex [$region getGroups] 0]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax] \
        && [$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax]} {
      $group addInst $inst
      incr joined
    }
  }
  puts "Cells joining the u_eq fence: $joined"
}
