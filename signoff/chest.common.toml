# ports, macros, scan and crossings of every level

# scan ports carry no data in functional mode, but stay timed there with the sample ports' budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["macros/fakeram_32x46.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

# scan is stitched after placement, functional mode compares with the RTL
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_link.active_enable", "u_core_link.core_idle", "u_core_link.core_ready", "u_core_link.u_settings.acknowledge", "u_core_link.u_status.request", "u_core_link.u_table.acknowledge", "u_ring.u_registers.u_settings.request", "u_ring.u_registers.u_status.acknowledge", "u_ring.u_registers.u_table.request"]
reason = "status levels and four-phase request and acknowledge, each into a two-flop synchronizer of the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_core_link.u_status.word"]
to = ["u_ring.u_registers.status"]
reason = "the status word is held while its request is high and is loaded once the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_registers.u_table.word"]
to = ["u_core_link.quarter_address", "u_core_link.quarter_write", "u_core_link.row_data", "u_core_link.row_write"]
reason = "the table word is held while its request is high and is loaded once the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_registers.u_settings.word"]
to = ["u_core_link.pending_word"]
reason = "the settings word is held while its request is high and is loaded once the synchronized request arrives"
