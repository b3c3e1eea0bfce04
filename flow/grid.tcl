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
check_supply_pins grid

# ------------------------------------------------------------------
# Core mesh
# ------------------------------------------------------------------

# Narrow M5 and M6 straps take the rails up, and M7, M8 and M9 spread
# the current. A stack from the rails straight to M9 would leave a pad
# as wide as the M9 strap on M7, beyond M7's largest width of 0.64 um.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.2   -pitch 10.8 -offset 1.5
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 2.0   -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 4.4   -pitch 12.0 -offset 3.0

# The generator's V6 and V8 arrays break the deck's cut spacing, so
# those two connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ------------------------------------------------------------------
# SRAM supply pins
# ------------------------------------------------------------------

# The M5 straps cross the SRAMs' M4 supply pins, those of release 1.7's
# window SRAMs (FLOORPLAN=m256) too.
set sram_masters {fakeram_256x128 fakeram_256x64}
if {$floorplan eq "m256"} {
    lappend sram_masters fakeram7_256x256
}
define_pdn_grid -macro -name sram -cells $sram_masters -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage grid
