source $::env(VEU_FLOORPLAN_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FENCE MEMBERS
# The registers and clock gates of the host link and the completion unit, found by their
# instance paths, and the gates up to four levels back whose loads all lie in the fence.
# The fence keeps every other cell out, so the ingress side of the host link is held too.
proc sequential { master } {
  return [expr { [$master isBlock] || [regexp {^(SDF|DFF|ICG|TIE)} [$master getName]] }]
}

proc loads_inside { inst members } {
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" } {
      continue
    }
    if { [$net getBTermCount] > 0 } {
      return 0
    }
    foreach load [$net getITerms] {
      if { [$load isInputSignal] && ![dict exists $members [[$load getInst] getName]] } {
        return 0
      }
    }
  }
  return 1
}

set members [dict create]
foreach inst [$block getInsts] {
  if { ![sequential [$inst getMaster]] || [[$inst getMaster] isBlock] } {
    continue
  }
  foreach unit $veu_host_units {
    if { [string first "$unit." [$inst getName]] == 0 } {
      dict set members [$inst getName] $inst
      break
    }
  }
}
set registers [dict size $members]

set frontier [dict values $members]
for { set level 0 } { $level < 4 } { incr level } {
  set next {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
        continue
      }
      set driver [[$iterm getNet] getFirstOutput]
      if { $driver == "NULL" } {
        continue
      }
      set gate [$driver getInst]
      if { [dict exists $members [$gate getName]] || [sequential [$gate getMaster]] } {
        continue
      }
      if { [loads_inside $gate $members] } {
        dict set members [$gate getName] $gate
        lappend next $gate
      }
    }
  }
  set frontier $next
}

# REGION
lassign $veu_host_fence x1 y1 x2 y2
set region [odb::dbRegion_create $block host_fence]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }] \
  [expr { round($x2 * $dbu) }] [expr { round($y2 * $dbu) }]
set group [odb::dbGroup_create $region host_units]
set area 0.0
dict for {name inst} $members {
  $group addInst $inst
  set master [$inst getMaster]
  set area [expr { $area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
}
set fence_area [expr { ($x2 - $x1) * ($y2 - $y1) }]
puts [format "Host fence %.2f x %.2f um: %d registers and %d gates, %.1f um2 (%.1f%% of the fence)" \
  [expr { $x2 - $x1 }] [expr { $y2 - $y1 }] $registers [expr { [dict size $members] - $registers }] \
  $area [expr { 100.0 * $area / $fence_area }]]
