# PORT REGISTER CLOCKS
# The hq_clk registers lie on both sides of the program store, and the tree reaches the port
# registers west of it about 80 ps before those east of it (run r13, after the tree). Each
# leaf whose port registers arrive early gets one more delay buffer at its input a round,
# until the mean of every leaf is within the window below the latest port register.
source flow/scripts/port_registers.tcl
set block [ord::get_db_block]
set ::port_registers [port_registers]
set window 25.0
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

proc port_leaves { clock_name } {
  set block [ord::get_db_block]
  set leaves [dict create]
  dict for {name unused} $::port_registers {
    set inst [$block findInst $name]
    set pin [get_pins -quiet $name/CLK]
    if { [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]] || $pin eq "" } {
      continue
    }
    if { [lsearch [lmap clock [get_property $pin clocks] { get_name $clock }] $clock_name] < 0 } {
      continue
    }
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [get_property $pin arrival_max_rise]
  }
  return $leaves
}

set delay_buffers 0
foreach clock_name [lmap clock [all_clocks] { get_name $clock }] {
  for { set round 0 } { $round < 8 } { incr round } {
    set leaves [port_leaves $clock_name]
    if { [dict size $leaves] == 0 } {
      break
    }
    set latest [tcl::mathfunc::max {*}[concat {*}[dict values $leaves]]]

    set early {}
    dict for {name values} $leaves {
      set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
      set driver [[$block findNet $name] getFirstOutput]
      if { $mean < $latest - $window && $driver != "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
        lappend early [$driver getInst]
      }
    }
    if { [llength $early] == 0 } {
      break
    }

    foreach leaf_buffer $early {
      set input [$leaf_buffer findITerm A]
      set buffer [odb::dbInst_create $block $delay_master "port_clock_delay_buffer_$delay_buffers"]
      set net [odb::dbNet_create $block "port_clock_delay_$delay_buffers"]
      $net setSigType CLOCK
      [$buffer findITerm A] connect [$input getNet]
      [$buffer findITerm Y] connect $net
      $input disconnect
      $input connect $net
      $buffer setLocation {*}[$leaf_buffer getLocation]
      $buffer setPlacementStatus PLACED
      incr delay_buffers
    }
    estimate_parasitics -placement
    puts "$clock_name round $round: [llength $early] early leaves of [dict size $leaves] delayed, latest port register at [format %.1f $latest] ps"
  }
}
puts "Port clock delay buffers: $delay_buffers"
