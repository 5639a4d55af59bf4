source $::env(VEU_FLOORPLAN_TCL)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# GROUP CONTENTS
# Inputs are tied low. A flop's clock stays on the core clock, since the timer counts a
# flop with a tied clock as unclocked. The kit has no 2:1 multiplexer cell. AO22 with one of the group's inverters on the
# select makes one, so the group carries an AO22 in its place.
set spare_kinds {
  inverter INVx2_ASAP7_75t_L 2
  nand NAND2x1_ASAP7_75t_L 2
  nor NOR2x1_ASAP7_75t_L 2
  andor AO22x1_ASAP7_75t_L 1
  buffer BUFx2_ASAP7_75t_L 2
  flop SDFHx1_ASAP7_75t_L 2
}

# The tie-low cell is the one that synthesis used for a logical 0.
set tie_master ""
foreach inst [$block getInsts] {
  if { [string match TIELO* [[$inst getMaster] getName]] } {
    set tie_master [$inst getMaster]
    break
  }
}
if { $tie_master eq "" } {
  set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
}

# The core clock's net, behind the port buffer if there is one.
set clock_net [[$block findBTerm clk] getNet]
set clock_loads {}
foreach iterm [$clock_net getITerms] {
  if { [$iterm isInputSignal] } {
    lappend clock_loads $iterm
  }
}
if { [llength $clock_loads] == 1 && [string match BUF* [[[[lindex $clock_loads 0] getInst] getMaster] getName]] } {
  set clock_net [[[[lindex $clock_loads 0] getInst] getFirstOutput] getNet]
}

set group_cells 1
set group_width [$tie_master getWidth]
foreach {kind name count} $spare_kinds {
  set master [$db findMaster $name]
  if { $master == "NULL" } {
    error "spare_cells: no master $name"
  }
  incr group_cells $count
  incr group_width [expr { $count * [$master getWidth] }]
}

# SIZING
# Each band gets one group for every 1% of its logic cells that a group's cells make up,
# rounded up to whole rows of its grid. Columns are about 10 um apart.
set share 0.01
set column_pitch [expr { 10.0 * $dbu }]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc band_cells { block x_low x_high } {
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master getType] ne "CORE" } {
      continue
    }
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    if { $x >= $x_low && $x < $x_high } {
      incr count
    }
  }
  return $count
}

# Macro halos and channel blockages, which no group may sit in.
set obstacles {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    set halo [expr { round(2.0 * $dbu) }]
    lappend obstacles [list [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
      [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc blocked { x_low x_high y obstacles row_height } {
  foreach box $obstacles {
    lassign $box u1 v1 u2 v2
    if { $x_low < $u2 && $x_high > $u1 && $y < $v2 && $y + $row_height > $v1 } {
      return 1
    }
  }
  return 0
}

# Free stretches of the band's height, walked south to north.
proc free_stretches { x_low x_high y_low y_high obstacles row_height } {
  set stretches {}
  set start ""
  for { set y $y_low } { $y + $row_height <= $y_high } { incr y $row_height } {
    if { [blocked $x_low $x_high $y $obstacles $row_height] } {
      if { $start ne "" } {
        lappend stretches [list $start $y]
        set start ""
      }
    } elseif { $start eq "" } {
      set start $y
    }
  }
  if { $start ne "" } {
    lappend stretches [list $start $y]
  }
  return $stretches
}

# PLACEMENT
set core [$block getCoreArea]
set spares {}
set tie_nets {}
set total_groups 0
set total_cells 0
set summary {}
foreach band $veu_bands {
  set name [dict get $band band]
  lassign [dict get $band x] x_low x_high
  set x_low [expr { round($x_low * $dbu) }]
  set x_high [expr { round($x_high * $dbu) }]

  set logic [band_cells $block $x_low $x_high]
  set wanted [expr { int(ceil($share * $logic / $group_cells)) }]
  set columns [expr { max(1, int(round(($x_high - $x_low) / $column_pitch))) }]
  set rows [expr { max(1, int(ceil(double($wanted) / $columns))) }]

  # Rows of the grid are spread evenly over the free stretches of the band.
  set stretches [free_stretches $x_low $x_high [$core yMin] [$core yMax] $obstacles $row_height]
  set free_height 0
  foreach stretch $stretches {
    incr free_height [expr { [lindex $stretch 1] - [lindex $stretch 0] }]
  }
  if { $free_height == 0 } {
    error "spare_cells: band $name has no free row"
  }
  set column_width [expr { double($x_high - $x_low) / $columns }]
  set groups 0
  for { set row 0 } { $row < $rows } { incr row } {
    set offset [expr { ($row + 0.5) * $free_height / $rows }]
    foreach stretch $stretches {
      lassign $stretch low high
      if { $offset < $high - $low } {
        break
      }
      set offset [expr { $offset - ($high - $low) }]
    }
    set y [expr { $low + int($offset / $row_height) * $row_height }]

    for { set column 0 } { $column < $columns } { incr column } {
      set x [expr { round($x_low + ($column + 0.5) * $column_width - $group_width / 2.0) }]
      set x [expr { max($x_low, min($x, $x_high - $group_width)) }]
      set prefix "spare_${name}_${row}_${column}"

      set tie [odb::dbInst_create $block $tie_master "${prefix}_tie"]
      set tie_net [odb::dbNet_create $block "${prefix}_low"]
      [$tie getFirstOutput] connect $tie_net
      set cells [list $tie]
      foreach {kind master_name count} $spare_kinds {
        for { set index 0 } { $index < $count } { incr index } {
          set inst [odb::dbInst_create $block [$db findMaster $master_name] "${prefix}_${kind}_$index"]
          foreach iterm [$inst getITerms] {
            if { [[$iterm getMTerm] getName] eq "CLK" } {
              $iterm connect $clock_net
            } elseif { [$iterm isInputSignal] } {
              $iterm connect $tie_net
            }
          }
          lappend cells $inst
        }
      }

      foreach inst $cells {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [[$inst getMaster] getWidth]
      }
      lappend spares {*}$cells
      lappend tie_nets $tie_net
      incr groups
    }
  }
  incr total_groups $groups
  incr total_cells [expr { $groups * $group_cells }]
  lappend summary [format "  %-10s %6d logic cells, %3d groups (%d x %d), %4d spare cells" \
    $name $logic $groups $rows $columns [expr { $groups * $group_cells }]]
}
# PROTECTION
# Supplies are joined first, because global_connect skips dont_touch cells.
global_connect
foreach inst $spares {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

puts "Spare cells: $total_groups groups of $group_cells cells, $total_cells in all"
puts [join $summary "\n"]
