# -----------------------------------------------------------------------------
# global_place.tcl : first placement, which orders the scan chains
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 2_floorplan
read_constraints

set_placement_padding -masters $padding_masters -left $padding_sites -right $padding_sites
global_placement -density $place_density

save_stage 3_1_global_place
