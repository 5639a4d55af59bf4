source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set corner [lindex $::env(CORNERS) 0]
# The final stage reads the wires that the final report extracted.
if { [string match 6_* $::env(REPORT_STAGE)] } {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}

# PORT REGISTERS
source flow/scripts/port_registers.tcl
set block [ord::get_db_block]
set port_registers [port_registers]

# ARRIVALS
# Late arrival at the slow corner and early at the fast one, as the port budgets use them.
set property [expr { $corner eq "fast" ? "arrival_min_rise" : "arrival_max_rise" }]
set arrivals [dict create]
dict for {name unused} $port_registers {
  set inst [$block findInst $name]
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set pin [get_pins -quiet $name/CLK]
  if { $pin eq "" } {
    continue
  }
  # A clock gate that a port enables sits a gate and a subtree ahead of its registers,
  # so it is listed apart and not held to the limit.
  set kind [expr { [string match ICG* [[$inst getMaster] getName]] ? "gates" : "registers" }]
  foreach clock [get_property $pin clocks] {
    dict lappend arrivals "[get_name $clock] $kind" [get_property $pin $property]
  }
}

set limit $::env(PORT_SKEW_LIMIT)
set failed 0
puts [format "%-8s %-10s %-6s %6s %9s %9s %9s %9s" clock sinks corner count min mean max deviation]
foreach key [lsort [dict keys $arrivals]] {
  lassign $key clock kind
  set values [dict get $arrivals $key]
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set deviation [expr { max($high - $mean, $mean - $low) }]
  puts [format "%-8s %-10s %-6s %6d %9.1f %9.1f %9.1f %9.1f" $clock $kind $corner [llength $values] $low $mean $high $deviation]
  if { $kind eq "registers" && $deviation > $limit } {
    puts "FAIL: $clock port registers reach [format %.1f $deviation] ps from their mean at $corner (limit $limit ps)"
    set failed 1
  }
}
if { [dict size $arrivals] == 0 } {
  puts "FAIL: no port registers found"
  set failed 1
}
if { $failed } {
  exit 1
}
puts "PASS: port registers within $limit ps of their mean at $corner"
