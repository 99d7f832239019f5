# -----------------------------------------------------------------------------
# common.toml : sign-off settings of every release and configuration of
# ppm_demapper
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------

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
# Decks
# -----------------------------------------------------------------------------

# The kit's density rules run on the block as streamed, without metal fill,
# which the chip adds, and with the decap cells, whose li1 bears on them.
[decks]
density = true

