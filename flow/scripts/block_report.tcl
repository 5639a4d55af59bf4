source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc

# CELL COUNTS
# Taps, fillers and decaps are physical only and are left out of the Vt mix. Spare cells
# are counted apart from the logic, and in the Vt mix, since they are instances too.
set block [ord::get_db_block]
set counts [dict create LVT 0 SLVT 0 RVT 0 other 0]
set logic 0
set spares 0
set spare_area 0.0
set physical 0
set macros 0
set cell_area 0.0
set macro_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  if { [$master isBlock] } {
    incr macros
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  set name [$master getName]
  if { [regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
    incr physical
    continue
  }
  if { [string match spare* [$inst getName]] } {
    incr spares
    set spare_area [expr { $spare_area + $area }]
  } else {
    incr logic
    set cell_area [expr { $cell_area + $area }]
  }
  if { [regexp {_ASAP7_75t_(SL|L|R)$} $name unused flavour] } {
    set vt [dict get {SL SLVT L LVT R RVT} $flavour]
  } else {
    set vt other
  }
  dict incr counts $vt
}

set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / ($dbu * $dbu) }]
set die [$block getDieArea]
puts [format "die                %.2f x %.2f um" [expr { [$die dx] / double($dbu) }] [expr { [$die dy] / double($dbu) }]]
puts [format "core               %.2f x %.2f um, %.0f um2" [expr { [$core dx] / double($dbu) }] [expr { [$core dy] / double($dbu) }] $core_area]
puts [format "standard cells     %d (%.0f um2), macros %d (%.0f um2), physical-only %d" $logic $cell_area $macros $macro_area $physical]
puts [format "spare cells        %d (%.0f um2)" $spares $spare_area]
puts [format "utilization        %.1f%% of the core (cells and macros), %.1f%% with the spare cells" \
  [expr { 100.0 * ($cell_area + $macro_area) / $core_area }] \
  [expr { 100.0 * ($cell_area + $spare_area + $macro_area) / $core_area }]]

# VT MIX
set limit $::env(SLVT_LIMIT)
set instances [expr { $logic + $spares }]
dict for {vt count} $counts {
  puts [format "%-18s %6d  %5.1f%%" $vt $count [expr { 100.0 * $count / $instances }]]
}
set share [expr { 100.0 * [dict get $counts SLVT] / $instances }]
if { [dict get $counts other] > 0 || $share > $limit } {
  puts [format "FAIL: SLVT %.1f%% of standard cells (limit %s%%), %d cells of unknown flavour" $share $limit [dict get $counts other]]
  exit 1
}
puts [format "PASS: SLVT %.1f%% of standard cells (limit %s%%)" $share $limit]
