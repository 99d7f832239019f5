# -----------------------------------------------------------------------------
# settings.tcl : spare groups and names of the ERASURE_SENT change
# -----------------------------------------------------------------------------

set eco_dir        [setting_from_env ECO_DIR build/eco/flow]
set net_prefix     erasure_sent_

# Groups along the channel from the decision link to the STATUS registers.
# The first forms the event, and each later one repeats it, so that no
# segment is longer than the route limit below. The buffer output of group
# 45 has no free access under the held wiring, so its inverters serve.
set event_group     47
set event_repeaters {45 inverters 44 buffer 43 buffer}

# next state, on the way of the event
set next_group     42

# flop and read term, beside the STATUS registers
set flop_group     41
set read_group     41

# longest route from a driver to the next gate of the event, in um
set segment_limit  250.0

# =============================================================================
# Routing
# =============================================================================

set eco_bottom_layer met1
set eco_top_layer    met3
