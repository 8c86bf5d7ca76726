#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import subprocess
import sys
import time

BENCH = "tests/scan_flush_tb.sv"
CELL_MODELS = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
CHAIN_TREES = {0: "rx_clk", 1: "rx_clk", 2: "core_clk", 3: "core_clk"}
CLOCK_TO_Q = "0.01"                                  # ns, one step of the models' precision
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.DOTALL)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


def run(command, log, timeout):
    start = time.monotonic()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        log.write_text(f"timed out after {timeout} s: {' '.join(command)}\n")
        return None, "", time.monotonic() - start
    except OSError as error:
        log.write_text(f"{error}\n")
        return -1, str(error), time.monotonic() - start
    log.write_text(result.stdout)
    return result.returncode, result.stdout, time.monotonic() - start


# CELL MODELS
# The platform models are RVT only, so the copies take the L and SL names. Their sequential
# outputs get a small delay, so that a flop whose clock passes more buffers or a clock gate,
# and so arrives some delta cycles later, cannot take the new value of the flop before it.
def write_models(build):
    models = build / "models"
    models.mkdir(parents=True, exist_ok=True)
    sources = sorted(CELL_MODELS.glob("asap7sc7p5t_*.v")) + [CELL_MODELS / "empty.v"]
    if len(sources) < 6 or not all(path.is_file() for path in sources):
        raise FileNotFoundError(f"cell models missing in {CELL_MODELS}")
    outputs = {}
    written = []
    for source in sources:
        text = source.read_text()
        if "_SEQ_" in source.name:
            text = re.sub(r"^(\s*)buf \((QN?), ", rf"\1buf #({CLOCK_TO_Q}) (\2, ", text, flags=re.MULTILINE)
        for flavour in ("L", "SL"):
            copy = models / f"{source.stem}_{flavour}.v"
            renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            # The primitives are shared, so only the first copy keeps them.
            if flavour == "SL":
                renamed = re.sub(r"^primitive .*?^endprimitive", "", renamed, flags=re.MULTILINE | re.DOTALL)
            copy.write_text(renamed)
            written.append(str(copy))
            for module, body in re.findall(r"^module (\w+)\s*(?:\(.*?\))?\s*;(.*?)^endmodule", renamed,
                                           flags=re.MULTILINE | re.DOTALL):
                outputs[module] = set(re.findall(r"^\s*output\s+(?:reg\s+)?([\w\s,]+);", body, re.MULTILINE))
                outputs[module] = {name.strip() for group in outputs[module] for name in group.split(",")}
    return written, outputs


# NETLIST
def parse_netlist(path):
    text = re.sub(r"//.*", "", path.read_text())
    module = re.search(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.MULTILINE | re.DOTALL)
    if not module:
        raise ValueError(f"no module in {path}")
    ports = {}
    instances = {}
    for statement in module.group(3).split(";"):
        statement = statement.strip()
        declaration = re.match(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.DOTALL)
        if declaration:
            if declaration.group(1) == "wire":
                continue
            for name in declaration.group(5).split(","):
                name = name.strip()
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = declaration.group(1)
                else:
                    ports[name] = declaration.group(1)
            continue
        alias = re.match(r"^assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$", statement)
        if alias:
            instances[f"assign {alias.group(1)}"] = ("assign", {"A": alias.group(2), "Y": alias.group(1)})
            continue
        match = INSTANCE.match(statement)
        if match and match.group(1) not in ("assign", "module"):
            pins = {pin: (net or "").strip() for pin, net in PIN.findall(match.group(3))}
            instances[match.group(2).strip()] = (match.group(1), pins)
    return ports, instances


def trace_chains(ports, instances, outputs):
    problems = []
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
                drivers[net] = (name, pin)

    def clock_root(net, seen):
        while net not in seen:
            seen.add(net)
            driver = drivers.get(net)
            if driver is None:
                return f"undriven net {net}"
            if driver[0] == "port":
                return driver[1]
            cell, pins = instances[driver[0]]
            if cell.startswith(("BUF", "INV", "HB")) or cell == "assign":
                net = pins.get("A", "")
            elif cell.startswith("ICG"):
                net = pins.get("CLK", "")
            else:
                return f"{cell} {driver[0]}"
        return f"loop at {net}"

    flops = {name for name, (cell, pins) in instances.items() if cell.startswith(("SDF", "DFF", "DHL", "DLL"))}
    owner = {}
    chains = {}
    for chain in sorted(CHAIN_TREES):
        order = []
        inverters = 0
        net = f"scan_out[{chain}]"
        seen = set()
        while True:
            if net in seen:
                problems.append(f"chain {chain}: loop at net {net}")
                break
            seen.add(net)
            driver = drivers.get(net)
            if not net:
                problems.append(f"chain {chain}: broken, SI of {order[-1] if order else 'the first flop'} "
                                "is unconnected")
                break
            if driver is None:
                problems.append(f"chain {chain}: broken, net {net} has no driver")
                break
            if driver[0] == "port":
                if driver[1] != f"scan_in[{chain}]":
                    problems.append(f"chain {chain}: starts at port {driver[1]}")
                break
            name, pin = driver
            cell, pins = instances[name]
            if cell.startswith(("BUF", "HB")) or cell == "assign":
                net = pins.get("A", "")
            elif cell.startswith("INV"):
                inverters += 1
                net = pins.get("A", "")
            elif cell.startswith("SDFH") and pin == "QN":
                order.append(name)
                net = pins.get("SI", "")
            else:
                problems.append(f"chain {chain}: broken, net '{net}' is driven by {cell} {name} pin {pin}")
                break
        order.reverse()
        for flop in order:
            if flop in owner:
                problems.append(f"{flop} is on chains {owner[flop]} and {chain}")
            owner[flop] = chain
        roots = {}
        for flop in order:
            root = clock_root(instances[flop][1].get("CLK", ""), set())
            roots.setdefault(root, []).append(flop)
        if set(roots) - {CHAIN_TREES[chain]}:
            for root, members in roots.items():
                if root != CHAIN_TREES[chain]:
                    problems.append(f"chain {chain}: {len(members)} flops clocked from {root}, "
                                    f"not {CHAIN_TREES[chain]} (first {members[0]})")
        chains[chain] = (order, (len(order) + inverters) % 2, inverters)
    stray = sorted(flops - set(owner))
    if stray:
        problems.append(f"{len(stray)} flops on no chain, first {stray[0]} ({instances[stray[0]][0]})")
    return chains, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", default="build/ibuf_port/placed.odb")
    parser.add_argument("--netlist", help="simulate this netlist instead of one written from the database")
    parser.add_argument("--build", default="build/checks/scan_flush_port")
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    build = pathlib.Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    for required in [BENCH] + ([args.netlist] if args.netlist else [args.db]):
        if not pathlib.Path(required).is_file():
            print(f"FAIL missing {required}")
            return 1

    # NETLIST FROM THE DATABASE
    if args.netlist:
        netlist = pathlib.Path(args.netlist)
    else:
        netlist = build / "ibuf_port.v"
        netlist.unlink(missing_ok=True)
        script = build / "write_netlist.tcl"
        script.write_text(f"read_db {pathlib.Path(args.db).resolve()}\nwrite_verilog {netlist.resolve()}\n")
        status, _, seconds = run(["openroad", "-no_init", "-threads", "2", "-exit", str(script)],
                                 build / "write_netlist.log", args.timeout)
        if status != 0 or not netlist.is_file():
            print(f"FAIL openroad could not write the netlist, see {build / 'write_netlist.log'}")
            return 1
        print(f"INFO netlist written from {args.db} in {seconds:.1f} s")

    # CHAIN TRACE
    started = time.monotonic()
    try:
        models, outputs = write_models(build)
        ports, instances = parse_netlist(netlist)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    chains, problems = trace_chains(ports, instances, outputs)
    for chain, (order, parity, inverters) in chains.items():
        print(f"INFO chain {chain} on {CHAIN_TREES[chain]}: {len(order)} flops, {inverters} inverters, "
              f"parity {parity}")
    flop_count = sum(len(order) for order, _, _ in chains.values())
    print(f"INFO {len(instances)} instances, {flop_count} flops on chains, traced in "
          f"{time.monotonic() - started:.1f} s")
    for problem in problems[:20]:
        print(f"FAIL {problem}")
    if problems:
        print(f"FAIL {len(problems)} chain problems")
        return 1

    # SHIFT SIMULATION
    image = build / "scan_flush.vvp"
    image.unlink(missing_ok=True)
    status, output, seconds = run(["iverilog", "-g2012", "-s", "scan_flush_tb", "-o", str(image), BENCH,
                                   *models, str(netlist)], build / "compile.log", args.timeout)
    if status != 0 or not image.is_file():
        errors = [line for line in output.splitlines() if "error" in line.lower()]
        for line in list(dict.fromkeys(errors))[:20]:
            print(line)
        print(f"FAIL iverilog ({'timed out' if status is None else f'exit {status}'}), see {build / 'compile.log'}")
        return 1
    print(f"INFO compiled in {seconds:.1f} s")

    plusargs = [f"+margin={args.margin}"]
    for chain, (order, parity, _) in chains.items():
        plusargs += [f"+length{chain}={len(order)}", f"+parity{chain}={parity}"]
    status, output, seconds = run(["vvp", "-n", str(image), *plusargs], build / "simulate.log", args.timeout)
    for line in output.splitlines():
        if line.startswith(("PASS", "FAIL", "INFO", "SCAN-FLUSH")):
            print(line)
    if status != 0:
        print(f"FAIL vvp ({'timed out' if status is None else f'exit {status}'})")
        return 1
    print(f"INFO simulated in {seconds:.1f} s")
    passed = len(re.findall(r"^PASS chain", output, re.MULTILINE))
    if "SCAN-FLUSH PASS" not in output or passed != len(chains) or re.search(r"^FAIL", output, re.MULTILINE):
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
