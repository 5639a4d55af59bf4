source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
source $::env(LAYER_PARASITICS_FILE)

set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
# The committed SDC is read as sign-off reads it, with scan_en or the scan flops held by the mode.
set mode $::env(CHECK_MODE)
set ::env(SCAN_ENABLE_FREE) 0
read_sdc constraints/$mode.sdc

estimate_parasitics -placement

if { ![check_setup -verbose] } {
  lappend failures "check_setup found problems in mode $mode"
}
report_checks -unconstrained -group_path_count 5 -format end

# MACROS
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid || $y % $grid } {
    lappend failures "macro $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    lassign $first name1 x1 y1 x2 y2
    lassign $second name2 u1 v1 u2 v2
    if { [string compare $name1 $name2] < 0 && $x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2 } {
      lappend failures "macros $name1 and $name2 overlap"
    }
  }
}

# SUPPLIES
# Placement adds buffers that the flow joins to the supplies later: apply the stored rules,
# then every supply pin must be on a net.
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
# Cells are not on their rows before detailed placement, so the grid is checked without them.
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net -floorplanning } message] } {
    lappend failures "supply net $net: $message"
  }
}

# LEGALIZED COPY
# Cells overlap the macro halos until they are legalized. The floorplan check and sign-off's
# early run read a legalized copy of the global placement, which puts every cell on a row.
if { $mode eq "func" } {
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  if { [catch { detailed_placement } message] } {
    lappend failures "global placement does not legalize: $message"
  } else {
    write_db $::env(RESULTS_DIR)/3_3_place_gp_legal.odb
  }
}

# VERDICT
foreach failure [lrange $failures 0 49] {
  puts "place check: $failure"
}
if { [llength $failures] } {
  error "place check failed in mode $mode: [llength $failures] problems"
}
puts "place check passed in mode $mode"
