# ==================================================================
# grid.tcl   Power grid, M1/M2 rails under an M8/M9 mesh
# ==================================================================

source flow/setup.tcl
load_stage pins

# ------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS
global_connect

# ------------------------------------------------------------------
# Core mesh
# ------------------------------------------------------------------

# The M9 straps are the block's supply pins. Their pitch of 12 um puts
# at least one VDD and one VSS strap over every SRAM.

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 4.4 -pitch 12.0 -offset 3.0

# Via stacks through M6/M7 and M8/M9 need a wider cut pitch than the
# generator picks, or the V6 and V8 arrays break their spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114}

# ------------------------------------------------------------------
# SRAM supply pins
# ------------------------------------------------------------------

# M8 runs parallel to the rails and would cut off the via stacks of the
# other net, so the M8 straps lie over the SRAMs only, where no rails run.
define_pdn_grid -macro -name sram -cells {fakeram_256x128 fakeram_256x64} -voltage_domains CORE
add_pdn_stripe -grid sram -layer M8 -width 1.6 -spacing 4.4 -pitch 12.0 -offset 3.0
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch {0.114 0.114}
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage grid
