#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

NORTH_PORTS = re.compile(r"^(rx_|scan_in|scan_out)")
BUFFER_CELLS = re.compile(r"^(BUF|HB)")
SCAN_FLOP = re.compile(r"^SDFH")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

# TARGETS
UTILIZATION_PCT = 58.0
UTILIZATION_TOLERANCE_PCT = 2.0
ASPECT = 2.0                     # width over height
ASPECT_TOLERANCE = 0.05
TOP_ROUTING_LAYER = "M6"

# CHAINS AND TREES
# Chains 0 and 1 shift on the receive tree, 2 and 3 on the core tree.
CHAIN_TREES = {0: "rx_clk", 1: "rx_clk", 2: "core_clk", 3: "core_clk"}


def read_config(path):
    settings = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^export\s+(\w+)\s*:?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    """Width and height of every macro and site, in um."""
    sizes = {}
    for path in paths:
        name = None
        for line in path.read_text().splitlines():
            words = line.split()
            if words[:1] in (["MACRO"], ["SITE"]) and len(words) == 2:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def def_statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        raise ValueError(f"no {section} section")
    return [statement.split() for statement in match.group(1).split(";") if statement.strip()]


def read_def(path):
    text = path.read_text()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die

    rows = re.findall(r"^ROW \S+ (\S+) -?\d+ -?\d+ \S+ DO (\d+) BY (\d+) STEP (\d+) \d+", text, re.M)
    design["rows"] = [(site, int(count_x), int(count_y), int(step)) for site, count_x, count_y, step in rows]

    components = {}
    for words in def_statements(text, "COMPONENTS"):
        components[words[1]] = {"master": words[2], "placed": "PLACED" in words or "FIXED" in words}
    design["components"] = components

    pins = {}
    for words in def_statements(text, "PINS"):
        pin = {"net": words[words.index("NET") + 1] if "NET" in words else None, "box": None}
        pin["layers"] = {words[index + 1] for index, word in enumerate(words) if word == "LAYER"}
        for status in ("FIXED", "PLACED"):
            if status in words and "LAYER" in words:
                index = words.index(status)
                x, y = int(words[index + 2]), int(words[index + 3])
                layer = words.index("LAYER")
                low_x, low_y, high_x, high_y = (int(words[layer + offset]) for offset in (3, 4, 7, 8))
                pin["box"] = (x + low_x, y + low_y, x + high_x, y + high_y)
        pin["special"] = "SPECIAL" in words
        pins[words[1]] = pin
    design["pins"] = pins

    nets = {}
    for words in def_statements(text, "NETS"):
        connections = []
        for index, word in enumerate(words):
            if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                connections.append((words[index + 1], words[index + 2]))
        nets[words[1]] = connections
    design["nets"] = nets
    return design


class Netlist:
    def __init__(self, design):
        self.components = design["components"]
        self.pin_net = {}
        self.port_net = {}
        self.net_sinks = {}
        for net, connections in design["nets"].items():
            for owner, pin in connections:
                if owner == "PIN":
                    self.port_net[pin] = net
                else:
                    self.pin_net[(owner, pin)] = net
            self.net_sinks[net] = connections

    def master(self, name):
        return self.components[name]["master"]

    def loads(self, net, pin_names):
        """Instance pins named in pin_names on the net, found through buffers."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in self.net_sinks.get(current, []):
                if owner == "PIN":
                    continue
                if BUFFER_CELLS.match(self.master(owner)) and pin == "A":
                    output = self.pin_net.get((owner, "Y"))
                    if output:
                        pending.append(output)
                elif pin in pin_names:
                    found.append((owner, pin))
        return found

    def reaches_port(self, net, port):
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in self.net_sinks.get(current, []):
                if owner == "PIN" and pin == port:
                    return True
                if owner != "PIN" and BUFFER_CELLS.match(self.master(owner)) and pin == "A":
                    output = self.pin_net.get((owner, "Y"))
                    if output:
                        pending.append(output)
        return False

    def clock_tree(self, port):
        flops = set()
        pending = [self.port_net.get(port)]
        while pending:
            net = pending.pop()
            if net is None:
                continue
            for owner, pin in self.loads(net, {"CLK"}):
                if CLOCK_GATE.match(self.master(owner)):
                    pending.append(self.pin_net.get((owner, "GCLK")))
                else:
                    flops.add(owner)
        return flops

    def chain(self, index):
        """Flops from scan_in[index] to scan_out[index], or an error text."""
        members = []
        net = self.port_net.get(f"scan_in[{index}]")
        if net is None:
            return None, "scan_in is not connected"
        while not self.reaches_port(net, f"scan_out[{index}]"):
            loads = self.loads(net, {"SI"})
            if len(loads) != 1:
                return None, f"{len(loads)} scan inputs after {members[-1] if members else 'scan_in'}"
            flop = loads[0][0]
            if flop in members:
                return None, f"loop at {flop}"
            members.append(flop)
            net = self.pin_net.get((flop, "QN"))
            if net is None:
                return None, f"{flop} drives nothing"
        return members, None


def layer_index(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else -1


def main():
    parser = argparse.ArgumentParser(description="Hold a placed partition to its floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--config", required=True, type=Path)
    parser.add_argument("--lef", action="append", type=Path, default=[])
    arguments = parser.parse_args()

    results = []

    def judge(item, passed, detail):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}")

    # INPUTS
    missing = [str(path) for path in [arguments.def_file, arguments.config, *arguments.lef] if not path.is_file()]
    if not arguments.lef:
        missing.append("no --lef given")
    if missing:
        judge("inputs", False, "missing " + ", ".join(missing))
        return 1
    try:
        settings = read_config(arguments.config)
        sizes = read_lef_sizes(arguments.lef)
        design = read_def(arguments.def_file)
    except (ValueError, AttributeError, IndexError) as error:
        judge("inputs", False, f"cannot read: {error}")
        return 1
    units = design["units"]
    x_low, y_low, x_high, y_high = design["die"]
    width = (x_high - x_low) / units
    height = (y_high - y_low) / units

    # UTILIZATION
    # As the layout sign-off counts it: every cell, taps included, over the rows.
    core_area = 0.0
    for site, count_x, count_y, step in design["rows"]:
        core_area += count_x * step / units * count_y * sizes.get(site, (0.0, 0.0))[1]
    masters = [part["master"] for part in design["components"].values()]
    unknown = sorted({master for master in masters if master not in sizes})
    cell_area = sum(sizes[master][0] * sizes[master][1] for master in masters if master in sizes)
    utilization = 100 * cell_area / core_area if core_area else float("nan")
    unplaced = [name for name, part in design["components"].items() if not part["placed"]]
    judge("utilization", not unknown and not unplaced
          and abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
          f"{utilization:.1f}% of the core (target {UTILIZATION_PCT:g} +- {UTILIZATION_TOLERANCE_PCT:g},"
          f" sized at {settings.get('CORE_UTILIZATION')}% of the synthesized cells)"
          + (f", no LEF size for {unknown[:3]}" if unknown else "")
          + (f", {len(unplaced)} cells unplaced" if unplaced else ""))

    # ASPECT RATIO
    aspect = width / height
    setting = 1 / float(settings.get("CORE_ASPECT_RATIO", "nan"))
    judge("aspect", abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE and setting == ASPECT,
          f"{width:.2f} x {height:.2f} um, {aspect:.3f}:1, setting {setting:g}:1"
          f" (target {ASPECT:g}:1 +- {100 * ASPECT_TOLERANCE:g}%)")

    # PIN SIDES
    supply = {name for name, pin in design["pins"].items() if pin["net"] in ("VDD", "VSS")}
    signal_pins = [name for name in design["pins"] if name not in supply]
    wrong = []
    for name in signal_pins:
        box = design["pins"][name]["box"]
        if box is None:
            wrong.append(f"{name} unplaced")
            continue
        if box[3] == y_high:
            side = "north"
        elif box[1] == y_low:
            side = "south"
        else:
            side = "west or east or inside"
        expected_side = "north" if NORTH_PORTS.match(name) else "south"
        if side != expected_side:
            wrong.append(f"{name} {side}")
    judge("pin sides", bool(signal_pins) and not wrong,
          f"{len(signal_pins)} pins, receive and scan north, core interface south"
          + (f"; {len(wrong)} wrong: {', '.join(wrong[:5])}" if wrong else ""))

    # ROUTING LAYERS
    top = settings.get("MAX_ROUTING_LAYER")
    bottom = settings.get("MIN_ROUTING_LAYER")
    high_pins = [name for name in signal_pins
                 if any(layer_index(layer) < 0 or layer_index(layer) > layer_index(top)
                        for layer in design["pins"][name]["layers"])]
    supply_layers = set().union(*(design["pins"][name]["layers"] for name in supply)) if supply else set()
    judge("routing layers",
          top == TOP_ROUTING_LAYER and bottom is not None and not high_pins and supply_layers == {TOP_ROUTING_LAYER},
          f"signals {bottom} to {top}, supply pins on {sorted(supply_layers)} ({TOP_ROUTING_LAYER} wanted for both)"
          + (f"; pins above the top layer: {high_pins[:5]}" if high_pins else ""))

    # SCAN
    netlist = Netlist(design)
    plain = sorted(name for name, part in design["components"].items() if PLAIN_FLOP.match(part["master"]))
    scan_flops = {name for name, part in design["components"].items() if SCAN_FLOP.match(part["master"])}
    judge("scan flops", not plain and bool(scan_flops),
          f"{len(scan_flops)} scan flops" + (f", {len(plain)} plain flops: {plain[:3]}" if plain else ""))

    scan_enable = netlist.port_net.get("scan_en")
    enabled = {owner for owner, _ in netlist.loads(scan_enable, {"SE"})} if scan_enable else set()
    judge("scan enable", scan_flops <= enabled, f"{len(scan_flops & enabled)} of {len(scan_flops)} SE pins on scan_en")

    trees = {port: netlist.clock_tree(port) for port in set(CHAIN_TREES.values())}
    stitched = set()
    for index, tree in CHAIN_TREES.items():
        members, error = netlist.chain(index)
        if error:
            judge(f"chain {index}", False, error)
            continue
        stitched.update(members)
        off_tree = [flop for flop in members if flop not in trees[tree]]
        last = members[-1] if members else ""
        ends_on_first_stage = bool(re.search(r"_sync/stage1", last.replace("\\", "")))
        judge(f"chain {index}", bool(members) and not off_tree and not ends_on_first_stage,
              f"{len(members)} flops on {tree}"
              + (f", {len(off_tree)} off the tree: {off_tree[:3]}" if off_tree else "")
              + (f", ends on the first stage {last}" if ends_on_first_stage else ""))
    loose = scan_flops - stitched
    judge("chain coverage", not loose and len(stitched) == len(scan_flops),
          f"{len(stitched)} of {len(scan_flops)} scan flops on the four chains")

    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
