# -----------------------------------------------------------------------------
# settings.tcl : spare groups and names of the ERASURE_SENT change
# -----------------------------------------------------------------------------

set eco_dir        [setting_from_env ECO_DIR build/eco/flow]
set net_prefix     erasure_sent_

# Groups along the channel from the decision link to the STATUS registers.
# The first forms the event beside the erasure register, and each later one
# repeats it, one group apart, so that no routed segment exceeds 250 um.
set event_group     34
set event_repeaters {33 buffer 32 buffer 31 buffer 30 buffer 29 buffer}

# next state, on the way of the event
set next_group      42

# flop and STATUS read term, beside the STATUS registers and their decode
set flop_group      41
set read_group      41

# =============================================================================
# Routing
# =============================================================================

set eco_bottom_layer met1
set eco_top_layer    met3
