set block [ord::get_db_block]

# SPARE FLOPS
foreach name $::spare_flops {
  [$block findInst $name] setDoNotTouch 1
}

# MACRO CLOCK PINS
# Each SRAM takes a clock buffer of its own, fed from the net that drives the nearest leaf
# buffer of the register tree, so it sees about the registers' insertion delay. A macro
# clock pin loads 25 fF, as much as 50 flops: hung on a leaf net directly it slows that
# leaf and every register on it. The walk goes through the tree's buffers only, never
# into a clock gate.
proc tree_leaves { net } {
  set leaves {}
  set nets [list $net]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set has_flops 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [string match BUF* [[$inst getMaster] getName]] } {
        # The tree builder's dummy loads are buffers with nothing on their output.
        set output [[$inst getFirstOutput] getNet]
        if { $output != "NULL" } {
          lappend nets $output
        }
      } elseif { [regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
        set has_flops 1
      }
    }
    if { $has_flops } {
      lappend leaves $net
    }
  }
  return $leaves
}

set macro_pins [dict create]
foreach pin $::macro_clock_pins {
  lassign $pin iterm net_name
  dict lappend macro_pins [[$iterm getInst] getName] [list $iterm $net_name]
}

set index 0
dict for {name pins} $macro_pins {
  lassign [lindex $pins 0] iterm net_name
  set box [$iterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]

  set leaf_buffer ""
  set best_distance 1e18
  foreach leaf [tree_leaves [$block findNet $net_name]] {
    set driver [$leaf getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    lassign [[$driver getInst] getLocation] u v
    set distance [expr { abs($u - $x) + abs($v - $y) }]
    if { $distance < $best_distance } {
      set leaf_buffer [$driver getInst]
      set best_distance $distance
    }
  }

  if { $leaf_buffer eq "" } {
    # No tree was built on this net: the pins go back on it as they were.
    foreach pin $pins {
      [lindex $pin 0] connect [$block findNet [lindex $pin 1]]
    }
    continue
  }

  set feed [[$leaf_buffer getFirstInput] getNet]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "macro_clock_buffer_$index"]
  set net [odb::dbNet_create $block "macro_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach pin $pins {
    [lindex $pin 0] connect $net
  }
  puts "$name: clock from macro_clock_buffer_$index beside [$leaf_buffer getName], on [$feed getName]"
  incr index
}

# TIMING REPAIR
# Port budgets count from the mean arrival of the built tree, so the constraints are read
# again before setup and hold repair.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
source flow/scripts/port_clock_balance.tcl
repair_timing_helper -setup

# The kit's HB delay cells are freed for hold repair alone, where one of them does the work
# of two or three BUFx2. Left free elsewhere, port buffering and slew repair take them for
# plain buffers.
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_dont_use $hold_cells
repair_timing_helper -hold
set_dont_use $hold_cells

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_tns
report_wns
