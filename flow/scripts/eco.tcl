source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/6_final.odb ../base/6_final.sdc

# CONSTRAINTS AND PARASITICS
# Repair works from the routed wires that the final report extracted. Nets that the
# repair changes fall back to estimates until they are routed again.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/../base/6_final.spef
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# SLEW REPAIR
# The routed scan-enable tree leaves long wires to some scan flops. Setup and hold met at
# sign-off, so only slew, capacitance and fanout are repaired here.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_design -verbose

# CLOCK LEAF SPLIT
# A few leaf nets of the thread-context gates reach scan flops spread along the sequencer,
# and their far register pins see more than 60 ps of clock slew at TT (62 ps at SS here).
# Each such leaf gets a second buffer beside its far registers, fed from the same net as
# the first. Buffer inputs on the trunk are left alone, since moving them shifts whole
# branches.
set slew_limit 62.0
set split_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  set far {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { ![regexp {^(SDF|DFF|ICG)} [[[$iterm getInst] getMaster] getName]] } {
      continue
    }
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if { $pin ne "" && [get_property $pin slew_max] > $slew_limit } {
      lappend far $iterm
    }
  }
  if { [llength $far] == 0 } {
    continue
  }
  set x 0
  set y 0
  foreach iterm $far {
    lassign [[$iterm getInst] getLocation] u v
    incr x $u
    incr y $v
  }
  set index [expr { [llength $split_nets] / 3 }]
  set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] "clock_split_buffer_$index"]
  set leaf [odb::dbNet_create $block "clock_split_$index"]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect [[[$driver getInst] findITerm A] getNet]
  [$buffer findITerm Y] connect $leaf
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $leaf
  }
  $buffer setLocation [expr { $x / [llength $far] }] [expr { $y / [llength $far] }]
  $buffer setPlacementStatus PLACED
  lappend split_nets $net $leaf [[[$driver getInst] findITerm A] getNet]
  puts "ECO: [$net getName] gives [llength $far] sinks over $slew_limit ps to clock_split_buffer_$index"
}
global_connect

# The moved sinks see their clock a little earlier, so hold is repaired again.
repair_timing -hold -hold_margin 0 -verbose

detailed_placement
check_placement -verbose
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min

# ROUTING
# A net keeps its old wires unless they are removed, so every net of a new, moved or
# resized cell is routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if { [dict exists $before $name] && [dict get $before $name] eq $now } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
foreach net $split_nets {
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets to route again"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter 64 -verbose 1

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
