# Registers one combinational cone away from a transport or host-queue port, found by
# walking the netlist from the ports.
proc sequential { master } {
  return [expr { [$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]] }]
}

proc port_registers {} {
  set block [ord::get_db_block]
  set port_registers [dict create]
  foreach direction {INPUT OUTPUT} {
    set nets {}
    foreach bterm [$block getBTerms] {
      if { [$bterm getIoType] eq $direction && [regexp {^(treq_|trsp_|hq_|cpl_)} [$bterm getName]] } {
        lappend nets [$bterm getNet]
      }
    }
    set seen [dict create]
    while { [llength $nets] } {
      set net [lindex $nets end]
      set nets [lrange $nets 0 end-1]
      if { $net == "NULL" || [dict exists $seen [$net getName]] } {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { $direction eq "INPUT" && ![$iterm isInputSignal] } {
          continue
        }
        if { $direction eq "OUTPUT" && ![$iterm isOutputSignal] } {
          continue
        }
        if { [sequential [$inst getMaster]] } {
          dict set port_registers [$inst getName] 1
          continue
        }
        foreach other [$inst getITerms] {
          if { $direction eq "INPUT" && [$other isOutputSignal] } {
            lappend nets [$other getNet]
          }
          if { $direction eq "OUTPUT" && [$other isInputSignal] } {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  return $port_registers
}
