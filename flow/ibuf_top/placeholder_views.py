#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# OUTLINE
# Partition outline of the plan (2,280 sites by 228 rows).
WIDTH = 123.12
HEIGHT = 61.56
SIGNAL_PITCH = 0.048          # M5 track pitch
PIN_LENGTH = 0.4
STRAP_WIDTH = 0.544           # M6 supply pins
STRAP_STEP = 5.4

# BOUNDARY TIMING, PS
# Partition side of a registered boundary path, and its hold figures.
CORNERS = {
    "slow": {"setup": 200.0, "hold": 50.0, "clock_to_pin": 200.0, "rx_setup": 100.0, "slew": 30.0},
    "fast": {"setup": 80.0, "hold": 50.0, "clock_to_pin": 20.0, "rx_setup": 40.0, "slew": 10.0},
}


def read_ports(rtl):
    text = Path(rtl).read_text()
    header = text[text.index("module ibuf_port"):text.index(");")]
    ports = []
    for direction, msb, name in re.findall(
            r"(input|output)\s+logic\s+(?:\[(\d+):0\]\s+)?(\w+)", header):
        ports.append((name, direction, int(msb) + 1 if msb else 1))
    return ports


def bits(name, width):
    if width == 1:
        return [name]
    return [f"{name}[{index}]" for index in range(width)]


def edge_order(ports):
    by_name = {name: (direction, width) for name, direction, width in ports}
    north_controls = ["rx_valid", "rx_sop", "rx_eop", "rx_empty", "rx_error",
                      "rx_rst_n", "rx_clk", "scan_in", "scan_out"]
    write_ports = ["wr0_req", "wr0_ack", "wr0_addr", "wr0_data",
                   "wr1_req", "wr1_ack", "wr1_addr", "wr1_data"]
    rx_data = bits("rx_data", 128)
    north = rx_data[:64] + [b for name in north_controls for b in bits(name, by_name[name][1])] \
        + rx_data[64:]
    west_half = [b for name in write_ports for b in bits(name, by_name[name][1])]
    placed = set(["rx_data"] + north_controls + write_ports)
    east_half = [b for name, _, width in ports if name not in placed for b in bits(name, width)]
    return north, west_half, east_half


def spread(names, start, end):
    tracks = int((end - start) / SIGNAL_PITCH)
    step = tracks // len(names)
    if step < 2:
        sys.exit(f"{len(names)} pins do not fit between {start} and {end}")
    first = round(start / SIGNAL_PITCH) + (tracks - step * (len(names) - 1)) // 2
    return [(name, (first + index * step) * SIGNAL_PITCH) for index, name in enumerate(names)]


def write_lef(path, ports):
    directions = {}
    for name, direction, width in ports:
        for bit in bits(name, width):
            directions[bit] = direction
    north, west_half, east_half = edge_order(ports)
    pins = [(name, x, "N") for name, x in spread(north, 0.5, WIDTH - 0.5)]
    pins += [(name, x, "S") for name, x in spread(west_half, 0.5, WIDTH / 2 - 0.5)]
    pins += [(name, x, "S") for name, x in spread(east_half, WIDTH / 2 + 0.5, WIDTH - 0.5)]

    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             "MACRO ibuf_port", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", "  FOREIGN ibuf_port 0 0 ;",
             f"  SIZE {WIDTH:.3f} BY {HEIGHT:.3f} ;", "  SYMMETRY X Y ;"]
    for name, x, edge in pins:
        low = HEIGHT - PIN_LENGTH if edge == "N" else 0.0
        use = "CLOCK" if name in ("rx_clk", "core_clk") else "SIGNAL"
        lines += [f"  PIN {name}",
                  f"    DIRECTION {directions[name].upper()} ;",
                  f"    USE {use} ;",
                  "    PORT",
                  "      LAYER M5 ;",
                  f"        RECT {x - 0.012:.3f} {low:.3f} {x + 0.012:.3f} {low + PIN_LENGTH:.3f} ;",
                  "    END",
                  f"  END {name}"]
    for index, net in enumerate(["VDD", "VSS"]):
        use = "POWER" if net == "VDD" else "GROUND"
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT",
                  "      LAYER M6 ;"]
        y = STRAP_STEP / 2 + index * STRAP_STEP
        while y + STRAP_WIDTH / 2 < HEIGHT - 1.0:
            lines.append(f"        RECT 1.000 {y - STRAP_WIDTH / 2:.3f} {WIDTH - 1.0:.3f} "
                         f"{y + STRAP_WIDTH / 2:.3f} ;")
            y += 2 * STRAP_STEP
        lines += ["    END", f"  END {net}"]
    # Pins must stay outside the M5 blockage, which stops short of both long edges.
    lines += ["  OBS"]
    for layer in ["M1", "M2", "M3", "M4", "M6"]:
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {WIDTH:.3f} {HEIGHT:.3f} ;"]
    lines += ["    LAYER M5 ;",
              f"      RECT 0.000 {PIN_LENGTH + 0.1:.3f} {WIDTH:.3f} {HEIGHT - PIN_LENGTH - 0.1:.3f} ;",
              "  END", "END ibuf_port", "", "END LIBRARY", ""]
    Path(path).write_text("\n".join(lines))


def timing_groups(name, direction, figures):
    receive = name.startswith("rx_")
    clock = "rx_clk" if receive else "core_clk"
    if name in ("rx_clk", "core_clk", "rx_rst_n", "scan_en") or name.startswith("scan_"):
        return []
    if direction == "input":
        setup = figures["rx_setup"] if receive else figures["setup"]
        return [("setup_rising", clock, "rise_constraint", "fall_constraint", setup),
                ("hold_rising", clock, "rise_constraint", "fall_constraint", figures["hold"])]
    return [("rising_edge", clock, "cell_rise", "cell_fall", figures["clock_to_pin"])]


def write_liberty(path, corner, ports):
    figures = CORNERS[corner]
    lines = [f"library (ibuf_port_{corner}) {{",
             "  delay_model : table_lookup ;",
             '  time_unit : "1ps" ;',
             '  voltage_unit : "1V" ;',
             '  current_unit : "1mA" ;',
             '  pulling_resistance_unit : "1kohm" ;',
             "  capacitive_load_unit (1, ff) ;",
             '  leakage_power_unit : "1nW" ;',
             "  input_threshold_pct_rise : 50 ;", "  input_threshold_pct_fall : 50 ;",
             "  output_threshold_pct_rise : 50 ;", "  output_threshold_pct_fall : 50 ;",
             "  slew_lower_threshold_pct_rise : 10 ;", "  slew_lower_threshold_pct_fall : 10 ;",
             "  slew_upper_threshold_pct_rise : 90 ;", "  slew_upper_threshold_pct_fall : 90 ;",
             "  nom_voltage : 0.7 ;"]
    widths = sorted({width for _, _, width in ports if width > 1})
    for width in widths:
        lines += [f"  type (bus_{width}) {{", "    base_type : array ;", "    data_type : bit ;",
                  f"    bit_width : {width} ;", f"    bit_from : {width - 1} ;", "    bit_to : 0 ;",
                  "  }"]
    lines += ["  cell (ibuf_port) {", f"    area : {WIDTH * HEIGHT:.2f} ;",
              "    is_macro_cell : true ;", "    dont_touch : true ;", "    dont_use : true ;"]
    for name, direction, width in ports:
        body = [f"      direction : {direction} ;"]
        if direction == "input":
            body.append("      capacitance : 1.0 ;")
        if name in ("rx_clk", "core_clk"):
            body.append("      clock : true ;")
        for kind, clock, rise, fall, value in timing_groups(name, direction, figures):
            body += ["      timing () {", f'        related_pin : "{clock}" ;',
                     f"        timing_type : {kind} ;",
                     f'        {rise} (scalar) {{ values ("{value:.1f}") ; }}',
                     f'        {fall} (scalar) {{ values ("{value:.1f}") ; }}']
            if kind == "rising_edge":
                body += [f'        rise_transition (scalar) {{ values ("{figures["slew"]:.1f}") ; }}',
                         f'        fall_transition (scalar) {{ values ("{figures["slew"]:.1f}") ; }}']
            body.append("      }")
        if width > 1:
            lines += [f"    bus ({name}) {{", f"      bus_type : bus_{width} ;"] + body + ["    }"]
        else:
            lines += [f"    pin ({name}) {{"] + body + ["    }"]
    lines += ["  }", "}", ""]
    Path(path).write_text("\n".join(lines))


# Functional constraints in ps, reduced to clocks, modes and port budgets.
SDC = """\
# CLOCKS
create_clock -name core_clk -period 1000.0 [get_ports core_clk]
set_clock_uncertainty -setup 30.0 [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]

foreach port {0 1 2 3 4 5 6 7} {
  create_clock -name rx${port}_clk -period 2559.7 [get_ports rx${port}_clk]
  set_clock_uncertainty -setup 77.0 [get_clocks rx${port}_clk]
  set_clock_uncertainty -hold 8.0 [get_clocks rx${port}_clk]
}

create_clock -name pclk -period 10000.0 [get_ports pclk]
set_clock_uncertainty -setup 300.0 [get_clocks pclk]
set_clock_uncertainty -hold 8.0 [get_clocks pclk]

# The core, APB and receive clocks come from unrelated sources, and every
# crossing between them is a synchronizer, a Gray-pointer FIFO or a held-data
# handshake.
set_clock_groups -asynchronous -group core_clk -group pclk \\
  -group rx0_clk -group rx1_clk -group rx2_clk -group rx3_clk \\
  -group rx4_clk -group rx5_clk -group rx6_clk -group rx7_clk

# MODE
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# MAC RECEIVE
foreach port {0 1 2 3 4 5 6 7} {
  set inputs [get_ports "rx${port}_data* rx${port}_valid rx${port}_sop rx${port}_eop rx${port}_empty* rx${port}_error"]
  set_input_delay -max 1150.0 -clock rx${port}_clk $inputs
  set_input_delay -min 80.0 -clock rx${port}_clk $inputs
}

# SLOT BUS AND NEIGHBOR BUS
set_output_delay 500.0 -clock core_clk [get_ports "slot_data* slot_valid* slot_sop* slot_eop* slot_class* slot_port* slot_bytes*"]
set_input_delay 550.0 -clock core_clk [get_ports slot_credit]
set_input_delay 550.0 -clock core_clk [get_ports nbr_in*]
set_output_delay 550.0 -clock core_clk [get_ports nbr_out*]

# APB
set_input_delay 4000.0 -clock pclk [get_ports "psel penable pwrite paddr* pwdata*"]
set_output_delay 4000.0 -clock pclk [get_ports "prdata* pready pslverr"]

set_load 2.0 [all_outputs]
"""


# Stand-ins, used only until the placed partition views and the functional
# constraints exist.
def main():
    if len(sys.argv) != 3:
        sys.exit("usage: placeholder_views.py RTL OUTPUT_DIR")
    ports = read_ports(sys.argv[1])
    output = Path(sys.argv[2])
    output.mkdir(parents=True, exist_ok=True)
    write_lef(output / "ibuf_port.lef", ports)
    for corner in CORNERS:
        write_liberty(output / f"ibuf_port_{corner}.lib", corner, ports)
        (output / f"ibuf_port_{corner}_clocks.tcl").write_text("set partition_rx_means {0 0.0 150 0.0}\n")
    (output / "ibuf_top.func.sdc").write_text(SDC)


if __name__ == "__main__":
    main()
