# MACRO CLOCK PINS
# The tree builder would put the SRAMs on a tree of their own, clocked well before the
# registers. Their clock pins leave the net here and join the register tree after it is built.
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      continue
    }
    set lib_pin [lindex [get_lib_pins -quiet [$master getName]/[[$iterm getMTerm] getName]] 0]
    if { $lib_pin eq "" || ![get_property $lib_pin is_clock] } {
      continue
    }
    lappend ::macro_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "Disconnected [llength $::macro_clock_pins] macro clock pins for the tree build"

# SPARE FLOPS
# The tree builder must connect the spare flops' clock pins, which it refuses on a
# dont_touch cell (ODB-0370). They are protected again once the tree is built.
set ::spare_flops {}
foreach inst [$block getInsts] {
  if { [string match spare* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]] } {
    $inst setDoNotTouch 0
    lappend ::spare_flops [$inst getName]
  }
}
puts "Spare flops freed for the tree build: [llength $::spare_flops]"
