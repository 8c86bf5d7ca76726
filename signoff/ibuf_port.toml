include = "signoff/ibuf_port.limits.toml"
design = "designs/ibuf_port.json"
patience = 2

[files]
synth = "build/ibuf_port/synth.v"
odb = "build/ibuf_port/final.odb"
gds = "build/ibuf_port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ibuf_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ibuf_port.shift.sdc"]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["rx_data", "rx_valid", "rx_sop", "rx_eop", "rx_empty", "rx_error"]
input_ns = [0.080, 1.150]

[[timing.port]]
name = ["core_rst_n", "enable", "ring_split", "wr0_ack", "wr1_ack", "rd_done", "desc_pop",
        "cfg_sel", "cfg_write", "cfg_addr", "cfg_wdata"]
input_ns = [0.050, 0.770]

[[timing.port]]
name = ["wrq_high", "desc_valid", "desc_len", "desc_addr", "cfg_rdata", "cfg_ack"]
output_ns = [-0.020, 0.770]

[[timing.port]]
name = ["wr0_req", "wr0_addr", "wr0_data", "wr1_req", "wr1_addr", "wr1_data"]
output_ns = [-0.020, 0.820]

[[timing.port]]
name = ["scan_in"]
modes = ["shift"]
input_ns = [1.0, 4.0]

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_pct = [10.0, 40.0]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_pct = [0.0, 40.0]

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rx_rst_n"]
reason = "asynchronous at the pin and synchronized in u_rx_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_elastic*"]
to = ["u_elastic*u_write_pointer_sync*stage1", "u_elastic*u_read_pointer_sync*stage1"]
gated_by = ["u_elastic*rx_clear", "u_elastic*core_clear"]
reason = "Gray pointers of the elastic buffer, named by their synchronizers because synthesis may merge the top Gray bit into the binary pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_elastic*rx_request", "u_elastic*rx_flushed", "u_elastic*core_clear", "u_elastic*core_flush_request"]
reason = "level handshake that resets both sides of the elastic buffer"

[[crossing]]
scheme = "qualified"
from = ["u_elastic*g_row*word"]
reason = "elastic buffer rows, read only below the synchronized write pointer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL ties the scan outputs low, and the chains are stitched in the layout flow"
