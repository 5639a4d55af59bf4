set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable == "NULL" } {
  error "scan_swap: port scan_en has no net"
}

# FLOPS TO SWAP
set flops {}
set unscanned {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^DFF([HL])Q(N?)x(\d+)_ASAP7_75t_(\w+)$} $master -> edge inverted size vt] } {
    lappend flops [list $inst SDF${edge}x${size}_ASAP7_75t_$vt [expr { $inverted eq "" }] $vt]
  } elseif { [regexp {^(DFF|DHL|DLL)} $master] } {
    lappend unscanned "[$inst getName] ($master)"
  }
}

# SWAP
# The scan flop keeps the register's name and its D, CLK and QN nets. SDFH has only QN, and
# QN = !D in functional mode exactly as on DFFHQN; a flop with a true Q output gets an
# inverter behind QN.
set swapped 0
set inverted_outputs 0
foreach flop $flops {
  lassign $flop inst scan_name true_output vt
  set scan_master [$db findMaster $scan_name]
  if { $scan_master == "NULL" } {
    lappend unscanned "[$inst getName] (no $scan_name)"
    continue
  }

  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $scan_master $name]
  [$scan findITerm D] connect [dict get $nets D]
  [$scan findITerm CLK] connect [dict get $nets CLK]
  [$scan findITerm SE] connect $scan_enable

  if { $true_output } {
    set output [dict get $nets Q]
    if { $output == "NULL" } {
      incr swapped
      continue
    }
    set inverted [odb::dbNet_create $block "${name}_qn"]
    [$scan findITerm QN] connect $inverted
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] "${name}_q_inverter"]
    [$inverter findITerm A] connect $inverted
    [$inverter findITerm Y] connect $output
    incr inverted_outputs
  } elseif { [dict get $nets QN] != "NULL" } {
    [$scan findITerm QN] connect [dict get $nets QN]
  }
  incr swapped
}

puts "Scan swap: $swapped flops now scan flops, $inverted_outputs with an output inverter"
if { [llength $unscanned] } {
  puts "Scan swap: [llength $unscanned] sequential cells have no scan twin and stay out of the chains:"
  foreach line $unscanned {
    puts "  $line"
  }
}
