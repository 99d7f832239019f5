include = "signoff/ppm_demapper.limits.toml"
design = "design.json"

[files]
synth = "build/synth/ppm_demapper.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
# run-time copy of the kit LEF with a gate area on every input pin, which the
# layout was made with, so that antenna checks see the macro inputs
lef = "build/flow/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
# run-time copy of the typical view without the 0.04 ns pin slew limit, with
# setup, hold and pulse checks scaled by the slow ratio of the kit's cells
lib = "build/flow/sky130_sram_1kbyte_1rw1r_32x256_8.lib"

# -----------------------------------------------------------------------------
# Timing modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The chains idle in functional mode, but their ports stay timed there, with
# the budget of the other core ports.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 6.2]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 6.2]

[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/wmask0*", "*.u_macro/addr1*"]
reason = "the SRAM Liberty limits these pins to 0.04 ns, which no sky130_fd_sc_hd cell can drive, so they are held to the 0.5 ns limit of the constraints, the SRAM library's default for its other pins"

# -----------------------------------------------------------------------------
# Clock domain crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from = ["u_host_bridge.request"]
reason = "four-phase bridge request from the fabric side into u_host_bridge.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_host_bridge.acknowledge"]
reason = "four-phase bridge acknowledge from the core side into u_host_bridge.u_acknowledge_sync"

[[crossing]]
scheme = "qualified"
from = ["u_host_bridge.core_write", "u_host_bridge.core_address", "u_host_bridge.core_write_data"]
reason = "request word, loaded with the request and held until the acknowledge is seen, which the core takes only behind the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_host_bridge.response_error", "u_host_bridge.response_data"]
reason = "response word, loaded as the acknowledge rises and held until the next access, which the fabric side takes only behind the acknowledge synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_fabric.stages"]
reason = "the core reset clears the fabric-side reset synchronizer u_core_reset_fabric at once, and two fabric edges release it"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_fabric_reset_core.stages"]
reason = "the fabric reset clears the core-side reset synchronizer u_fabric_reset_core at once, and two core edges release it"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the eight chains are added by the layout after placement, and functional mode holds the shift enable low"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot"]
reason = "an AHB-Lite slave that takes every burst as single transfers reads neither the burst type nor the protection bits"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a transfer is taken on htrans[1] alone, since IDLE and BUSY both get a zero-wait OKAY and NONSEQ and SEQ are served alike"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# The grid is fed at both ends of every met5 strap, on the west and east die
# edges, 0.8 um inside the die.
[power]
sources.VPWR = [
  ["met5",     0.8,   38.08], ["met5",  1824.0,   38.08],
  ["met5",     0.8,   65.28], ["met5",  1824.0,   65.28],
  ["met5",     0.8,   92.48], ["met5",  1824.0,   92.48],
  ["met5",     0.8,  119.68], ["met5",  1824.0,  119.68],
  ["met5",     0.8,  146.88], ["met5",  1824.0,  146.88],
  ["met5",     0.8,  174.08], ["met5",  1824.0,  174.08],
  ["met5",     0.8,  201.28], ["met5",  1824.0,  201.28],
  ["met5",     0.8,  228.48], ["met5",  1824.0,  228.48],
  ["met5",     0.8,  255.68], ["met5",  1824.0,  255.68],
  ["met5",     0.8,  282.88], ["met5",  1824.0,  282.88],
  ["met5",     0.8,  310.08], ["met5",  1824.0,  310.08],
  ["met5",     0.8,  337.28], ["met5",  1824.0,  337.28],
  ["met5",     0.8,  364.48], ["met5",  1824.0,  364.48],
  ["met5",     0.8,  391.68], ["met5",  1824.0,  391.68],
  ["met5",     0.8,  418.88], ["met5",  1824.0,  418.88],
  ["met5",     0.8,  446.08], ["met5",  1824.0,  446.08],
  ["met5",     0.8,  473.28], ["met5",  1824.0,  473.28],
  ["met5",     0.8,  500.48], ["met5",  1824.0,  500.48],
  ["met5",     0.8,  527.68], ["met5",  1824.0,  527.68],
  ["met5",     0.8,  554.88], ["met5",  1824.0,  554.88],
  ["met5",     0.8,  582.08], ["met5",  1824.0,  582.08],
  ["met5",     0.8,  609.28], ["met5",  1824.0,  609.28],
  ["met5",     0.8,  636.48], ["met5",  1824.0,  636.48],
  ["met5",     0.8,  663.68], ["met5",  1824.0,  663.68],
  ["met5",     0.8,  690.88], ["met5",  1824.0,  690.88],
  ["met5",     0.8,  718.08], ["met5",  1824.0,  718.08],
  ["met5",     0.8,  745.28], ["met5",  1824.0,  745.28],
  ["met5",     0.8,  772.48], ["met5",  1824.0,  772.48],
  ["met5",     0.8,  799.68], ["met5",  1824.0,  799.68],
  ["met5",     0.8,  826.88], ["met5",  1824.0,  826.88],
  ["met5",     0.8,  854.08], ["met5",  1824.0,  854.08],
  ["met5",     0.8,  881.28], ["met5",  1824.0,  881.28],
  ["met5",     0.8,  908.48], ["met5",  1824.0,  908.48],
  ["met5",     0.8,  935.68], ["met5",  1824.0,  935.68],
  ["met5",     0.8,  962.88], ["met5",  1824.0,  962.88],
  ["met5",     0.8,  990.08], ["met5",  1824.0,  990.08],
  ["met5",     0.8, 1017.28], ["met5",  1824.0, 1017.28],
  ["met5",     0.8, 1044.48], ["met5",  1824.0, 1044.48],
  ["met5",     0.8, 1071.68], ["met5",  1824.0, 1071.68],
  ["met5",     0.8, 1098.88], ["met5",  1824.0, 1098.88],
  ["met5",     0.8, 1126.08], ["met5",  1824.0, 1126.08],
  ["met5",     0.8, 1153.28], ["met5",  1824.0, 1153.28],
  ["met5",     0.8, 1180.48], ["met5",  1824.0, 1180.48],
  ["met5",     0.8, 1207.68], ["met5",  1824.0, 1207.68],
]
sources.VGND = [
  ["met5",     0.8,   24.48], ["met5",  1824.0,   24.48],
  ["met5",     0.8,   51.68], ["met5",  1824.0,   51.68],
  ["met5",     0.8,   78.88], ["met5",  1824.0,   78.88],
  ["met5",     0.8,  106.08], ["met5",  1824.0,  106.08],
  ["met5",     0.8,  133.28], ["met5",  1824.0,  133.28],
  ["met5",     0.8,  160.48], ["met5",  1824.0,  160.48],
  ["met5",     0.8,  187.68], ["met5",  1824.0,  187.68],
  ["met5",     0.8,  214.88], ["met5",  1824.0,  214.88],
  ["met5",     0.8,  242.08], ["met5",  1824.0,  242.08],
  ["met5",     0.8,  269.28], ["met5",  1824.0,  269.28],
  ["met5",     0.8,  296.48], ["met5",  1824.0,  296.48],
  ["met5",     0.8,  323.68], ["met5",  1824.0,  323.68],
  ["met5",     0.8,  350.88], ["met5",  1824.0,  350.88],
  ["met5",     0.8,  378.08], ["met5",  1824.0,  378.08],
  ["met5",     0.8,  405.28], ["met5",  1824.0,  405.28],
  ["met5",     0.8,  432.48], ["met5",  1824.0,  432.48],
  ["met5",     0.8,  459.68], ["met5",  1824.0,  459.68],
  ["met5",     0.8,  486.88], ["met5",  1824.0,  486.88],
  ["met5",     0.8,  514.08], ["met5",  1824.0,  514.08],
  ["met5",     0.8,  541.28], ["met5",  1824.0,  541.28],
  ["met5",     0.8,  568.48], ["met5",  1824.0,  568.48],
  ["met5",     0.8,  595.68], ["met5",  1824.0,  595.68],
  ["met5",     0.8,  622.88], ["met5",  1824.0,  622.88],
  ["met5",     0.8,  650.08], ["met5",  1824.0,  650.08],
  ["met5",     0.8,  677.28], ["met5",  1824.0,  677.28],
  ["met5",     0.8,  704.48], ["met5",  1824.0,  704.48],
  ["met5",     0.8,  731.68], ["met5",  1824.0,  731.68],
  ["met5",     0.8,  758.88], ["met5",  1824.0,  758.88],
  ["met5",     0.8,  786.08], ["met5",  1824.0,  786.08],
  ["met5",     0.8,  813.28], ["met5",  1824.0,  813.28],
  ["met5",     0.8,  840.48], ["met5",  1824.0,  840.48],
  ["met5",     0.8,  867.68], ["met5",  1824.0,  867.68],
  ["met5",     0.8,  894.88], ["met5",  1824.0,  894.88],
  ["met5",     0.8,  922.08], ["met5",  1824.0,  922.08],
  ["met5",     0.8,  949.28], ["met5",  1824.0,  949.28],
  ["met5",     0.8,  976.48], ["met5",  1824.0,  976.48],
  ["met5",     0.8, 1003.68], ["met5",  1824.0, 1003.68],
  ["met5",     0.8, 1030.88], ["met5",  1824.0, 1030.88],
  ["met5",     0.8, 1058.08], ["met5",  1824.0, 1058.08],
  ["met5",     0.8, 1085.28], ["met5",  1824.0, 1085.28],
  ["met5",     0.8, 1112.48], ["met5",  1824.0, 1112.48],
  ["met5",     0.8, 1139.68], ["met5",  1824.0, 1139.68],
  ["met5",     0.8, 1166.88], ["met5",  1824.0, 1166.88],
  ["met5",     0.8, 1194.08], ["met5",  1824.0, 1194.08],
]

# -----------------------------------------------------------------------------
# Faults
# -----------------------------------------------------------------------------

[[fault]]
patch = "tests/faults/withdrawn_macro.patch"
command = "make -f tools/tools.mk synth"
says = "not in the memory list"
