source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TRIAGE_STAGE).odb
source $::env(LAYER_PARASITICS_FILE)

# A database from the tree on has its clocks built and its port budgets from the tree.
set ::clock_tree_built [expr { [string index $::env(TRIAGE_STAGE) 0] >= 4 }]
read_sdc $::env(FUNC_SDC)
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# SLACK BY CLOCK AT SS
foreach group {clk hq_clk} {
  set worst [get_property [find_timing_paths -path_group $group -corner slow] slack]
  set total 0
  set failing 0
  foreach path [find_timing_paths -path_group $group -corner slow -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 0] {
    set total [expr { $total + [get_property $path slack] }]
    incr failing
  }
  puts [format "setup at SS, %-6s WNS %8.1f ps  TNS %10.1f ps  %d failing endpoints" $group $worst $total $failing]
}
report_design_area

report_checks -path_delay max -corner slow -group_path_count 2000 -endpoint_path_count 1 \
  -fields {input_pins} > $::env(REPORTS_DIR)/paths_$::env(TRIAGE_STAGE).rpt

# WAKE QUEUE ENDPOINTS
# The paths into the wake queue held the worst setup slack of release 1.0.
set wake_registers [get_cells -quiet {u_sequencer.u_wake_queue.*}]
if { [llength $wake_registers] == 0 } {
  error "no wake-queue registers found"
}
set wake_worst [find_timing_paths -path_delay max -corner slow -to $wake_registers]
puts [format "setup at SS into the wake queue: WNS %.1f ps from %s" [get_property $wake_worst slack] \
        [get_full_name [get_property $wake_worst startpoint]]]
report_checks -path_delay max -corner slow -to $wake_registers -group_path_count 20 -endpoint_path_count 1 \
  -fields {input_pins fanout} > $::env(REPORTS_DIR)/wake_paths_$::env(TRIAGE_STAGE).rpt
