source $::env(VEU_FLOORPLAN_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# INSTANCES BY MASTER
# Paths sort as bank 0 before bank 1 and copy A before copy B, so the n-th instance
# of a master takes the n-th slot of that master in the floorplan.
set instances {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    dict lappend instances [[$inst getMaster] getName] [$inst getName]
  }
}

set slots_by_master {}
foreach slot $veu_slots {
  dict lappend slots_by_master [dict get $slot master] $slot
}

foreach master [dict keys $instances] {
  if { ![dict exists $slots_by_master $master] } {
    error "Macro master $master has no slot in the floorplan."
  }
}

# PLACEMENT
foreach master [dict keys $slots_by_master] {
  set slots [dict get $slots_by_master $master]
  set names {}
  if { [dict exists $instances $master] } {
    set names [lsort -dictionary [dict get $instances $master]]
  }
  if { [llength $names] != [llength $slots] } {
    error "Found [llength $names] instances of $master, the floorplan has [llength $slots] slots."
  }

  foreach name $names slot $slots {
    set inst [$block findInst $name]
    place_macro -macro_name $name \
      -location [list [dict get $slot x] [dict get $slot y]] \
      -orientation [dict get $slot orient] \
      -exact
    set halo [expr { round($veu_halo * $dbu) }]
    odb::dbBox_create $inst $halo $halo $halo $halo
    puts "[format %-20s [dict get $slot slot]] $name at [dict get $slot x] [dict get $slot y] [dict get $slot orient]"
  }
}

# CHANNEL BLOCKAGES
# Soft blockages keep the placer out of gaps that carry routing between macros,
# so that global routing does not overflow at their mouths.
foreach box $veu_blockages {
  lassign $box x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block \
    [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }] \
    [expr { round($x2 * $dbu) }] [expr { round($y2 * $dbu) }]]
  $blockage setSoft
}
