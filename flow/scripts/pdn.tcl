# GLOBAL CONNECTIONS
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# CORE GRID
# The floorplan sets the M5 strap offset so that a strap pair runs just outside the
# halo on every macro's pin side, where the cells crowd and the rails end.
source $::env(VEU_FLOORPLAN_TCL)

# The M7 straps are the block's supply pins. VDD and VSS alternate every 5.4 um
# on M7, so each 10.8 um pitch holds one strap of each.
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M7}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset $veu_m5_offset
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_stripe -grid {core} -layer {M7} -width {0.544} -spacing {4.856} -pitch {10.8} -offset {2.7}

add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}

# pdngen's default V6 arrays put cuts 34 nm apart; the deck asks for 45 nm.
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.078}

# MACRO GRID
# The macros' supply pins are M4 rails across their whole width. M5 straps over
# each macro take them up to the core grid's M6.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set macro_masters [lsort -unique $macro_masters]

if { [llength $macro_masters] > 0 } {
  define_pdn_grid -name {macros} -macro -cells $macro_masters -voltage_domains {CORE} \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
  add_pdn_stripe -grid {macros} -layer {M5} -width {0.12} -spacing {0.072} -pitch {2.16} -offset {0.54}
  add_pdn_connect -grid {macros} -layers {M4 M5}
  add_pdn_connect -grid {macros} -layers {M5 M6}
}
