# ============================================================================
# power_grid.tcl : met1 rails, met4 stripes, met5 straps
# ============================================================================

add_global_connection -net $supply_power  -pin_pattern {^VPWR$} -power
add_global_connection -net $supply_power  -pin_pattern {^VPB$}
add_global_connection -net $supply_power  -pin_pattern {^vccd1$}
add_global_connection -net $supply_ground -pin_pattern {^VGND$} -ground
add_global_connection -net $supply_ground -pin_pattern {^VNB$}
add_global_connection -net $supply_ground -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name Core -power $supply_power -ground $supply_ground

# Standard-cell grid, with the met5 straps as the block's supply pins
define_pdn_grid -name core_grid -voltage_domains Core -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $stripe_met4_width \
    -pitch $stripe_met4_pitch -offset [expr {$stripe_met4_pitch / 2.0}]
add_pdn_stripe -grid core_grid -layer met5 -width $strap_met5_width \
    -pitch $strap_met5_pitch -offset [expr {$strap_met5_pitch / 2.0}]
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# SRAMs: the met5 straps cross each macro and drop onto its met4 ring
define_pdn_grid -name sram_grid -voltage_domains Core -macro \
    -cells $sram_master -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen
