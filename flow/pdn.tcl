# ------------------------------------------------------------------------------
# pdn.tcl  Power grid from M1 rails to the M8/M9 supply mesh
# ------------------------------------------------------------------------------

# ==============================================================================
# Supply nets
# ==============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================================
# Standard cell grid
# ==============================================================================

# Rails on M1 and M2 reach straps on M5, M6 and M7, which feed the M8 and
# M9 mesh. The mesh straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -pitch 5.4   -offset 0.300 -spacing 0.072
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.4   -offset 0.513 -spacing 0.096
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8  -offset 2.0   -spacing 0.544
# A derivative outline may set the M8 pitch and offset, so that the north
# and south bands get a strap within half a pitch.
set mesh_pitch  21.6
set mesh_offset 4.0
if {[info exists ::env(HSIC_M8_PITCH)]} {
  set mesh_pitch  $::env(HSIC_M8_PITCH)
  set mesh_offset $::env(HSIC_M8_OFFSET)
}
add_pdn_stripe -grid core -layer M8 -width 1.6   -pitch $mesh_pitch -offset $mesh_offset -spacing 1.6
add_pdn_stripe -grid core -layer M9 -width 1.6   -pitch 21.6  -offset 4.0   -spacing 1.6

# The default via arrays on M6/M7 and M8/M9 break the cut spacing of the
# rule deck, so their cut pitch is set by hand.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ==============================================================================
# SRAM grid
# ==============================================================================

# The SRAM supply pins are M4 bars across the macro. Straps on M5 over each
# macro join them to the M6 straps of the core grid.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_masters [[$inst getMaster] getName]
  }
}
set sram_masters [lsort -unique $sram_masters]

define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0} -grid_over_boundary

add_pdn_stripe  -grid sram -layer M5 -width 0.12 -pitch 2.16 -offset 0.6 -spacing 0.072
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
