set corner $::env(VIEW_CORNER)
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
set views $::env(WORK_HOME)/views
set side [expr { [info exists ::env(COMPARE_SIDE)] ? $::env(COMPARE_SIDE) : "netlist" }]
set periods {clk 1250 hq_clk 2000}
set outputs {treq_valid clk cpl_valid hq_clk}
set inputs {trsp_data clk hq_data hq_clk}

# DESIGN
if { $side eq "netlist" } {
  source $::env(SCRIPTS_DIR)/util.tcl
  source_env_var_if_exists PLATFORM_TCL
  set libraries [dict create \
    slow $::env(SLOW_LIB_FILES) \
    typical [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] \
    fast $::env(FAST_LIB_FILES)]
  foreach lib [dict get $libraries $corner] {
    read_liberty $lib
  }
  read_db $::env(RESULTS_DIR)/6_final.odb
} else {
  read_liberty $views/shiba_veu_func_$kit_corner.lib
  set wrapper $views/compare_top.v
  set file [open $wrapper w]
  puts $file "module compare_top (clk, hq_clk, treq_valid, cpl_valid, trsp_data, hq_data);"
  puts $file "  input clk, hq_clk;"
  puts $file "  output treq_valid, cpl_valid;"
  puts $file "  input \[255:0\] trsp_data;"
  puts $file "  input \[127:0\] hq_data;"
  puts $file "  shiba_veu u_block (.clk(clk), .hq_clk(hq_clk), .treq_valid(treq_valid), .cpl_valid(cpl_valid),"
  puts $file "    .trsp_data(trsp_data), .hq_data(hq_data));"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design compare_top
}

# CONSTRAINTS
# Both sides see sharp clock and data edges at the ports, no uncertainty, no derates and
# the specification's 4 fF on each output, so that only the model differs. Clocks are
# propagated on both: with an ideal clock OpenSTA counts the model's clock tree path
# against its arcs, as it would time the block's registers with an ideal clock.
dict for {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
dict for {port clock} $outputs {
  set_output_delay 0 -clock $clock [get_ports $port]
  set_load 4 [get_ports $port]
}
dict for {port clock} $inputs {
  set_input_delay 0 -clock $clock [get_ports $port*]
}
if { $side eq "netlist" } {
  set_case_analysis 0 [get_ports scan_en]
  read_spef $views/shiba_veu.spef
}

# FIGURES
# Clock-to-output is the output's arrival after the clock edge at the port. The setup and
# hold times of a bus are those of its worst bit, counted from the clock edge at the port.
proc worst_slack { delay args } {
  set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args] 0]
  if { $path eq "" } {
    error "compare_model: no $delay path for $args"
  }
  return [get_property $path slack]
}

set figures [dict create]
dict for {port clock} $outputs {
  set period [dict get $periods $clock]
  dict set figures "$port clock-to-output max" [expr { $period - [worst_slack max -to [get_ports $port]] }]
  dict set figures "$port clock-to-output min" [worst_slack min -to [get_ports $port]]
}
dict for {port clock} $inputs {
  set period [dict get $periods $clock]
  dict set figures "$port setup" [expr { $period - [worst_slack max -from [get_ports $port*]] }]
  dict set figures "$port hold" [expr { -[worst_slack min -from [get_ports $port*]] }]
}

# POWER
# The models carry no power, so the netlist's is written beside them. Leakage needs no
# activity; internal and switching power take OpenSTA's default activity.
if { $side eq "netlist" } {
  report_power > $views/power_$kit_corner.txt
}

# REFERENCE REGISTERS
# The port budgets count from one register's clock pin in each clock. Its arrival after the
# edge at the port turns a budget into a time at the block's pin.
if { $side eq "netlist" } {
  set lines [list [format "%-6s %-8s %-6s %9s %9s  %s" mode clock corner min max "reference pin (rising edge, ps after the clock port)"]]
  foreach mode {func shift} {
    set file [open $views/shiba_veu_$mode.sdc]
    set constraints [read $file]
    close $file
    set references [dict create]
    foreach {match clock pin} [regexp -all -inline -line {get_clocks \{([^\}]+)\}\][^\n]* -reference_pin \[get_pins \{([^\}]+)\}\]} $constraints] {
      dict set references $clock $pin
    }
    if { [dict size $references] != [dict size $periods] } {
      error "compare_model: $mode reference pins found for [dict keys $references] only"
    }
    dict for {clock pin} $references {
      set arrival_max [get_property [get_pins $pin] arrival_max_rise]
      set arrival_min [get_property [get_pins $pin] arrival_min_rise]
      lappend lines [format "%-6s %-8s %-6s %9.1f %9.1f  %s" $mode $clock $kit_corner $arrival_min $arrival_max $pin]
    }
  }
  set file [open $views/reference_arrival_$kit_corner.txt w]
  puts $file [join $lines "\n"]
  close $file
  puts [join $lines "\n"]
}

if { $side eq "model" } {
  dict for {name value} $figures {
    puts "FIGURE $name = $value"
  }
  exit
}

# MODEL SIDE
# The sta session inherits the environment, so it reads the same corner's model.
set ::env(COMPARE_SIDE) model
set model_figures [dict create]
foreach line [split [exec sta -no_init -no_splash -exit [info script] 2>@1] "\n"] {
  if { [regexp {^FIGURE (.+) = (\S+)$} $line -> name value] } {
    dict set model_figures $name $value
  }
}

set lines [list [format "%-34s %9s %9s %9s %8s" "$kit_corner (ps)" netlist model "model -" "%"]]
dict for {name value} $figures {
  if { ![dict exists $model_figures $name] } {
    error "compare_model: the model gives no figure for $name"
  }
  set model [dict get $model_figures $name]
  set difference [expr { $model - $value }]
  set percent [expr { $value == 0 ? 0.0 : 100.0 * $difference / abs($value) }]
  lappend lines [format "%-34s %9.1f %9.1f %9.1f %8.1f" $name $value $model $difference $percent]
}
set report $views/compare_$kit_corner.txt
set file [open $report w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
