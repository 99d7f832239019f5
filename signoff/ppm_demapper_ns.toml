include = ["signoff/ppm_demapper_ns.limits.toml", "signoff/power_sources_ns.toml", "signoff/common.toml"]
design = "design.json"

[files]
synth = "build/synth/ppm_demapper.v"
def = "build/ns/flow/final.def"
gds = "build/ns/flow/final.gds"

# The timing modes, with the constraints of the east-west block
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
# run-time copy of the kit LEF with a gate area on every input pin, which the
# layout was made with, so that antenna checks see the macro inputs
lef = "build/ns/flow/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
# run-time copy of the typical view without the 0.04 ns pin slew limit, with
# setup, hold and pulse checks scaled by the slow ratio of the kit's cells
lib = "build/ns/flow/sky130_sram_1kbyte_1rw1r_32x256_8.lib"

# -----------------------------------------------------------------------------
# Goals
# -----------------------------------------------------------------------------

# The derivative is release 1.4's netlist in a 2:3 outline (block
# specification, section 14). Its limits hold the core clock at 10.0 ns in
# functional mode and its die area. The power goal is 1.4's: the same
# activity a cycle at 100 MHz, with 30.0 mW for the six SRAMs and about
# 20 mW for the cells, at most 46.0 mW at 80 MHz.
[[goal]]
figure = "power_mw"
max = 50.0

# The feed points in signoff/power_sources_ns.toml are written from the
# derivative's routed grid, and the committed list must equal the one made
# from the layout.
[[rebuilt]]
committed = "signoff/power_sources_ns.toml"
built = "build/ns/flow/power_sources.toml"

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# The derivative's views keep the cell name ppm_demapper and stand in
# folders of their own. The timing models in lib/ns/ are copies of those
# that make views CONFIG=ppm_demapper_ns writes from its routed layout, one
# for each mode and corner.
[[rebuilt]]
committed = "lib/ns/ppm_demapper.*.lib"
built = "build/ns/views/ppm_demapper.*.lib"

# pin table of the derivative's integration notes, written from its routed
# DEF
[[rebuilt]]
committed = "doc/ns/pins.rst"
built = "build/ns/views/ppm_demapper.pins.rst"

# spare cell table of the derivative's integration notes, written from its
# routed DEF
[[rebuilt]]
committed = "doc/ns/spares.rst"
built = "build/ns/views/ppm_demapper.spares.rst"

# -----------------------------------------------------------------------------
# Faults
# -----------------------------------------------------------------------------

[[fault]]
patch = "tests/faults/withdrawn_macro.patch"
command = "make synth CONFIG=ppm_demapper_ns"
says = "not in the memory list"

[[fault]]
patch = "tests/faults/short_stamp_ring.patch"
command = 'make -f tools/tools.mk sim SIM_DIR=build/ns/sim_tb SIM_PLUSARGS=+test=workload BENCH_FILES="model/ppm_model.sv tb/ppm_demapper_tb.sv tb/stamp_ring_check.sv"'
says = "while its age can still be read"

[[fault]]
name = "short_stamp_ring_ages"
patch = "tests/faults/short_stamp_ring.patch"
fails = "bench:run/test=ages"
