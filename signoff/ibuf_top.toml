include = "signoff/ibuf_top.limits.toml"
design = "design.json"

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib"
gds = "$FLOW_HOME/platforms/asap7/gds/fakeram_256x128.gds"
model = "tb/fakeram_256x128.v"

[[macro]]
name = "ibuf_port"
lef = "build/ibuf_port/views/ibuf_port.lef"
lib = { slow = "build/ibuf_port/views/ibuf_port_slow.lib", fast = "build/ibuf_port/views/ibuf_port_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/ibuf_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ibuf_top.shift.sdc"]

[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_pct = [10.0, 40.0]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_in"]
modes = ["shift"]
input_ns = [1.0, 4.0]

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["rx*_data", "rx*_valid", "rx*_sop", "rx*_eop", "rx*_empty", "rx*_error"]
modes = ["shift"]
input_ns = [0.080, 1.150]

[[timing.port]]
name = ["slot_credit", "nbr_in"]
modes = ["shift"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = ["slot_data", "slot_valid", "slot_sop", "slot_eop", "slot_class", "slot_port", "slot_bytes"]
modes = ["shift"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["nbr_out"]
modes = ["shift"]
output_ns = [0.0, 0.550]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["prdata", "pready", "pslverr"]
modes = ["shift"]
output_ns = [0.0, 4.0]

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "presetn"]
reason = "the resets are held inactive for the whole shift, and scan may stitch their synchronizers into chains"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "presetn"]
reason = "asynchronous at the pins and synchronized in u_core_reset_sync and u_apb"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb*request", "u_apb*acknowledge", "core_reset_b"]
reason = "four-phase request and acknowledge of the APB crossing, and the core reset state seen on pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb*held_write", "u_apb*held_addr", "u_apb*held_wdata", "u_apb*held_rdata"]
reason = "held access and read data, sampled only after the request or acknowledge has been synchronized"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL ties the top chains' outputs low and passes the partitions' scan ports through, and the chains are stitched in the layout flow"
