source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

set stage [expr { [env_var_exists_and_non_empty VIEW_STAGE] ? $::env(VIEW_STAGE) : "6_final" }]
set corner [env_var_or_empty VIEW_CORNER]
set views $::env(WORK_HOME)/views
file mkdir $views

# LIBERTY
# A timing model is written in a session that holds only its own corner. With both loaded,
# the fast model gets the slow clock-to-output times. The other views take the slow corner.
if { $corner eq "" } {
  set kit_corner SS
  set library_corner slow
} else {
  set kit_corner [dict get {slow SS fast FF} $corner]
  set library_corner $corner
}
foreach lib $::env([string toupper $library_corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(LAYER_PARASITICS_FILE)

set spef $views/shiba_veu_$kit_corner.spef
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getWire] ne "NULL" } {
    set routed 1
    break
  }
}

# CONSTRAINTS
# Functional mode with scan_en held low, as sign-off reads it. A timing model is written with
# no driving cell on the ports: write_timing_model would count a clock port's driver into
# every arc and a data port's driver into its setup and hold, and the top adds its own.
set ::clock_tree_built [expr { [string index $stage 0] >= 4 }]
set ::env(SCAN_ENABLE_FREE) 0
set ::env(VIEW_PORTS_UNDRIVEN) [expr { $corner ne "" }]

if { $corner eq "" } {
  # The port budgets take their reference register from the clock arrivals, so the written
  # constraints need the wires first. Routed wires come from the slow session's extraction.
  if { $routed } {
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }
  read_sdc $::env(FUNC_SDC)

  # ABSTRACT, NETLISTS AND CONSTRAINTS
  write_abstract_lef -bloat_occupied_layers $views/shiba_veu.lef
  write_verilog -remove_cells [find_physical_only_masters] $views/shiba_veu.v
  write_verilog -include_pwr_gnd $views/shiba_veu.pg.v
  write_sdc -no_timestamp $views/shiba_veu_func.sdc
} else {
  read_sdc $::env(FUNC_SDC)
  if { $::clock_tree_built } {
    set_propagated_clock [all_clocks]
  }

  # PARASITICS
  # Routed wires are extracted with the stack's RC rules. Before routing they are estimated
  # from placement, which serves only to try the views out. The wires are loaded after the
  # constraints, so that no net keeps a reduced model made with the port loads.
  if { $routed } {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
  } else {
    estimate_parasitics -placement -spef_file $spef
  }

  # TIMING MODEL
  write_timing_model -library_name shiba_veu_$kit_corner -cell_name shiba_veu \
    $views/shiba_veu_$kit_corner.lib
}
