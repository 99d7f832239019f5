include = ["signoff/ppm_demapper_x8.limits.toml", "signoff/power_sources_x8.toml", "signoff/common.toml"]
design = "design_x8.json"

[files]
synth = "build/x8/synth/ppm_demapper.v"
def = "build/x8/flow/final.def"
gds = "build/x8/flow/final.gds"

# The timing modes, with the derivative's constraints, which derate the
# kernel lanes as the survivor macros
[[mode]]
name = "func"
sdc = ["constraints/x8/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/x8/shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
# run-time copy of the kit LEF with a gate area on every input pin, which the
# layout was made with, so that antenna checks see the macro inputs
lef = "build/x8/flow/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
# run-time copy of the typical view without the 0.04 ns pin slew limit, with
# setup, hold and pulse checks scaled by the slow ratio of the kit's cells
lib = "build/x8/flow/sky130_sram_1kbyte_1rw1r_32x256_8.lib"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
# run-time copies of the kernel lanes' LEF and typical view, made as the
# 256x32 macro's are
lef = "build/x8/flow/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
lib = "build/x8/flow/sky130_sram_1kbyte_1rw1r_8x1024_8.lib"

# -----------------------------------------------------------------------------
# Goals
# -----------------------------------------------------------------------------

# The derivative is release 1.4 with its kernel table in four 1024x8 lanes
# (block specification, section 15). Its limits hold the core clock at
# 10.0 ns in functional mode and its die area. The power goal is 1.4's: the
# same activity a cycle at 100 MHz, with 30.0 mW for the six SRAMs and about
# 20 mW for the cells, at most 46.0 mW at 80 MHz. Two reads of four lanes a
# symbol add about 1 mW of macro clock pulses.
[[goal]]
figure = "power_mw"
max = 50.0

# The feed points in signoff/power_sources_x8.toml are written from the
# derivative's routed grid, and the committed list must equal the one made
# from the layout.
[[rebuilt]]
committed = "signoff/power_sources_x8.toml"
built = "build/x8/flow/power_sources.toml"

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# The derivative's views keep the cell name ppm_demapper and stand in
# folders of their own. The timing models in lib/x8/ are copies of those
# that make views CONFIG=ppm_demapper_x8 writes from its routed layout, one
# for each mode and corner.
[[rebuilt]]
committed = "lib/x8/ppm_demapper.*.lib"
built = "build/x8/views/ppm_demapper.*.lib"

# pin table of the derivative's integration notes, written from its routed
# DEF
[[rebuilt]]
committed = "doc/x8/pins.rst"
built = "build/x8/views/ppm_demapper.pins.rst"

# spare cell table of the derivative's integration notes, written from its
# routed DEF
[[rebuilt]]
committed = "doc/x8/spares.rst"
built = "build/x8/views/ppm_demapper.spares.rst"

# -----------------------------------------------------------------------------
# Faults
# -----------------------------------------------------------------------------

# The survivor macros keep the 256x32 wrapper, so the withdrawn shape fails
# the derivative's synthesis as it fails the block's.
[[fault]]
patch = "tests/faults/withdrawn_macro.patch"
command = "make synth CONFIG=ppm_demapper_x8"
says = "not in the memory list"

[[fault]]
patch = "tests/faults/short_stamp_ring.patch"
command = 'make -f tools/tools.mk sim DESIGN_JSON=design_x8.json SIM_DIR=build/x8/sim_tb SIM_PLUSARGS=+test=workload BENCH_FILES="model/ppm_model.sv tb/ppm_demapper_tb.sv tb/stamp_ring_check.sv"'
says = "while its age can still be read"

[[fault]]
name = "short_stamp_ring_ages"
patch = "tests/faults/short_stamp_ring.patch"
fails = "bench:run/test=ages"
