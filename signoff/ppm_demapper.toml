include = ["signoff/ppm_demapper.limits.toml", "signoff/power_sources.toml", "signoff/common.toml"]
design = "design.json"

[files]
synth = "build/synth/ppm_demapper.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# The timing modes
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
lef = "build/flow/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
# run-time copy of the typical view without the 0.04 ns pin slew limit, with
# setup, hold and pulse checks scaled by the slow ratio of the kit's cells
lib = "build/flow/sky130_sram_1kbyte_1rw1r_32x256_8.lib"

# -----------------------------------------------------------------------------
# Goals
# -----------------------------------------------------------------------------

# Release 1.4 is the 100 MHz grade of release 1.3: the core clock in
# functional mode is 10.0 ns, which the limits' longest period of 12.5 ns
# allows (block specification, section 13).
[[goal]]
figure = "period_ns"
max = 10.0

# The same activity a cycle costs a quarter more at 100 MHz than 1.3's
# 43.82 mW at 80 MHz, whose cells take 13.82 mW beside the SRAMs' budget of
# 30.0 mW. The goal leaves about 2.7 mW for the registers, sizing and clock
# tree that the faster clock needs, and is at most 46.0 mW at 80 MHz.
[[goal]]
figure = "power_mw"
max = 50.0

# The feed points in signoff/power_sources.toml are written from the routed
# grid, and the committed list must equal the one made from the layout.
[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "build/flow/power_sources.toml"

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# The timing models in lib/ are copies of those that make views writes from
# the routed layout, one for each mode and corner.
[[rebuilt]]
committed = "lib/ppm_demapper.*.lib"
built = "build/views/ppm_demapper.*.lib"

# pin table of the integration notes, written from the routed DEF
[[rebuilt]]
committed = "doc/pins.rst"
built = "build/views/ppm_demapper.pins.rst"

# spare cell table of the integration notes, written from the routed DEF
[[rebuilt]]
committed = "doc/spares.rst"
built = "build/views/ppm_demapper.spares.rst"

# -----------------------------------------------------------------------------
# Faults
# -----------------------------------------------------------------------------

[[fault]]
patch = "tests/faults/withdrawn_macro.patch"
command = "make synth"
says = "not in the memory list"

[[fault]]
patch = "tests/faults/short_stamp_ring.patch"
command = 'make -f tools/tools.mk sim SIM_DIR=build/sim_tb SIM_PLUSARGS=+test=workload BENCH_FILES="model/ppm_model.sv tb/ppm_demapper_tb.sv tb/stamp_ring_check.sv"'
says = "while its age can still be read"

[[fault]]
name = "short_stamp_ring_ages"
patch = "tests/faults/short_stamp_ring.patch"
fails = "bench:run/test=ages"
