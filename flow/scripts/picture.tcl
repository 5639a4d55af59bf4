read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
set block [ord::get_db_block]

# UNITS
# Highlight group of each top-level unit, and the colour that the GUI gives that group
set units {
  u_host_link     {0 #00ff00}
  u_ingress       {1 #ffff00}
  u_sequencer     {2 #00ffff}
  u_completion    {8 #ffa500}
  u_response      {4 #ff0000}
  u_request_queue {3 #ff00ff}
}

set frontier {}
foreach inst [$block getInsts] {
  if { [regexp {^(u_[a-z_]+)\.} [$inst getName] unused prefix] && [dict exists $units $prefix] } {
    set unit([$inst getId]) $prefix
    lappend frontier $inst
  }
}

# Flattening keeps the unit name only on registers, so every other cell takes the unit of
# the nearest register through the netlist. Clock, supply and wide nets (scan enable,
# resets) are not followed, so that the spread stays local.
set fanout_limit 16
while { [llength $frontier] > 0 } {
  set next {}
  foreach inst $frontier {
    set name $unit([$inst getId])
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [info exists followed([$net getId])] } {
        continue
      }
      set followed([$net getId]) 1
      set pins [$net getITerms]
      if { [$net getSigType] ne "SIGNAL" || [llength $pins] > $fanout_limit } {
        continue
      }
      foreach pin $pins {
        set other [$pin getInst]
        if { ![info exists unit([$other getId])] && ![[$other getMaster] isBlock] } {
          set unit([$other getId]) $name
          lappend next $other
        }
      }
    }
  }
  set frontier $next
}

set members {}
set others 0
foreach inst [$block getInsts] {
  if { [info exists unit([$inst getId])] } {
    dict lappend members $unit([$inst getId]) [$inst getName]
  } elseif { [[$inst getMaster] getType] eq "CORE" } {
    incr others
  }
}
dict for {name cells} $members {
  puts [format "%-16s %6d cells" $name [llength $cells]]
}
puts [format "%-16s %6d cells" "other cells" $others]

# MACRO COLUMNS
# Macros that share a west edge form one column of the floorplan. Each macro is tagged with
# the bank or quarter from its wrapper's name (u_register_file_a0, g_response_buffer[2]).
set columns {}
set spans {}
set tags {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set west [ord::dbu_to_microns [$box xMin]]
  set east [ord::dbu_to_microns [$box xMax]]
  dict set columns [$box xMin] [list $east [$master getName]]
  if { [dict exists $spans [$master getName]] } {
    lassign [dict get $spans [$master getName]] span_west span_east
    set west [expr { min($west, $span_west) }]
    set east [expr { max($east, $span_east) }]
  }
  dict set spans [$master getName] [list $west $east]

  regexp {^[^.]+} [$inst getName] wrapper
  regexp {([ab]?[0-9]+)[^0-9]*$} $wrapper unused tag
  lappend tags [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]] $tag
}

# BANDS
# Each gap between columns is named by the macros on either side of it.
set band_names {
  {core fakeram_256x128}                  host
  {fakeram_256x128 fakeram_256x128}       "program store channel"
  {fakeram_256x128 fakeregfile_128x64}    sequencer
  {fakeregfile_128x64 fakeregfile_128x64} ALU
  {fakeregfile_128x64 fakeregfile_64x64}  response
  {fakeregfile_64x64 core}                east
}
set core [$block getCoreArea]
set west [ord::dbu_to_microns [$core xMin]]
set west_master core
set bands {}
foreach x [lsort -integer [dict keys $columns]] {
  lassign [dict get $columns $x] east master
  lappend bands [dict get $band_names [list $west_master $master]] $west [ord::dbu_to_microns $x]
  set west $east
  set west_master $master
}
lappend bands [dict get $band_names [list $west_master core]] $west [ord::dbu_to_microns [$core xMax]]

# PIN GROUPS
# Mean height of each bus on the west and east edges, for its label
set die [$block getDieArea]
set die_x [ord::dbu_to_microns [$die xMax]]
set die_y [ord::dbu_to_microns [$die yMax]]
set buses {}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if { ![regexp {^([a-z]+)_} [$bterm getName] unused bus] || [$box dx] == 0 } {
    continue
  }
  if { [$box xMin] == [$die xMin] } {
    dict lappend buses [list west $bus] [ord::dbu_to_microns [$box yCenter]]
  } elseif { [$box xMax] == [$die xMax] } {
    dict lappend buses [list east $bus] [ord::dbu_to_microns [$box yCenter]]
  }
}

# PICTURE
gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Shape Types/Special Routing/Segments" visible true

  # Macro obstructions on M4 fill the macros, and M4 and M6 carry the pins.
  gui::set_display_controls "Layers/M4" visible true
  gui::set_display_controls "Layers/M6" visible true
  gui::set_display_controls "Layers/M7" visible true
  gui::set_display_controls "Layers/M6" color "#00c8ff60"
  gui::set_display_controls "Layers/M7" color "#ff508060"
  gui::set_display_controls "Misc/Instances/Blockages" visible true

  # Pin markers are drawn only with the pin-name control on. The names are too small to show
  # at this scale.
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Shape Types/Pin Names" visible true

  gui::set_display_controls "Misc/Labels" visible true
  gui::set_display_controls "Rulers" visible true

  # cells by unit
  dict for {name cells} $members {
    set group [lindex [dict get $units $name] 0]
    foreach cell $cells {
      gui::highlight_inst $cell $group
    }
  }

  # bands and macros
  foreach {name west east} $bands {
    gui::add_ruler $west [expr { $die_y + 2 }] $east [expr { $die_y + 2 }]
    add_label -position [list [expr { ($west + $east) / 2 }] [expr { $die_y + 9 }]] -color white $name
  }
  set column_names {
    fakeram_256x128    "program store"
    fakeregfile_128x64 "register file"
    fakeregfile_64x64  "response buffer"
  }
  dict for {master span} $spans {
    add_label -position [list [expr { [tcl::mathop::+ {*}$span] / 2 }] -3] -color white [dict get $column_names $master]
  }
  foreach {x y tag} $tags {
    add_label -position [list $x $y] -color black $tag
  }

  # pins
  dict for {key heights} $buses {
    lassign $key side bus
    set y [expr { [tcl::mathop::+ {*}$heights] / [llength $heights] }]
    if { $side eq "west" } {
      add_label -position [list -6 $y] -anchor "right center" -color white "${bus}_*"
    } else {
      add_label -position [list [expr { $die_x + 6 }] $y] -anchor "left center" -color white "${bus}_*"
    }
  }

  # key
  set key_x [expr { $die_x + 8 }]
  set y [expr { $die_y - 4 }]
  dict for {name style} $units {
    add_label -position [list $key_x $y] -anchor "left center" -color [lindex $style 1] $name
    set y [expr { $y - 6 }]
  }
  add_label -position [list $key_x $y] -anchor "left center" -color gray "other cells"
  add_label -position [list $key_x [expr { $y - 10 }]] -anchor "left center" -color "#00c8ff" "M6 straps"
  add_label -position [list $key_x [expr { $y - 16 }]] -anchor "left center" -color "#ff5080" "M7 straps"
  add_label -position [list $key_x 0] -anchor "left center" -color gray "$::env(FLOW_VARIANT) $::env(REPORT_STAGE)"

  set area [list -18 -7 [expr { $die_x + 48 }] [expr { $die_y + 13 }]]
  save_image -area $area -resolution [expr { ([lindex $area 3] - [lindex $area 1]) / 1000.0 }] $::env(PICTURE)
} false
