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

# CLOCK LEAVES TO SPLIT
# A few leaf nets of the thread-context gates reach scan flops spread along the sequencer,
# and their far register pins see more than 60 ps of clock slew at TT (62 ps at SS here).
# Each such leaf gets a second buffer beside its far registers, fed from the same net as
# the first. Buffer inputs on the trunk are left alone, since moving them shifts whole
# branches.
set block [ord::get_db_block]
set slew_limit 62.0
set far_sinks [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { ![regexp {^(SDF|DFF|ICG)} [[[$iterm getInst] getMaster] getName]] } {
      continue
    }
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if { $pin ne "" && [get_property $pin slew_max] > $slew_limit } {
      dict lappend far_sinks [$net getName] $iterm
    }
  }
}

# SETUP
# LVT cells on failing setup paths swap to their SLVT twins. A twin has the same footprint
# and pins, so the routed wires stay as they are. The swap runs again after the repairs,
# whose buffers can add delay to a path.
proc swap_to_slvt {} {
  set swapped 0
  for { set round 0 } { $round < 10 && [worst_slack -max] < 0 } { incr round } {
    set candidates [dict create]
    foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
      foreach point [get_property $path_end points] {
        set cell [get_cells -of_objects [get_property $point pin]]
        set master [get_property $cell ref_name]
        if { [regexp {^(SDF|DFF|ICG|DLL)} $master] || ![string match *_ASAP7_75t_L $master] } {
          continue
        }
        set twin [get_lib_cells -quiet */[string range $master 0 end-1]SL]
        if { $twin ne "" } {
          dict set candidates [get_full_name $cell] [lindex $twin 0]
        }
      }
    }
    if { [dict size $candidates] == 0 } {
      break
    }
    dict for {name twin} $candidates {
      replace_cell [get_cells $name] $twin
      incr swapped
    }
  }
  return $swapped
}

set setup_before [worst_slack -max]
set swapped [swap_to_slvt]
puts "ECO: $swapped cells swapped to SLVT on setup paths, worst setup slack $setup_before ps before and [worst_slack -max] ps after"

# DATA NETS OVER THE SLEW LIMIT
# Repair works from estimates for the nets it changes and cannot see the routed wires, so
# pins over the slew limit are read here from the extracted wires, and the far ones move to
# a buffer of their own. On run r16 one BUFx10 net of 56 loads had 70 ps at its driver and
# 342 ps at its far pins, which repair_design, on its own estimate, did not see.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slow_sinks [dict create]
foreach line [split $slew_report "\n"] {
  if { ![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name] } {
    continue
  }
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set net [$iterm getNet]
  if { [$iterm isInputSignal] && [$net getSigType] ne "CLOCK" } {
    dict lappend slow_sinks [$net getName] $iterm
  }
}

# WORK LEFT BY THE FLOW
set slew_misses [sta::max_slew_violation_count]
set capacitance_misses [sta::max_capacitance_violation_count]
set fanout_misses [sta::max_fanout_violation_count]
set hold_slack [worst_slack -min]
puts "ECO: $slew_misses slew, $capacitance_misses capacitance and $fanout_misses fanout misses,\
  [dict size $far_sinks] clock leaves over $slew_limit ps, worst hold slack $hold_slack ps"

# When nothing else is left the routed wires pass through unchanged, so that with no swap
# either the final report and the GDS of this variant equal those of the flow.
if { $slew_misses + $capacitance_misses + $fanout_misses + [dict size $far_sinks] == 0 && $hold_slack >= 0 } {
  puts "ECO: nothing to route again ($swapped cells swapped)"
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}

# DATABASE BEFORE REPAIR
proc placement_of { inst } {
  return [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

proc pins_of { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

remove_fillers
set placement_before [dict create]
foreach inst [$block getInsts] {
  dict set placement_before [$inst getName] [placement_of $inst]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set pins_before [$net getName] [pins_of $net]
  }
}

# SLEW, CAPACITANCE AND FANOUT
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_design -verbose

# SINK SPLIT
# The far sinks of a net move to a new buffer placed at their centre, fed from the given net.
proc split_sinks { sinks feed master name sig_type } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master "${name}_buffer"]
  set net [odb::dbNet_create $block $name]
  $net setSigType $sig_type
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  set x 0
  set y 0
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
    lassign [[$iterm getInst] getLocation] u v
    incr x $u
    incr y $v
  }
  $buffer setLocation [expr { $x / [llength $sinks] }] [expr { $y / [llength $sinks] }]
  $buffer setPlacementStatus PLACED
}

# CLOCK LEAF SPLIT
set index 0
dict for {name sinks} $far_sinks {
  set driver [[[$block findNet $name] getFirstOutput] getInst]
  split_sinks $sinks [[$driver findITerm A] getNet] [$driver getMaster] "clock_split_$index" CLOCK
  puts "ECO: $name gives [llength $sinks] sinks over $slew_limit ps to clock_split_${index}_buffer"
  incr index
}

# DATA NET SPLIT
set index 0
set split_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
dict for {name sinks} $slow_sinks {
  split_sinks $sinks [$block findNet $name] $split_master "slew_split_$index" SIGNAL
  puts "ECO: $name gives [llength $sinks] sinks over the slew limit to slew_split_${index}_buffer"
  incr index
}
global_connect

# HOLD
# The moved sinks see their clock a little earlier, so hold is repaired again.
repair_timing -hold -hold_margin 0 -verbose

# SETUP AFTER REPAIR
# Changed nets have no parasitics here, only their pins, as in the repair itself.
set setup_before [worst_slack -max]
set swapped_after [swap_to_slvt]
incr swapped $swapped_after
puts "ECO: $swapped_after more cells swapped to SLVT after repair, worst setup slack $setup_before ps before and [worst_slack -max] ps after"

# LEGALIZATION
# Cells that the repair left alone are locked, so that only new and resized cells move and
# the routed neighbourhood keeps its wires.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $placement_before $name]
       && [dict get $placement_before $name] eq [placement_of $inst] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min

# CHANGES
# Every net of a new, moved or resized cell, and every net whose pins changed, loses its
# wires and is routed again.
set touched [dict create]
set added [dict create]
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { ![dict exists $placement_before $name] } {
    dict incr added $master
  } elseif { [regsub {_ASAP7_75t_S?L$} [lindex [dict get $placement_before $name] 2] ""] ne [regsub {_ASAP7_75t_S?L$} $master ""] } {
    incr resized
  } elseif { [lindex [dict get $placement_before $name] 2] ne $master } {
    # A swap to the SLVT twin keeps the footprint, pins and wires.
    continue
  } elseif { [dict get $placement_before $name] ne [placement_of $inst] } {
    incr moved
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if { ![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [pins_of $net]) } {
    dict set touched $name $net
  }
}
set removed 0
dict for {name placement} $placement_before {
  if { [$block findInst $name] == "NULL" } {
    incr removed
  }
}

set report [open $::env(REPORTS_DIR)/eco_changes.rpt w]
dict for {master count} $added {
  puts $report "added $master $count"
}
puts $report "swapped_to_slvt $swapped"
puts $report "resized $resized"
puts $report "moved $moved"
puts $report "removed $removed"
puts $report "nets_rerouted [dict size $touched]"
close $report
puts "ECO: added [tcl::mathop::+ 0 {*}[dict values $added]] cells ($added), resized $resized,\
  moved $moved, removed $removed; [dict size $touched] nets to route again"

dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}

# GLOBAL ROUTING
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Read back from the database, the old wires of clock nets with a non-default rule break
# that rule's double spacing to the supply rails at their pins, which the router cannot
# clear and keeps ripping up neighbours for (1,220 markers on the unchanged block of run
# r06). Nets that keep their wires drop the rule, which served only their first route.
set rules_dropped 0
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] != "NULL" && ![dict exists $touched [$net getName]] } {
    $net setNonDefaultRule NULL
    incr rules_dropped
  }
}
puts "ECO: $rules_dropped untouched nets drop their non-default rule"

orfs_write_db $::env(RESULTS_DIR)/6_0_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_0_eco.sdc
