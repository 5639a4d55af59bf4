source $::env(VEU_FLOORPLAN_TCL)

# PIN REGIONS
# Every port must fall in exactly one region; place_pins then orders the pins
# inside each region by the placed cells.
set constrained {}
foreach region $veu_pin_regions {
  set names {}
  foreach pattern [dict get $region pins] {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if { [llength $names] == 0 } {
    error "Pin region [dict get $region pins] matches no port."
  }
  foreach name $names {
    if { [dict exists $constrained $name] } {
      error "Port $name is in two pin regions."
    }
    dict set constrained $name [dict get $region edge]
  }
  set_io_pin_constraint -pin_names $names \
    -region [dict get $region edge]:[dict get $region from]-[dict get $region to]
  puts "[format %-6s [dict get $region edge]] [dict get $region from]-[dict get $region to] um: [llength $names] pins"
}

set free {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { ![dict exists $constrained [$bterm getName]] } {
    lappend free [$bterm getName]
  }
}
if { [llength $free] > 0 } {
  error "Ports outside every pin region: [lrange $free 0 9]"
}
