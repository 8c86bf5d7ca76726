#!/usr/bin/env python3

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

# TARGETS
ASPECT = 2.0                     # width over height
ASPECT_TOLERANCE = 0.05
UTILIZATION_PCT = 58.0
UTILIZATION_TOLERANCE_PCT = 2.0
CHANNEL_UM = 12.0
SLVT_SHARE_PCT = 25.0
HOLD_BUFFER_PCT = {"ibuf_port": 8.0, "ibuf_top": 10.0}
IR_DROP_PCT = 2.0                # each rail, partition and top added

SLVT_CELL = re.compile(r"_ASAP7_75t_SL$")
HOLD_BUFFER = re.compile(r"^hold(\d+|_chain_\d+_\d+|_fix_\d+_\d+|_eco_\d+_\d+|_shift_\w+_\d+)$")    # repair_timing -hold, the top's hold chains of the repair, hold and last hold stages, and shift-mode chains
PARTITION = re.compile(r"^u_port\d+$")
DROP = re.compile(r"^([0-9.]+) %")


def read_lef(paths):
    """Size in um and class of every macro and site."""
    macros = {}
    for path in paths:
        name = None
        for line in path.read_text().splitlines():
            words = line.split()
            if words[:1] in (["MACRO"], ["SITE"]) and len(words) == 2:
                name = words[1]
                macros[name] = {"size": None, "class": words[0]}
            elif name and words[:1] == ["CLASS"]:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"]:
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:1] == ["END"] and words[1:] == [name]:
                name = None
    return macros


def read_def(path):
    """Units, die, rows and placed components; wiring is skipped."""
    design = {"rows": [], "components": {}}
    section = None
    statement = ""
    with path.open() as lines:
        for line in lines:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    design["die"] = [int(value) for value in re.findall(r"-?\d+", line)[:4]]
                elif line.startswith("ROW "):
                    words = line.split()
                    design["rows"].append((words[2], int(words[7]), int(words[9]), int(words[11])))
                elif line.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                elif line.startswith("END DESIGN"):
                    break
                continue
            if line.startswith("END COMPONENTS"):
                section = None
                continue
            statement += line
            if ";" not in line:
                continue
            words = statement.split()
            statement = ""
            placement = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
            design["components"][words[1]] = {
                "master": words[2],
                "at": (int(placement.group(2)), int(placement.group(3)), placement.group(4)) if placement else None,
            }
    for key in ("units", "die"):
        if key not in design:
            raise ValueError(f"{path} has no {key.upper()} line")
    if not design["components"]:
        raise ValueError(f"{path} has no COMPONENTS section")
    return design


def standard_cells(design, macros):
    """Name, master and area of every standard cell, tie cells included and fill, decap and taps left out."""
    unknown = sorted({part["master"] for part in design["components"].values() if part["master"] not in macros})
    if unknown:
        raise ValueError(f"no LEF macro for {', '.join(unknown[:3])}")
    cells = []
    for name, part in design["components"].items():
        macro = macros[part["master"]]
        if not macro["class"].startswith("CORE") or macro["class"] in ("CORE SPACER", "CORE WELLTAP"):
            continue
        width, height = macro["size"]
        cells.append((name, part["master"], width * height))
    if not cells:
        raise ValueError("no standard cells")
    return cells


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def ir_drops(report_path, layout):
    """Static drop of each rail in percent, from a sign-off report of this layout."""
    report = json.loads(report_path.read_text())
    recorded = report.get("inputs", {}).get(str(layout))
    if recorded is None:
        raise ValueError(f"{report_path} names no input {layout}")
    if recorded != sha256(layout):
        raise ValueError(f"{report_path} was made from an older {layout}")
    check = report.get("checks", {}).get("ir")
    if not check or not check.get("items"):
        raise ValueError(f"{report_path} has no ir check")
    drops = {}
    for item in check["items"]:
        # Rows of the pending list are judged under their own names, not as a rail.
        if item.get("name", "").startswith("pending/"):
            continue
        match = DROP.match(item.get("text", ""))
        if not item.get("name", "").startswith("drop/") or not match:
            raise ValueError(f"cannot read ir item {item.get('name')}: {item.get('text')!r}")
        drops[item["name"].split("/", 1)[1]] = float(match.group(1))
    if not drops:
        raise ValueError(f"{report_path} has no drop item")
    return drops


def main():
    parser = argparse.ArgumentParser(description="Hold a level to the targets that sign-off does not measure.")
    parser.add_argument("--level", required=True, choices=["ibuf_port", "ibuf_top"])
    parser.add_argument("--lef", action="append", type=Path, default=[])
    parser.add_argument("--placed-def", type=Path, help="partition after placement")
    parser.add_argument("--final-def", type=Path, required=True)
    parser.add_argument("--floorplan-def", type=Path, help="top with its partitions placed")
    parser.add_argument("--port-signoff", type=Path, help="report.json of the partition's sign-off run")
    parser.add_argument("--port-odb", type=Path)
    parser.add_argument("--top-signoff", type=Path, help="report.json of the top's sign-off run")
    parser.add_argument("--top-odb", type=Path)
    arguments = parser.parse_args()
    level = arguments.level
    failures = 0

    def judge(item, passed, detail):
        nonlocal failures
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'} {level} {item}: {detail}")

    def required(*paths):
        missing = [str(path) for path in paths if path is None or not path.is_file()]
        if missing:
            raise FileNotFoundError("missing " + ", ".join(missing))

    try:
        required(*arguments.lef)
        if not arguments.lef:
            raise FileNotFoundError("no --lef given")
        macros = read_lef(arguments.lef)
    except (OSError, ValueError, IndexError) as error:
        judge("inputs", False, str(error))
        return 1

    # OUTLINE AND UTILIZATION AT PLACEMENT
    if level == "ibuf_port":
        try:
            required(arguments.placed_def)
            design = read_def(arguments.placed_def)
            units = design["units"]
            x_low, y_low, x_high, y_high = design["die"]
            width = (x_high - x_low) / units
            height = (y_high - y_low) / units
            aspect = width / height
            judge("aspect", abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE,
                  f"{width:.2f} x {height:.2f} um, {aspect:.3f}:1 (target {ASPECT:g}:1 +- {100 * ASPECT_TOLERANCE:g}%)")
        except (OSError, ValueError, IndexError, KeyError, ZeroDivisionError) as error:
            judge("aspect", False, str(error))

        # Every cell, taps included, over the rows, as the layout sign-off counts it.
        try:
            required(arguments.placed_def)
            core_area = 0.0
            for site, count_x, count_y, step in design["rows"]:
                core_area += count_x * step / units * count_y * macros[site]["size"][1]
            masters = [part["master"] for part in design["components"].values()]
            unknown = sorted({master for master in masters if master not in macros})
            unplaced = [name for name, part in design["components"].items() if part["at"] is None]
            if unknown or unplaced or not core_area:
                raise ValueError(f"no LEF macro for {unknown[:3]}, {len(unplaced)} unplaced, rows {core_area:.0f} um2")
            cell_area = sum(macros[master]["size"][0] * macros[master]["size"][1] for master in masters)
            utilization = 100 * cell_area / core_area
            judge("utilization", abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                  f"{utilization:.1f}% ({cell_area:.0f} of {core_area:.0f} um2,"
                  f" target {UTILIZATION_PCT:g} +- {UTILIZATION_TOLERANCE_PCT:g})")
        except (OSError, ValueError, IndexError, KeyError, TypeError) as error:
            judge("utilization", False, str(error))

    # CHANNELS
    # Partitions side by side in a row, taken from their placed boxes.
    if level == "ibuf_top":
        try:
            required(arguments.floorplan_def)
            design = read_def(arguments.floorplan_def)
            units = design["units"]
            boxes = []
            for name, part in design["components"].items():
                if not PARTITION.match(name):
                    continue
                if part["at"] is None:
                    raise ValueError(f"{name} is not placed")
                x, y, orientation = part["at"]
                width, height = macros[part["master"]]["size"]
                if orientation in ("E", "W", "FE", "FW"):
                    width, height = height, width
                boxes.append((name, x / units, y / units, x / units + width, y / units + height))
            if len(boxes) != 8:
                raise ValueError(f"{len(boxes)} partitions found, 8 expected")
            channels = []
            for name, x_low, y_low, x_high, y_high in boxes:
                beside = [other for other in boxes if other[0] != name and other[1] >= x_high
                          and other[2] < y_high and other[4] > y_low]
                if beside:
                    nearest = min(beside, key=lambda other: other[1])
                    channels.append((nearest[1] - x_high, name, nearest[0]))
            if len(channels) != 6:
                raise ValueError(f"{len(channels)} channels between neighbours, 6 expected in two rows of four")
            widest = max(channels)
            judge("channels", widest[0] <= CHANNEL_UM,
                  f"{min(channels)[0]:.2f} to {widest[0]:.2f} um, widest between {widest[1]} and {widest[2]}"
                  f" (at most {CHANNEL_UM:g})")
        except (OSError, ValueError, IndexError, KeyError, TypeError) as error:
            judge("channels", False, str(error))

    # THRESHOLD VOLTAGE AND HOLD BUFFERS
    try:
        required(arguments.final_def)
        cells = standard_cells(read_def(arguments.final_def), macros)
        slvt = sum(1 for _, master, _ in cells if SLVT_CELL.search(master))
        share = 100 * slvt / len(cells)
        judge("slvt", share <= SLVT_SHARE_PCT,
              f"{slvt} of {len(cells)} cells, {share:.1f}% (at most {SLVT_SHARE_PCT:g})")
        total = sum(area for _, _, area in cells)
        hold = [area for name, _, area in cells if HOLD_BUFFER.match(name)]
        share = 100 * sum(hold) / total
        limit = HOLD_BUFFER_PCT[level]
        judge("hold buffers", share < limit,
              f"{len(hold)} cells, {sum(hold):.2f} of {total:.1f} um2, {share:.2f}% (under {limit:g})")
    except (OSError, ValueError, IndexError, KeyError, TypeError) as error:
        judge("slvt", False, str(error))
        judge("hold buffers", False, str(error))

    # STATIC IR DROP OF THE HIERARCHY
    # Sign-off holds each level to its share. The rails' drops add up from the
    # bumps to a partition's cells, so their sum is held to the whole limit.
    if level == "ibuf_top":
        try:
            required(arguments.port_signoff, arguments.port_odb, arguments.top_signoff, arguments.top_odb)
            port = ir_drops(arguments.port_signoff, arguments.port_odb)
            top = ir_drops(arguments.top_signoff, arguments.top_odb)
            if set(port) != set(top):
                raise ValueError(f"rails differ: partition {sorted(port)}, top {sorted(top)}")
            for rail in sorted(port):
                drop = port[rail] + top[rail]
                judge(f"ir drop {rail}", drop < IR_DROP_PCT,
                      f"{port[rail]:.3f}% in the partition + {top[rail]:.3f}% at the top = {drop:.3f}%"
                      f" (under {IR_DROP_PCT:g})")
        except (OSError, ValueError, IndexError, KeyError, TypeError, json.JSONDecodeError) as error:
            judge("ir drop", False, str(error))

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
