# -----------------------------------------------------------------------------
# release14_corners.toml : release 1.4's routed layout timed at the five
# corners of the extended-temperature grade, at 10.0 ns or 12.5 ns
# -----------------------------------------------------------------------------

# A measurement, not a sign-off: the east-west block's layout, constraints and
# run-time SRAM views as released, against the grade's corners. make
# measure_corners runs the timing and clock groups of it at both periods, each
# into a folder of its own (block specification, section 16).
include = ["signoff/ppm_demapper_xt.limits.toml", "signoff/power_sources.toml", "signoff/common.toml"]
name = "release14-corners-$period"
design = "design.json"

[vars]
period = "10.0"

[files]
synth = "build/synth/ppm_demapper.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "$period" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = "build/flow/sky130_sram_1kbyte_1rw1r_32x256_8.lib"
