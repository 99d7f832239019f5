# -----------------------------------------------------------------------------
# pdn.tcl : supply nets, straps and macro connections
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 2_2_scan_swap

# =============================================================================
# Global connections
# =============================================================================

add_global_connection -net $power_net  -pin_pattern {^VPWR$}  -power
add_global_connection -net $power_net  -pin_pattern {^VPB$}
add_global_connection -net $power_net  -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$}  -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# =============================================================================
# Core grid
# =============================================================================

# The met5 straps run out to the west and east die edges, where they become
# the supply pins that feed the grid.
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $strap4_width -pitch $strap4_pitch -offset $strap4_offset
add_pdn_stripe -grid core_grid -layer met5 -width $strap5_width -pitch $strap5_pitch -offset $strap5_offset \
  -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# =============================================================================
# SRAM grid
# =============================================================================

# The met5 straps cross the SRAMs and drop onto their met4 rings.
define_pdn_grid -name sram_grid -macro -cells $sram_master -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen

foreach net [list $power_net $ground_net] {
  check_power_grid -net $net -floorplanning
}

save_stage 2_floorplan
