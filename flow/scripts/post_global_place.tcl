# CLOCK GATES, SCAN CHAINS AND SCAN ENABLE
# Gates are split before the stitch, which keeps each gate's registers in one block of a chain.
source flow/scripts/clock_gate_split.tcl
source flow/scripts/scan_stitch.tcl
source flow/scripts/scan_enable_tree.tcl

# SPARE CELLS
# Added after the stitch, so that no chain takes a spare flop.
source flow/scripts/spare_cells.tcl
source flow/scripts/host_fence_join.tcl
