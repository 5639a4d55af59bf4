source $::env(VEU_FLOORPLAN_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FENCE MEMBERS
# Every register and clock gate on hq_clk, found from the clock port through the clock
# gates, and the gates up to four levels back whose loads all lie in the fence. With the
# whole hq_clk domain west of the program store, its tree reaches every port register from
# the west.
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
set nets [list [[$block findBTerm hq_clk] getNet]]
while { [llength $nets] } {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { ![$iterm isInputSignal] || [$master isBlock] || ![sequential $master] } {
      continue
    }
    dict set members [$inst getName] $inst
    if { [string match ICG* [$master getName]] } {
      lappend nets [[$inst findITerm GCLK] getNet]
    }
  }
}
set registers [dict size $members]

set frontier [dict values $members]
for { set level 0 } { $level < 4 } { incr level } {
  set next {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" || [[$iterm getNet] getSigType] eq "CLOCK" } {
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
puts [format "Host fence %.2f x %.2f um: %d registers and clock gates on hq_clk and %d gates, %.1f um2 (%.1f%% of the fence)" \
  [expr { $x2 - $x1 }] [expr { $y2 - $y1 }] $registers [expr { [dict size $members] - $registers }] \
  $area [expr { 100.0 * $area / $fence_area }]]
