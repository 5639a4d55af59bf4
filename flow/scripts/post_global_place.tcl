# HOST FENCE
# The fence guides global placement only, and legalization keeps its cells within a few
# rows of where the placer put them. Kept on, it stops the legalizer (DPL-0017 at 54% of
# the fence filled), and the buffers of resizing and the tree would join no group.
set block [ord::get_db_block]
set group [$block findGroup host_units]
if { $group != "NULL" } {
  set region [$group getRegion]
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# CLOCK GATES, SCAN CHAINS AND SCAN ENABLE
# Gates are split before the stitch, which keeps each gate's registers in one block of a chain.
source flow/scripts/clock_gate_split.tcl
source flow/scripts/scan_stitch.tcl
source flow/scripts/scan_enable_tree.tcl

# SPARE CELLS
# Added after the stitch, so that no chain takes a spare flop.
source flow/scripts/spare_cells.tcl
