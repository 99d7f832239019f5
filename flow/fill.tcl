# -----------------------------------------------------------------------------
# fill.tcl : filler cells in the free sites
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]

load_corner_stage 5_2_route

filler_placement $filler_masters
check_placement -verbose

save_stage 5_3_fill
