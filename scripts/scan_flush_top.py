#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import shutil
import signal
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from scan_flush import CHAIN_TREES, parse_netlist, run, trace_chains, write_models  # noqa: E402

BENCH = "tests/scan_flush_top_tb.sv"
SRAM_MODEL = "tb/fakeram_256x128.v"
PORTS = 8
PORT_CHAINS = 4
CHAINS = 37
FLOP_PREFIXES = ("SDF", "DFF", "DHL", "DLL")
MUX_NAME = re.compile(r"^\\?u_(core|apb|rx\d+)_clock_mux/u_select$")
MACRO_PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]*)\s*\)")
STATEMENT_START = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.MULTILINE)
SIMULATOR_CHATTER = re.compile(r"^(- |\S+: \$finish called at |VCD info|\s*$)")


def chain_tree(chain):
    if chain < PORTS * PORT_CHAINS:
        port, local = divmod(chain, PORT_CHAINS)
        return f"rx{port}" if CHAIN_TREES[local] == "rx_clk" else "core"
    return "apb" if chain == CHAINS - 1 else "core"


def bus_bits(ports):
    buses = {}
    for name in ports:
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
    return {name: [f"{name}[{bit}]" for bit in sorted(bits, reverse=True)] for name, bits in buses.items()}


# MACRO INSTANCES
# parse_netlist drops the bus concatenations that write_verilog uses on the pins of a block or
# memory, so the pins of ibuf_port and fakeram_256x128 are read again here, bit by bit.
def macro_pins(text, cell, ports):
    buses = bus_bits(ports)
    found = {}
    problems = []
    for match in re.finditer(rf"^\s*{cell}\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", text, re.MULTILINE | re.DOTALL):
        name = match.group(1).strip()
        pins = {}
        for pin, expression in MACRO_PIN.findall(match.group(2)):
            expression = expression.strip()
            if expression.startswith("{"):
                items = [item.strip() for item in expression[1:-1].split(",")]
                bits = buses.get(pin, [])
                if len(items) != len(bits):
                    problems.append(f"{name}: {len(items)} nets on the {len(bits)}-bit pin {pin}")
                    continue
                pins.update(zip(bits, items))
            elif pin in buses:
                problems.append(f"{name}: bus pin {pin} is connected to the single net '{expression}'")
            else:
                pins[pin] = expression
        unknown = set(pins) - set(ports)
        if unknown:
            problems.append(f"{name}: pins {sorted(unknown)[:3]} are not ports of {cell}")
        found[name] = pins
    return found, problems


def sram_ports(path):
    ports = {}
    for direction, high, low, name in re.findall(r"^\s*(input|output)\s+(?:reg\s+)?(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;",
                                                  path.read_text(), re.MULTILINE):
        if high:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports


# CHAIN TRACE OF THE TOP
def trace_top(text, ports, instances, outputs, port_ports, port_chains):
    problems = []
    macros = {"ibuf_port": port_ports, "fakeram_256x128": sram_ports(pathlib.Path(SRAM_MODEL))}
    for cell, cell_ports in macros.items():
        pins, found = macro_pins(text, cell, cell_ports)
        problems += found
        for name, connections in pins.items():
            instances[name] = (cell, connections)
        outputs[cell] = {pin for pin, direction in cell_ports.items() if direction == "output"}
    partitions = sorted(name for name, (cell, _) in instances.items() if cell == "ibuf_port")
    expected = [f"u_port{port}" for port in range(PORTS)]
    if partitions != expected:
        problems.append(f"partition instances are {partitions}, not {expected}")

    outputs = dict(outputs, assign={"Y"})
    drivers = {}
    for name, direction in ports.items():
        if direction == "input":
            drivers[name] = ("port", name)
    for name, (cell, pins) in instances.items():
        if cell not in outputs:
            problems.append(f"{name}: no model for {cell}")
            continue
        for pin, net in pins.items():
            if net and pin in outputs[cell]:
                if net in drivers:
                    problems.append(f"net {net} has two drivers, {drivers[net]} and {name} {pin}")
                drivers[net] = (name, pin)

    def clock_tree(net):
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = drivers.get(net)
            if driver is None:
                return f"undriven net {net}"
            if driver[0] == "port":
                return f"port {driver[1]}"
            cell, pins = instances[driver[0]]
            if cell.startswith(("BUF", "INV", "HB")) or cell == "assign":
                net = pins.get("A", "")
            elif cell.startswith("ICG"):
                net = pins.get("CLK", "")
            else:
                mux = MUX_NAME.match(driver[0])
                return mux.group(1) if mux and cell.startswith("AO22") else f"{cell} {driver[0]}"
        return f"loop at {net}"

    owner = {}
    segment_owner = {}
    chains = {}
    for chain in range(CHAINS):
        tree = chain_tree(chain)
        order = []
        inverters = 0
        net = f"scan_out[{chain}]"
        seen = set()
        while True:
            if net in seen:
                problems.append(f"chain {chain}: loop at net {net}")
                break
            seen.add(net)
            if not net:
                problems.append(f"chain {chain}: broken, scan input of {order[-1] if order else 'the last stage'} "
                                "is unconnected")
                break
            driver = drivers.get(net)
            if driver is None:
                problems.append(f"chain {chain}: broken, net {net} has no driver")
                break
            if driver[0] == "port":
                if driver[1] != f"scan_in[{chain}]":
                    problems.append(f"chain {chain}: starts at port {driver[1]}")
                break
            name, pin = driver
            cell, pins = instances[name]
            segment = re.match(r"^scan_out\[(\d+)\]$", pin) if cell == "ibuf_port" else None
            if cell.startswith(("BUF", "HB")) or cell == "assign":
                net = pins.get("A", "")
            elif cell.startswith("INV"):
                inverters += 1
                net = pins.get("A", "")
            elif cell.startswith("SDFH") and pin == "QN":
                if clock_tree(pins.get("CLK", "")) != tree:
                    problems.append(f"chain {chain}: {name} is clocked from {clock_tree(pins.get('CLK', ''))}, "
                                    f"not the {tree} tree")
                order.append((name, 1))
                net = pins.get("SI", "")
            elif segment:
                local = int(segment.group(1))
                length, _, port_inverters = port_chains[local]
                partition_clock = CHAIN_TREES[local]
                root = clock_tree(pins.get(partition_clock, ""))
                if root != tree:
                    problems.append(f"chain {chain}: {name} chain {local} ({partition_clock}) is clocked from "
                                    f"{root}, not the {tree} tree")
                if (name, local) in segment_owner:
                    problems.append(f"{name} chain {local} is on chains {segment_owner[(name, local)]} and {chain}")
                segment_owner[(name, local)] = chain
                order.append((f"{name} chain {local}", length))
                inverters += port_inverters
                net = pins.get(f"scan_in[{local}]", "")
            else:
                problems.append(f"chain {chain}: broken, net '{net}' is driven by {cell} {name} pin {pin}")
                break
        order.reverse()
        for stage, _ in order:
            if stage in owner:
                problems.append(f"{stage} is on chains {owner[stage]} and {chain}")
            owner[stage] = chain
        length = sum(count for _, count in order)
        chains[chain] = (order, length, (length + inverters) % 2, inverters)

    # Chains of the top and the partitions' own chains are covered once each
    flops = {name for name, (cell, _) in instances.items() if cell.startswith(FLOP_PREFIXES)}
    stray = sorted(flops - set(owner))
    if stray:
        problems.append(f"{len(stray)} top flops on no chain, first {stray[0]} ({instances[stray[0]][0]})")
    for partition in partitions:
        for local in range(PORT_CHAINS):
            if (partition, local) not in segment_owner:
                problems.append(f"{partition} chain {local} is on no top chain")
    return chains, problems


def unparsed_statements(text, instances):
    body = re.search(r"^module\s+\w+.*?^endmodule", re.sub(r"//.*", "", text), re.MULTILINE | re.DOTALL)
    starts = [match.group(2).strip() for match in STATEMENT_START.finditer(body.group(0) if body else "")
              if match.group(1) not in ("module", "input", "output", "inout", "wire", "assign")]
    return [name for name in starts if name not in instances]


# SIMULATORS
# Verilator rejects an instance that has the name of a net (the clock tree builder names its
# root buffer after the net it drives), so the simulated copy renames such instances.
def simulation_netlist(path, build):
    text = path.read_text()
    nets = set(re.findall(r"^\s*(?:wire|input|output|inout)\s*(?:\[\d+:\d+\])?\s*(\\\S+|\w+)\s*;", text,
                          re.MULTILINE))
    clashes = {name for _, name in STATEMENT_START.findall(text) if name in nets}
    if not clashes:
        return path, 0

    def rename(match):
        if match.group(2) not in clashes:
            return match.group(0)
        start, end = match.start(2) - match.start(0), match.end(2) - match.start(0)
        return f"{match.group(0)[:start]}{match.group(2)}_instance{match.group(0)[end:]}"

    copy = build / f"{path.stem}_simulated.v"
    copy.write_text(STATEMENT_START.sub(rename, text))
    return copy, len(clashes)


# The builds start make, the preprocessor and the compiler, so a time-out ends the whole group.
def run_group(command, log, timeout):
    start = time.monotonic()
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   start_new_session=True)
    except OSError as error:
        log.write_text(f"{error}\n")
        return -1, str(error), time.monotonic() - start
    try:
        output, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        log.write_text(f"timed out after {timeout} s: {' '.join(command)}\n")
        return None, "", time.monotonic() - start
    log.write_text(output)
    return process.returncode, output, time.monotonic() - start


def verilator_models(models, build):
    folder = build / "verilator_models"
    folder.mkdir(exist_ok=True)
    written = []
    replaced = 0
    for model in map(pathlib.Path, models):
        text = re.sub(r"buf #\([\d.]+\) ", "buf ", model.read_text())
        text, count = re.subn(r"^(\s*)altos_dff \((\w+), (\w+), (\w+), (\w+), (\w+)\);",
                              r"\1reg \2_state;\n\1always @(posedge \4) \2_state <= \5;\n\1assign \2 = \2_state;",
                              text, flags=re.MULTILINE)
        replaced += count
        copy = folder / model.name
        copy.write_text(text)
        written.append(str(copy))
    if not replaced:
        raise ValueError(f"no flop primitive found in the models of {build / 'models'}")
    return written


def compile_bench(simulator, build, models, netlists, threads, timeout):
    if simulator == "icarus":
        image = build / "scan_flush_top.vvp"
        image.unlink(missing_ok=True)
        command = ["iverilog", "-g2012", "-s", "scan_flush_top_tb", "-o", str(image), BENCH, *models, SRAM_MODEL,
                   *netlists]
        return run_group(command, build / "compile.log", timeout) + (["vvp", "-n", str(image)], image)

    # Verilator builds the partition once, as a hierarchical block, and that block may hold no
    # delays. Its copies of the flop models therefore lose the clock-to-output delay, and the flop
    # primitive becomes a nonblocking register, which the scheduler updates after every derived
    # clock of the tree has risen. With the primitive as it is, flops on later leaves shift twice.
    try:
        models = verilator_models(models, build)
    except (OSError, ValueError) as error:
        return -1, str(error), 0.0, [], build / "missing"
    blocks = build / "hierarchy.vlt"
    blocks.write_text('`verilator_config\nhier_block -module "ibuf_port"\n')
    objects = build / "verilator"
    image = objects / "scan_flush_top"
    image.unlink(missing_ok=True)
    # Two-state simulation, so every register starts from a random value (fixed seed) rather than
    # from zero, which would hide a chain that never loads.
    command = ["verilator", "--binary", "--timing", "--hierarchical", "-j", str(threads), "--threads", "1",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "--x-initial", "unique",
               "--x-assign", "unique", "--top-module", "scan_flush_top_tb", "-Mdir", str(objects),
               "-o", "scan_flush_top", str(blocks), BENCH, *models, SRAM_MODEL, *netlists]
    simulate = [str(image), "+verilator+rand+reset+2", "+verilator+seed+7"]
    return run_group(command, build / "compile.log", timeout) + (simulate, image)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", default="build/ibuf_top/final.odb")
    parser.add_argument("--netlist", help="simulate this top netlist instead of one written from the database")
    parser.add_argument("--port-netlist", default="build/ibuf_port/final.v")
    parser.add_argument("--build", default="build/checks/scan_flush_top")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each tool run")
    args = parser.parse_args()
    started = time.monotonic()

    def verdict(passed, summary):
        print(f"SCAN-FLUSH-TOP {'PASS' if passed else 'FAIL'} {summary} ({time.monotonic() - started:.0f} s, "
              f"{args.simulator})")
        return 0 if passed else 1

    missing = [path for path in [BENCH, SRAM_MODEL, args.port_netlist, args.netlist or args.db]
               if not pathlib.Path(path).is_file()]
    tools = (["openroad"] if not args.netlist else []) + (["verilator"] if args.simulator == "verilator"
                                                          else ["iverilog", "vvp"])
    missing += [f"tool {tool}" for tool in tools if not shutil.which(tool)]
    if missing:
        for path in missing:
            print(f"FAIL missing {path}")
        return verdict(False, "could not run")
    build = pathlib.Path(args.build)
    build.mkdir(parents=True, exist_ok=True)

    # NETLIST FROM THE DATABASE
    if args.netlist:
        netlist = pathlib.Path(args.netlist)
    else:
        netlist = build / "ibuf_top.v"
        netlist.unlink(missing_ok=True)
        script = build / "write_netlist.tcl"
        script.write_text(f"read_db {pathlib.Path(args.db).resolve()}\nwrite_verilog {netlist.resolve()}\n")
        status, _, seconds = run(["openroad", "-no_init", "-threads", "1", "-exit", str(script)],
                                 build / "write_netlist.log", args.timeout)
        if status != 0 or not netlist.is_file():
            print(f"FAIL openroad could not write the netlist, see {build / 'write_netlist.log'}")
            return verdict(False, "could not run")
        print(f"INFO netlist written from {args.db} in {seconds:.1f} s")

    # CHAIN TRACE
    # The partition's own trace checks its four chains, their trees and that every flop is on one.
    trace_start = time.monotonic()
    try:
        models, outputs = write_models(build)
        port_ports, port_instances = parse_netlist(pathlib.Path(args.port_netlist))
        top_text = netlist.read_text()
        ports, instances = parse_netlist(netlist)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return verdict(False, "could not run")
    port_chains, port_problems = trace_chains(port_ports, port_instances, outputs)
    port_lengths = {local: (len(order), parity, inverters) for local, (order, parity, inverters)
                    in port_chains.items()}
    for local, (length, parity, inverters) in port_lengths.items():
        print(f"INFO ibuf_port chain {local} on {CHAIN_TREES[local]}: {length} flops, {inverters} inverters, "
              f"parity {parity}")
    problems = [f"ibuf_port: {problem}" for problem in port_problems]
    problems += [f"statement not parsed: {name}" for name in unparsed_statements(top_text, instances)[:5]]
    chains, top_problems = trace_top(top_text, ports, instances, outputs, port_ports, port_lengths)
    problems += top_problems
    for chain, (order, length, parity, inverters) in chains.items():
        segments = [stage for stage, _ in order if " chain " in stage]
        through = f", through {', '.join(segments)}" if segments else ""
        print(f"INFO chain {chain} on {chain_tree(chain)}: {length} flops, {len(order) - len(segments)} in the top"
              f"{through}, {inverters} inverters, parity {parity}")
    print(f"INFO {len(instances)} top and {len(port_instances)} partition instances, "
          f"{sum(length for _, length, _, _ in chains.values())} flops on chains, traced in "
          f"{time.monotonic() - trace_start:.1f} s")
    for problem in problems[:30]:
        print(f"FAIL {problem}")
    if problems:
        return verdict(False, f"{len(problems)} chain problems")

    # SHIFT SIMULATION
    simulated = []
    for path in (netlist, pathlib.Path(args.port_netlist)):
        copy, renamed = simulation_netlist(path, build)
        if renamed:
            print(f"INFO {renamed} instances of {path.name} renamed apart from nets of the same name")
        simulated.append(str(copy))
    status, output, seconds, simulate, image = compile_bench(args.simulator, build, models, simulated,
                                                             args.threads, args.timeout)
    if status != 0 or not image.is_file():
        errors = [line for line in output.splitlines() if re.search(r"error", line, re.IGNORECASE)]
        for line in list(dict.fromkeys(errors))[:20] or output.splitlines()[-5:]:
            print(line)
        print(f"FAIL {args.simulator} build ({'timed out' if status is None else f'exit {status}'}), "
              f"see {build / 'compile.log'}")
        return verdict(False, "could not run")
    print(f"INFO compiled in {seconds:.1f} s")

    plusargs = [f"+margin={args.margin}"]
    for chain, (_, length, parity, _) in chains.items():
        plusargs += [f"+length{chain}={length}", f"+parity{chain}={parity}"]
    status, output, seconds = run([*simulate, *plusargs], build / "simulate.log", args.timeout)
    passed = set()
    unparsed = []
    for line in output.splitlines():
        if line.startswith(("PASS", "FAIL", "INFO", "SCAN-FLUSH")):
            print(line)
        chain_pass = re.match(r"^PASS chain (\d+): (\d+) bits out after (\d+) shifts, parity (\d)$", line)
        if chain_pass:
            chain, _, length, parity = map(int, chain_pass.groups())
            if chain in chains and chains[chain][1:3] == (length, parity):
                passed.add(chain)
            else:
                unparsed.append(line)
        elif not (line.startswith(("FAIL", "INFO", "SCAN-FLUSH")) or SIMULATOR_CHATTER.match(line)):
            unparsed.append(line)
    for line in unparsed[:10]:
        print(f"FAIL unexpected simulator output: {line}")
    if status != 0:
        print(f"FAIL {args.simulator} ({'timed out' if status is None else f'exit {status}'}), "
              f"see {build / 'simulate.log'}")
        return verdict(False, "could not run")
    print(f"INFO simulated in {seconds:.1f} s")
    clean = "SCAN-FLUSH PASS" in output and not re.search(r"^FAIL", output, re.MULTILINE) and not unparsed
    failed = CHAINS - len(passed)
    return verdict(clean and failed == 0, f"{len(passed)} of {CHAINS} chains flushed")


if __name__ == "__main__":
    sys.exit(main())
