include = "signoff/ibuf_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/ibuf_top/synth.v"
odb = "build/ibuf_top/final.odb"
gds = "build/ibuf_top/final.gds"

[vars]
port_views = "build/ibuf_port/views"

# The platform ships no layout of the SRAM, so it is a black box here: LEF,
# Liberty and model, and an empty cell in the GDS.
[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib"
model = "tb/fakeram_256x128.v"

[[macro]]
name = "ibuf_port"
lef = "$port_views/ibuf_port.lef"
gds = "build/ibuf_port/final.gds"
report = "build/ibuf_port/signoff/report.json"
lib = { slow = "$port_views/ibuf_port_slow.lib", typical = "$port_views/ibuf_port_typical.lib", fast = "$port_views/ibuf_port_fast.lib" }

# One VDD and one VSS bump every 50 um on each axis, as the switch's bump
# array gives them, each landed on the nearest M9 strap of its net.
[power]
sources.VDD = [
  ["M9", 26.68, 30.0], ["M9", 76.68, 30.0], ["M9", 126.68, 30.0], ["M9", 176.68, 30.0], ["M9", 226.68, 30.0],
  ["M9", 276.68, 30.0], ["M9", 326.68, 30.0], ["M9", 376.68, 30.0], ["M9", 426.68, 30.0], ["M9", 476.68, 30.0],
  ["M9", 26.68, 80.0], ["M9", 76.68, 80.0], ["M9", 126.68, 80.0], ["M9", 176.68, 80.0], ["M9", 226.68, 80.0],
  ["M9", 276.68, 80.0], ["M9", 326.68, 80.0], ["M9", 376.68, 80.0], ["M9", 426.68, 80.0], ["M9", 476.68, 80.0],
  ["M9", 26.68, 130.0], ["M9", 76.68, 130.0], ["M9", 126.68, 130.0], ["M9", 176.68, 130.0], ["M9", 226.68, 130.0],
  ["M9", 276.68, 130.0], ["M9", 326.68, 130.0], ["M9", 376.68, 130.0], ["M9", 426.68, 130.0], ["M9", 476.68, 130.0],
  ["M9", 26.68, 180.0], ["M9", 76.68, 180.0], ["M9", 126.68, 180.0], ["M9", 176.68, 180.0], ["M9", 226.68, 180.0],
  ["M9", 276.68, 180.0], ["M9", 326.68, 180.0], ["M9", 376.68, 180.0], ["M9", 426.68, 180.0], ["M9", 476.68, 180.0],
  ["M9", 26.68, 230.0], ["M9", 76.68, 230.0], ["M9", 126.68, 230.0], ["M9", 176.68, 230.0], ["M9", 226.68, 230.0],
  ["M9", 276.68, 230.0], ["M9", 326.68, 230.0], ["M9", 376.68, 230.0], ["M9", 426.68, 230.0], ["M9", 476.68, 230.0],
]
sources.VSS = [
  ["M9", 4.08, 55.0], ["M9", 54.08, 55.0], ["M9", 104.08, 55.0], ["M9", 154.08, 55.0], ["M9", 204.08, 55.0],
  ["M9", 254.08, 55.0], ["M9", 304.08, 55.0], ["M9", 354.08, 55.0], ["M9", 404.08, 55.0], ["M9", 454.08, 55.0],
  ["M9", 4.08, 105.0], ["M9", 54.08, 105.0], ["M9", 104.08, 105.0], ["M9", 154.08, 105.0], ["M9", 204.08, 105.0],
  ["M9", 254.08, 105.0], ["M9", 304.08, 105.0], ["M9", 354.08, 105.0], ["M9", 404.08, 105.0], ["M9", 454.08, 105.0],
  ["M9", 4.08, 155.0], ["M9", 54.08, 155.0], ["M9", 104.08, 155.0], ["M9", 154.08, 155.0], ["M9", 204.08, 155.0],
  ["M9", 254.08, 155.0], ["M9", 304.08, 155.0], ["M9", 354.08, 155.0], ["M9", 404.08, 155.0], ["M9", 454.08, 155.0],
  ["M9", 4.08, 205.0], ["M9", 54.08, 205.0], ["M9", 104.08, 205.0], ["M9", 154.08, 205.0], ["M9", 204.08, 205.0],
  ["M9", 254.08, 205.0], ["M9", 304.08, 205.0], ["M9", 354.08, 205.0], ["M9", 404.08, 205.0], ["M9", 454.08, 205.0],
  ["M9", 4.08, 255.0], ["M9", 54.08, 255.0], ["M9", 104.08, 255.0], ["M9", 154.08, 255.0], ["M9", 204.08, 255.0],
  ["M9", 254.08, 255.0], ["M9", 304.08, 255.0], ["M9", 354.08, 255.0], ["M9", 404.08, 255.0], ["M9", 454.08, 255.0],
]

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
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "presetn"]
reason = "asynchronous at the pins and synchronized in u_core_reset_sync and u_apb"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rx*_rst_n"]
to = ["u_port*.rx_rst_n"]
reason = "each receive reset is wired straight to its partition, which synchronizes it in u_rx_reset_sync; the partition's own sign-off checks that crossing"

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

[[allow]]
what = "unread_input"
names = ["penable"]
reason = "the APB interface takes an access up on psel alone, since pready can rise only some cycles later, in the access phase; penable is part of the standard port list"
