kind = "block"
kit = "asap7"
cells = 38000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["rx*_clk"]
modes = ["func"]
period_ns = 2.5597
uncertainty_ns = [0.008, 0.0768]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.port]]
name = ["rx*_data", "rx*_valid", "rx*_sop", "rx*_eop", "rx*_empty", "rx*_error"]
modes = ["func"]
input_ns = [0.080, 1.150]

[[timing.port]]
name = ["slot_credit"]
modes = ["func"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = ["slot_data", "slot_valid", "slot_sop", "slot_eop", "slot_class", "slot_port", "slot_bytes"]
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["nbr_in"]
modes = ["func"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = ["nbr_out"]
modes = ["func"]
output_ns = [0.0, 0.550]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["prdata", "pready", "pslverr"]
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_segment_fill_pct"
min = 90.0
