include = ["signoff/ppm_demapper.limits.toml", "signoff/power_sources.toml", "signoff/common.toml"]
name = "ppm_demapper-eco"
design = "build/eco/design.json"

# The ECO netlist and layout of release 1.2, and the patched RTL as
# synthesized on its own, which equiv compares with the ECO netlist
[files]
synth = "build/eco/synth/ppm_demapper.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

# -----------------------------------------------------------------------------
# Frozen layout
# -----------------------------------------------------------------------------

# The change is made in metal alone on the rebuilt routed database of
# release 1.1, on spare cells that stand in it. The check holds the layers
# listed here unchanged. The change is wired in met1, met2 and met3 with
# their vias, and each new contact onto a cell pin brings its li1 pad, so
# li1 is left out of the list; the cells' own li1 is held by base_layers.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["via3", "met4", "via4", "met5"]
reason = "ERASURE_SENT is wired on spare cells in met1 to met3 with their contacts and vias, so that met4, met5, the grid and every cell stay as in release 1.1"

# No cell comes, goes, moves or changes size.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Nets of the gate map in the block specification: 18 new nets, 11 nets
# that lose a pin and are routed anew (nine spare tie nets, the read term
# and one scan link), and 7 nets tapped by a branch of new wire.
[[goal]]
figure = "nets_rerouted"
max = 36

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# The grid is that of release 1.1, so the feed points made from the ECO
# layout must equal the committed list.
[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "build/eco/flow/power_sources.toml"

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# timing models of release 1.2, one for each mode and corner
[[rebuilt]]
committed = "eco/views/ppm_demapper.*.lib"
built = "build/eco/views/ppm_demapper.*.lib"

# pin table of release 1.2
[[rebuilt]]
committed = "eco/views/pins.rst"
built = "build/eco/views/ppm_demapper.pins.rst"

# spare cell table of release 1.2, with the spares in use
[[rebuilt]]
committed = "eco/views/spares.rst"
built = "build/eco/views/ppm_demapper.spares.rst"

# -----------------------------------------------------------------------------
# Faults
# -----------------------------------------------------------------------------

[[fault]]
patch = "tests/faults/withdrawn_macro.patch"
command = "make -f tools/tools.mk synth"
says = "not in the memory list"

# The bench runs on the patched copy of the RTL, which is made again from
# the faulty RTL.
[[fault]]
name = "short_stamp_ring_ages"
patch = "tests/faults/short_stamp_ring.patch"
build = "make eco_sources"
fails = "bench:run/test=ages"
