#!/usr/bin/env python3
"""Floorplan check"""

import argparse
import bisect
import os
import re
import subprocess
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
TAP_REACH_UM = 30.0
UTILIZATION_SLACK = 0.06

# The core height is rounded up to whole rows and the width to the block grid,
# and the netlist may drift 2% from the outline's cell area: together under
# 0.35 points at these outlines.
UTILIZATION_TOLERANCE = 0.005

# Base top about 3.5 times as tall as wide, within 5%; the narrow top gives up
# the north 4% of the height, to the track grid
ASPECT = (3.33, 3.68)
NARROW_SHARE = 0.96
NARROW_SHARE_TOLERANCE = 0.0005

# Scan chains of each level, the spread allowed around the mean of a level's
# clk chains, and the flop count that every chain must stay near
SCAN_CHAINS = {"rce_pipe": 6, "pampas_rce": 56}
CHAIN_SPREAD = 0.10
CHAIN_FLOPS = (800, 1200)
CELL_OUTPUTS = {"Y", "QN", "GCLK", "L", "H", "CON", "SN"}

results = []


def report(ok, name, detail):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)


def outline(flow, *words):
    script = os.path.join(flow, "outline.tcl")
    text = subprocess.run(["tclsh", script, *words], check=True, capture_output=True, text=True).stdout
    return text.split()


def make_setting(path, name):
    with open(path) as handle:
        for line in handle:
            match = re.match(rf"\s*(?:export\s+)?{name}\s*[:?]?=\s*(\S+)", line)
            if match:
                return match.group(1)
    raise ValueError(f"{name} is not set in {path}")


def toml_setting(path, table, key):
    current = None
    with open(path) as handle:
        for line in handle:
            line = line.split("#")[0].strip()
            if line.startswith("["):
                current = line.strip("[]")
            elif current == table and line.startswith(key):
                return line.split("=", 1)[1].strip().strip('"')
    raise ValueError(f"{table}.{key} is not set in {path}")


def read_lefs():
    """Size, class and signal-pin edge of every macro in the kit's LEFs"""
    masters = {}
    lef_dir = os.path.join(PLATFORM, "lef")
    for name in sorted(os.listdir(lef_dir)):
        if not name.endswith(".lef"):
            continue
        with open(os.path.join(lef_dir, name)) as handle:
            text = handle.read()
        for block in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = block.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            left = []
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                if "USE POWER" in pin.group(2) or "USE GROUND" in pin.group(2):
                    continue
                for rect in re.findall(r"RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", pin.group(2)):
                    left.append(float(rect[0]) == 0.0)
            masters[block.group(1)] = {
                "size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                "class": kind.group(1) if kind else "",
                "pins_west": bool(left) and all(left),
            }
    return masters


def section(text, name):
    start = text.find(f"\n{name} ")
    if start < 0:
        return ""
    end = text.find(f"\nEND {name}", start)
    return text[start:end]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"path": path}
    design["name"] = re.search(r"^DESIGN (\S+)", text, re.M).group(1)
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())

    design["rows"] = []
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        x, y, count, step = (int(value) for value in row.groups())
        design["rows"].append((x, y, x + count * step))

    design["components"] = {}
    for statement in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
        if not match:
            if re.search(r"-\s+\S+\s+\S+", statement):
                design.setdefault("unplaced", []).append(statement.split()[1])
            continue
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", statement)
        design["components"][match.group(1)] = {
            "master": match.group(2),
            "x": int(match.group(4)),
            "y": int(match.group(5)),
            "orient": match.group(6),
            "halo": tuple(int(value) for value in halo.groups()) if halo else None,
        }

    design["pins"] = {}
    for statement in section(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", statement)
        if not name or "+ SPECIAL" in statement:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        layers = re.findall(r"LAYER (\S+)", statement)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        design["pins"][name.group(1)] = {
            "xy": (int(place.group(1)), int(place.group(2))) if place else None,
            "layers": layers,
            "direction": direction.group(1) if direction else "",
        }

    design["nets"] = {}
    for statement in section(text, "NETS").split(";"):
        name = re.search(r"-\s+(\S+)", statement)
        if not name:
            continue
        design["nets"][name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
    return design


def pin_side(design, xy):
    x0, y0, x1, y1 = design["die"]
    x, y = xy
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


def um(design, value):
    return value / design["dbu"]


def check_pin_sides(design, rules, label):
    sides = {}
    wrong = []
    for name, pin in design["pins"].items():
        if pin["xy"] is None:
            wrong.append(f"{name} unplaced")
            continue
        side = pin_side(design, pin["xy"])
        sides[side] = sides.get(side, 0) + 1
        expected = "south"
        for pattern, rule_side in rules:
            if re.match(pattern, name):
                expected = rule_side
                break
        if side != expected:
            wrong.append(f"{name} on {side}, expected {expected}")
    level = f"{design['name']} {label}"
    counts = ", ".join(f"{side} {count}" for side, count in sorted(sides.items()))
    report(not wrong, f"{level} pin sides", counts if not wrong else "; ".join(wrong[:5]))
    report(sides.get("north", 0) == 0, f"{level} no north pins", f"{sides.get('north', 0)} pins on the north edge")


def check_layers(design, top_layer):
    limit = int(top_layer.lstrip("M"))
    high = [name for name, pin in design["pins"].items()
            if any(layer.startswith("M") and int(layer[1:]) > limit for layer in pin["layers"])]
    report(not high, f"{design['name']} pin layers", f"all signal pins on {top_layer} or below"
           if not high else f"{len(high)} above {top_layer}, such as {high[0]}")


def netlist_area(netlist, masters):
    area = 0.0
    with open(netlist) as handle:
        for line in handle:
            match = re.match(r"\s*(\w+)\s+\S+\s*\(", line)
            if match and match.group(1) in masters and masters[match.group(1)]["class"] == "CORE":
                width, height = masters[match.group(1)]["size"]
                area += width * height
    return area


def union_area(rects):
    """Area covered by rectangles (x0, y0, x1, y1) that may overlap"""
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def check_utilization(design, masters, core, target, label, start_area):
    """Starting utilization as the outline is sized: synthesized cells and macros over the core, which is the die"""
    dbu = design["dbu"]
    level = f"{design['name']} {label}"
    x0, y0, x1, y1 = design["die"]
    core_area = (x1 - x0) * (y1 - y0) / dbu / dbu
    report(design["die"] == tuple(round(value * dbu) for value in core), f"{level} core",
           f"DEF die {' '.join(str(value / dbu) for value in design['die'])} against the outline's core {' '.join(str(value) for value in core)}")

    # Sort the placed area into cells, taps and macros, and collect the keep-outs
    cells = taps = macros = 0.0
    keep_outs = []
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            report(False, f"{level} utilization", f"{component['master']} is in no LEF of the kit")
            return
        width, height = master["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        if master["class"] == "BLOCK":
            macros += width * height
            halo = component["halo"] or (0, 0, 0, 0)
            keep_outs.append((component["x"] - halo[0], component["y"] - halo[1],
                              component["x"] + round(width * dbu) + halo[2], component["y"] + round(height * dbu) + halo[3]))
        elif component["master"].startswith(("TAPCELL", "FILLER", "DECAP")):
            taps += width * height
        else:
            cells += width * height
    with open(design["path"]) as handle:
        blockages = section(handle.read(), "BLOCKAGES")
    soft = 0
    for statement in blockages.split(";"):
        if "PLACEMENT" not in statement:
            continue
        if "+ SOFT" in statement or "+ PARTIAL" in statement:
            soft += 1
            continue
        for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            keep_outs.append(tuple(int(value) for value in rect))
    clipped = [(max(a, x0), max(b, y0), min(c, x1), min(d, y1)) for a, b, c, d in keep_outs]
    blocked = union_area([rect for rect in clipped if rect[0] < rect[2] and rect[1] < rect[3]]) / dbu / dbu
    free = core_area - blocked

    # Judge the start closely and the placed figure loosely
    if start_area is None:
        report(False, f"{level} starting utilization", "no synthesized netlist to measure")
    else:
        start = (start_area + macros) / core_area
        report(macros > 0 and abs(start - target) <= UTILIZATION_TOLERANCE, f"{level} starting utilization",
               f"{100 * start:.2f}% ({start_area:.1f} um2 of synthesized cells and {macros:.1f} of macros over "
               f"{core_area:.1f} of core), target {100 * target:.0f}% within {100 * UTILIZATION_TOLERANCE:.1f} points")
    placed = (cells + taps + macros) / core_area
    report(cells > 0 and abs(placed - target) <= UTILIZATION_SLACK, f"{level} placed utilization",
           f"{100 * placed:.2f}% ({cells:.1f} um2 of cells, {taps:.1f} of taps), "
           f"within {100 * UTILIZATION_SLACK:.0f} points of the start")
    print(f"note: {level} density over the free area {100 * cells / free:.2f}% placed"
          + (f", {100 * start_area / free:.2f}% at the start" if start_area is not None else "")
          + f" (core {core_area:.1f} um2 less {blocked:.1f} of macros with halos and hard blockages; "
          f"{soft} soft or partial blockages left in)", flush=True)


def check_halos(design, masters, halo, blocks, label):
    dbu = design["dbu"]
    halo_x, halo_y = (round(value * dbu) for value in halo)
    missing = []
    crossed = []
    for name, component in design["components"].items():
        if component["master"] not in blocks:
            continue
        if component["halo"] is None or component["halo"] < (halo_x, halo_y, halo_x, halo_y):
            missing.append(name)
        width, height = (round(value * dbu) for value in masters[component["master"]]["size"])
        left = component["x"] - halo_x
        right = component["x"] + width + halo_x
        bottom = component["y"] - halo_y
        top = component["y"] + height + halo_y
        row_height = round(0.27 * dbu)
        for x_start, y, x_end in design["rows"]:
            if x_start < right and x_end > left and y < top and y + row_height > bottom:
                crossed.append(name)
                break
    count = sum(1 for component in design["components"].values() if component["master"] in blocks)
    report(count > 0 and not missing, f"{design['name']} {label} halos", f"{count - len(missing)} of {count} blocks keep a halo of {halo[0]} x {halo[1]} um")
    report(not crossed, f"{design['name']} {label} keep-outs", "no row inside a halo" if not crossed else f"rows inside the halo of {crossed[0]}")


def check_taps(design, masters, label):
    dbu = design["dbu"]
    taps = {}
    for component in design["components"].values():
        if component["master"].startswith("TAPCELL"):
            taps.setdefault(component["y"], []).append(component["x"] + round(0.054 * dbu))
    for xs in taps.values():
        xs.sort()
    reach = TAP_REACH_UM * dbu
    far = []
    cells = 0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["class"] != "CORE" or component["master"].startswith("TAPCELL"):
            continue
        cells += 1
        centre = component["x"] + round(master["size"][0] * dbu / 2)
        xs = taps.get(component["y"], [])
        index = bisect.bisect_left(xs, centre)
        nearest = min((abs(xs[i] - centre) for i in (index - 1, index) if 0 <= i < len(xs)), default=None)
        if nearest is None or nearest > reach:
            far.append(name)
    report(cells > 0 and not far, f"{design['name']} {label} taps",
           f"{cells} cells within {TAP_REACH_UM:.0f} um of a tap in their row" if not far
           else f"{len(far)} cells beyond {TAP_REACH_UM:.0f} um, such as {far[0]}")


def check_outline_area(netlist, masters, frozen):
    area = 0.0
    with open(netlist) as handle:
        for line in handle:
            match = re.match(r"\s*(\w+)\s+\S+\s*\(", line)
            if match and match.group(1) in masters and masters[match.group(1)]["class"] == "CORE":
                width, height = masters[match.group(1)]["size"]
                area += width * height
    ok = abs(area - frozen) <= 0.02 * frozen
    report(ok, "rce_pipe outline area", f"netlist {area:.1f} um2 of cells, outline set for {frozen:.1f} um2")


def check_rule_macros(base, narrow, masters, expected):
    dbu = base["dbu"]
    macros = {name: component for name, component in base["components"].items()
              if component["master"] in ("fakeram7_64x256", "fakeregfile_128x64")}
    facing = [name for name, component in macros.items()
              if not (component["orient"] == "N" and masters[component["master"]]["pins_west"])]
    report(len(macros) == expected and not facing, "rce_pipe macro orientation",
           f"{len(macros)} macros in N with their pins on the west edge" if not facing
           else f"{facing[0]} faces away from its channel")
    off_grid = [name for name, component in macros.items()
                if component["x"] % round(0.054 * dbu) or component["y"] % round(0.27 * dbu)
                or component["y"] % round(0.048 * dbu)]
    report(not off_grid, "rce_pipe macro grid",
           "every macro on the site, row and M4 track grid" if not off_grid else f"{off_grid[0]} off the grid")
    moved = []
    for name, component in macros.items():
        other = narrow["components"].get(name)
        if other is None or (other["x"], other["y"], other["orient"]) != (component["x"], component["y"], component["orient"]):
            moved.append(name)
    report(not moved, "rce_pipe macros in both outlines",
           f"{len(macros)} macros at equal coordinates" if not moved else f"{moved[0]} differs")


def check_partitions(design, pipe, label):
    dbu = design["dbu"]
    height = pipe["die"][3] - pipe["die"][1]
    rows = []
    for name, component in design["components"].items():
        if component["master"] == "rce_pipe":
            number = int(re.search(r"(\d+)", name.split("pipe")[-1]).group(1))
            rows.append((number, component["y"], component))
    rows.sort()
    ordered = [y for _, y, _ in rows] == sorted(y for _, y, _ in rows)
    report(len(rows) == 8 and ordered, f"pampas_rce {label} partition order",
           f"{len(rows)} partitions, pipe 0 south to pipe 7 north" if ordered else "pipes out of order")
    channels = [um(design, rows[i + 1][1] - rows[i][1] - height) for i in range(len(rows) - 1)]
    ok = bool(channels) and all(0 < channel <= 10.0 for channel in channels)
    report(ok, f"pampas_rce {label} channels",
           f"{min(channels, default=0):.3f} to {max(channels, default=0):.3f} um between partitions")
    grid = round(0.048 * dbu)
    off = [component for _, _, component in rows if component["x"] % grid or component["y"] % grid
           or component["orient"] != "N"]
    report(not off, f"pampas_rce {label} partition grid", "every partition in N on the M4 and M5 track grid"
           if not off else "a partition is off the track grid")


def check_outline_shape(base, narrow):
    """The base top about 3.5 times as tall as wide, the narrow one 0.96 of its height at the same width"""
    width = um(base, base["die"][2] - base["die"][0])
    height = um(base, base["die"][3] - base["die"][1])
    ratio = height / width
    report(ASPECT[0] <= ratio <= ASPECT[1], "pampas_rce base aspect",
           f"{width:.3f} x {height:.3f} um, height over width {ratio:.3f}, target {ASPECT[0]} to {ASPECT[1]}")
    narrow_width = um(narrow, narrow["die"][2] - narrow["die"][0])
    narrow_height = um(narrow, narrow["die"][3] - narrow["die"][1])
    share = narrow_height / height
    ok = abs(narrow_width - width) < 1e-6 and abs(share - NARROW_SHARE) <= NARROW_SHARE_TOLERANCE
    report(ok, "pampas_rce narrow height",
           f"{narrow_width:.3f} x {narrow_height:.3f} um, {share:.4f} of the base height at "
           f"{'the same' if abs(narrow_width - width) < 1e-6 else 'another'} width, target {NARROW_SHARE}")


def check_reset_stage(design, box, label):
    """The middle reset stage stays in its region half way up the west column"""
    dbu = design["dbu"]
    found = [(name, component) for name, component in design["components"].items()
             if name.replace("\\", "").startswith("u_reset_middle.")]
    if len(found) != 1:
        report(False, f"pampas_rce {label} middle reset stage", f"{len(found)} cells of u_reset_middle, expected one")
        return
    name, component = found[0]
    x, y = um(design, component["x"]), um(design, component["y"])
    ok = box[0] <= x <= box[2] and box[1] <= y <= box[3]
    report(ok, f"pampas_rce {label} middle reset stage",
           f"at {x:.3f} {y:.3f} um, region {' '.join(f'{value:.3f}' for value in box)} "
           f"(west column, half way up the top)")


def check_top_pins(base, narrow):
    moved = []
    kept = 0
    for name, pin in base["pins"].items():
        side = pin_side(base, pin["xy"])
        if side not in ("west", "east", "south"):
            continue
        other = narrow["pins"].get(name)
        kept += 1
        if other is None or other["xy"] != pin["xy"] or other["layers"] != pin["layers"]:
            moved.append(name)
    report(not moved, "pampas_rce pins in both outlines",
           f"{kept} west, east and south pins at equal coordinates" if not moved else f"{len(moved)} moved, such as {moved[0]}")


def check_scan(design, stitched, expected_chains, pass_through, partition_chains):
    level = design["name"]
    flops = [name for name, component in design["components"].items() if component["master"].startswith("DFF")]
    scan = {name for name, component in design["components"].items() if component["master"].startswith("SDF")}
    report(not flops and bool(scan), f"{level} scan flops", f"{len(scan)} scan flops, {len(flops)} plain flops")

    # Map every pin to its net
    net_of = {}
    for net, pins in design["nets"].items():
        for pin in pins:
            net_of[pin] = net
    # Collect the scan enable tree from its port through buffers
    enabled = set()
    inverted = set()
    pending = [(net_of.get(("PIN", "scan_en")), False)]
    seen = set()
    while pending:
        net, flipped = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for component, pin in design["nets"][net]:
            master = design["components"].get(component, {}).get("master", "")
            if pin == "SE":
                (inverted if flipped else enabled).add(component)
            elif pin == "A" and re.match(r"(BUF|HB|INV)", master):
                pending.append((net_of.get((component, "Y")), flipped != master.startswith("INV")))
    gates = [name for name, component in design["components"].items() if component["master"].startswith("ICG")]
    loose = [name for name in list(scan) + gates if name not in enabled] + sorted(inverted)
    report(not loose, f"{level} scan enable", f"{len(scan)} flops and {len(gates)} clock gates on scan_en"
           if not loose else f"{len(loose)} without scan_en, such as {loose[0]}")

    # Every scan enable pin must be fed from the port through buffers alone
    registered = []
    for name in list(scan) + gates:
        net = net_of.get((name, "SE"))
        for _ in range(64):
            driver = driver_of(design, net_of, net, pass_through) if net else None
            if driver is None or driver[0] == "PIN":
                break
            master = design["components"][driver[0]]["master"]
            if not re.match(r"(BUF|HB|INV)", master):
                registered.append(f"{name} behind {driver[0]} ({master})")
                break
            net = net_of.get((driver[0], "A"))
        else:
            registered.append(f"{name} behind a loop")
        if driver is None or (driver[0] == "PIN" and driver[1] != "scan_en"):
            registered.append(f"{name} from {driver[1] if driver else 'no driver'}")
    report(not registered, f"{level} scan enable source",
           f"all {len(scan) + len(gates)} SE pins fed from the scan_en port through buffers, no register"
           if not registered else f"{len(registered)} SE pins not fed from the port alone, such as {registered[0]}")

    if not stitched:
        connected_si = [name for name in scan if (name, "SI") in net_of]
        report(not connected_si, f"{level} scan chains",
               f"not stitched yet, as the flow states: {len(connected_si)} SI pins joined")
        return {}
    return check_chains(design, net_of, scan, expected_chains, pass_through, partition_chains)


def driver_of(design, net_of, net, pass_through):
    """The one output pin on a net: a port, a cell output or a partition's scan_out"""
    drivers = []
    for component, pin in design["nets"].get(net, []):
        if component == "PIN":
            if design["pins"].get(pin, {}).get("direction") == "INPUT":
                drivers.append((component, pin))
        elif pin in CELL_OUTPUTS or (component in pass_through and pin.startswith("scan_out")):
            drivers.append((component, pin))
    return drivers[0] if len(drivers) == 1 else None


def clock_of(design, net_of, net, pass_through, cache):
    """Follow a clock net back through clock gates and buffers to its port"""
    start = net
    for _ in range(16):
        if net in cache:
            break
        driver = driver_of(design, net_of, net, pass_through)
        if driver is None:
            cache[net] = None
            break
        component, pin = driver
        if component == "PIN":
            cache[net] = pin
            break
        master = design["components"][component]["master"]
        if master.startswith("ICG"):
            net = net_of.get((component, "CLK"))
        elif re.match(r"(BUF|HB)", master):
            net = net_of.get((component, "A"))
        else:
            cache[net] = None
            break
    cache[start] = cache.get(net)
    return cache[start]


def check_chains(design, net_of, scan, expected_chains, pass_through, partition_chains):
    """Trace each chain back from scan_out and hold the chains to the scan rules"""
    level = design["name"]
    dbu = design["dbu"]
    outputs = sorted((int(name[9:-1]) for name in design["pins"] if name.startswith("scan_out[")))
    clock_cache = {}
    owner = {}
    chains = {}
    faults = []

    for index in outputs:
        net = net_of.get(("PIN", f"scan_out[{index}]"))
        flops = []
        crossed = None
        clocks = set()
        points = [design["pins"][f"scan_out[{index}]"]["xy"]]
        fault = None
        for _ in range(200000):
            driver = driver_of(design, net_of, net, pass_through) if net else None
            if driver is None:
                fault = f"chain {index} has no single driver on {net or 'an open pin'} after {len(flops)} flops"
                break
            component, pin = driver
            if component == "PIN":
                if pin != f"scan_in[{index}]":
                    fault = f"chain {index} starts at {pin}"
                points.append(design["pins"][pin]["xy"])
                break
            master = design["components"][component]["master"]
            place = design["components"][component]
            points.append((place["x"], place["y"]))
            if re.match(r"(BUF|HB|INV)", master) and pin == "Y":
                net = net_of.get((component, "A"))
            elif master.startswith("SDF") and pin == "QN":
                if component in owner:
                    fault = f"{component} is on chains {owner[component]} and {index}"
                    break
                owner[component] = index
                flops.append(component)
                clocks.add(clock_of(design, net_of, net_of.get((component, "CLK")), pass_through, clock_cache))
                net = net_of.get((component, "SI"))
            elif component in pass_through and pin.startswith("scan_out["):
                inner = int(pin[9:-1])
                if (component, inner) in owner or crossed is not None:
                    fault = f"chain {index} passes partition chains more than once"
                    break
                owner[(component, inner)] = index
                if inner not in partition_chains:
                    fault = f"chain {index} runs through {component} chain {inner}, which the partition lacks"
                    break
                crossed = (component, inner)
                clocks |= {clock_of(design, net_of, net_of.get((component, clock)), pass_through, clock_cache)
                           for clock in partition_chains[inner]["clocks"]}
                net = net_of.get((component, pin.replace("scan_out", "scan_in")))
            else:
                fault = f"chain {index} reaches {component} ({master}) at {pin}"
                break
        if fault:
            faults.append(fault)
            continue
        count = len(flops) + (partition_chains[crossed[1]]["flops"] if crossed else 0)
        wire = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:])) / dbu
        chains[index] = {"flops": count, "clocks": clocks, "own": not crossed, "wire": wire}

    # table of the level's own chains
    for index, chain in sorted(chains.items()):
        if chain["own"]:
            clocks = ",".join(sorted(str(clock) for clock in chain["clocks"]))
            print(f"  chain {index:2d}  {clocks:8s}  {chain['flops']:5d} flops  {chain['wire']:8.1f} um", flush=True)
    through = sum(1 for chain in chains.values() if not chain["own"])
    report(not faults and len(chains) == expected_chains, f"{level} scan chains",
           f"{len(chains)} chains traced from scan_out to scan_in ({through} through partitions), "
           f"{expected_chains} required" if not faults else f"{len(faults)} faults, such as: {faults[0]}")

    missing = sorted(scan - set(owner))
    partition_missing = [(name, inner) for name in pass_through for inner in partition_chains
                         if (name, inner) not in owner]
    if missing or partition_missing:
        detail = (f"{len(missing)} flops and {len(partition_missing)} partition chains on no chain, such as "
                  f"{(missing + partition_missing)[0]}")
    elif faults:
        detail = "unknown while a chain cannot be traced"
    else:
        detail = f"every one of {len(scan)} scan flops on exactly one chain"
        detail += ", every partition chain passed once" if pass_through else ""
    report(not missing and not partition_missing and not faults, f"{level} scan chain membership", detail)

    mixed = [index for index, chain in chains.items() if len(chain["clocks"]) != 1 or None in chain["clocks"]]
    report(not mixed and bool(chains), f"{level} scan chain clocks",
           "no chain mixes clocks" if not mixed else
           f"chain {mixed[0]} holds flops of {sorted(str(clock) for clock in chains[mixed[0]]['clocks'])}")

    # Hold the clk chains that the level stitches itself to a tenth of their
    # mean, since the partition's chains are held at their own level, and
    # every clk chain, also those through partitions, to the band near 1,000
    core = {index: chain["flops"] for index, chain in chains.items() if chain["clocks"] == {"clk"}}
    own = {index: count for index, count in core.items() if chains[index]["own"]}
    mean = sum(own.values()) / len(own) if own else 0.0
    spread = [index for index, count in own.items() if abs(count - mean) > CHAIN_SPREAD * mean]
    outside = [index for index, count in core.items() if not CHAIN_FLOPS[0] <= count <= CHAIN_FLOPS[1]]
    detail = (f"{len(own)} own chains of {min(own.values(), default=0)} to {max(own.values(), default=0)} flops, "
              f"mean {mean:.1f}, limit {100 * CHAIN_SPREAD:.0f}% of the mean; "
              f"{len(core)} clk chains of {min(core.values(), default=0)} to {max(core.values(), default=0)} flops, "
              f"limits {CHAIN_FLOPS[0]} to {CHAIN_FLOPS[1]}")
    if spread:
        detail = f"chain {spread[0]} has {own[spread[0]]} flops against a mean of {mean:.1f}"
    elif outside:
        detail = f"chain {outside[0]} has {core[outside[0]]} flops, outside {CHAIN_FLOPS[0]} to {CHAIN_FLOPS[1]}"
    report(bool(own) and not spread and not outside, f"{level} clk chain lengths", detail)

    # every other clock: one chain holding all of that clock's flops
    for clock in sorted({clock for chain in chains.values() for clock in chain["clocks"]} - {"clk", None}):
        own = [index for index, chain in chains.items() if chain["clocks"] == {clock}]
        total = sum(1 for name in scan
                    if clock_of(design, net_of, net_of.get((name, "CLK")), pass_through, clock_cache) == clock)
        count = chains[own[0]]["flops"] if len(own) == 1 else 0
        ok = len(own) == 1 and count == total and 1 <= count <= CHAIN_FLOPS[1]
        report(ok, f"{level} {clock} chain", f"chain {own[0]} holds all {total} {clock} flops, at most {CHAIN_FLOPS[1]} allowed"
               if ok else f"{len(own)} chains hold {count} of {total} {clock} flops")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True)
    parser.add_argument("--pipe", required=True)
    parser.add_argument("--pipe-narrow", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--top-narrow", required=True)
    parser.add_argument("--pipe-netlist", required=True)
    args = parser.parse_args()
    project = os.path.dirname(os.path.abspath(args.flow))

    try:
        masters = read_lefs()
        print("check_floorplan: reading the placed DEFs", flush=True)
        pipe = read_def(args.pipe)
        pipe_narrow = read_def(args.pipe_narrow)
        top = read_def(args.top)
        top_narrow = read_def(args.top_narrow)
        for design in (pipe, pipe_narrow, top, top_narrow):
            if design.get("unplaced"):
                raise ValueError(f"{design['path']}: {len(design['unplaced'])} unplaced components")
        halo = [float(value) for value in outline(args.flow, "setting", "halo")]
        utilization = dict(zip(*[iter(outline(args.flow, "setting", "utilization"))] * 2))
        pipe_config = os.path.join(args.flow, "rce_pipe", "config.mk")
        top_config = os.path.join(args.flow, "pampas_rce", "config.mk")
    except (OSError, ValueError, AttributeError, subprocess.CalledProcessError) as error:
        report(False, "inputs", f"cannot read the layout or the flow settings: {error}")
        return 1

    # Hold the partition to its floorplan
    try:
        check_outline_area(args.pipe_netlist, masters, float(outline(args.flow, "setting", "pipe_cell_area")[0]))
    except OSError as error:
        report(False, "rce_pipe outline area", f"cannot read the netlist: {error}")
    try:
        start_area = netlist_area(args.pipe_netlist, masters)
    except OSError:
        start_area = None
    pipe_rules = [(r"in_", "west"), (r"(out_|tbl_|cfg_|err_)", "east")]
    for design, name in ((pipe, "base"), (pipe_narrow, "narrow")):
        print(f"check_floorplan: rce_pipe {name}", flush=True)
        core = [float(value) for value in outline(args.flow, "core_area", "rce_pipe", name)]
        check_utilization(design, masters, core, float(utilization[name]), name, start_area)
        check_pin_sides(design, pipe_rules, name)
        check_halos(design, masters, halo, {"fakeram7_64x256", "fakeregfile_128x64"}, name)
        check_taps(design, masters, name)
    expected = 2 * int(outline(args.flow, "setting", "ways")[0]) + 2 * int(outline(args.flow, "setting", "flow_banks")[0])
    check_rule_macros(pipe, pipe_narrow, masters, expected)

    # Hold the top to its floorplan
    top_rules = [(r"ing\d+_", "west"), (r"egr\d+_", "east")]
    for design, partition, name in ((top, pipe, "base"), (top_narrow, pipe_narrow, "narrow")):
        print(f"check_floorplan: pampas_rce {name}", flush=True)
        sizes = dict(masters)
        sizes["rce_pipe"] = {"size": (um(partition, partition["die"][2]), um(partition, partition["die"][3])), "class": "BLOCK"}
        check_pin_sides(design, top_rules, name)
        check_partitions(design, partition, name)
        check_halos(design, sizes, halo, {"rce_pipe"}, name)
        check_taps(design, sizes, name)
    check_top_pins(top, top_narrow)
    check_outline_shape(top, top_narrow)
    for design, name in ((top, "base"), (top_narrow, "narrow")):
        check_reset_stage(design, [float(value) for value in outline(args.flow, "reset_middle_box", name)], name)

    # Hold both levels to their routing layers and scan state
    print("check_floorplan: layers and scan", flush=True)
    partition_chains = {}
    for config, limits, design in ((pipe_config, "rce_pipe", pipe), (top_config, "pampas_rce", top)):
        try:
            expected = toml_setting(os.path.join(project, "signoff", f"{limits}.limits.toml"), "routing", "top_layer")
            layer = make_setting(config, "MAX_ROUTING_LAYER")
            stitched = make_setting(config, "SCAN_STITCHED") == "1"
        except (OSError, ValueError) as error:
            report(False, f"{limits} settings", str(error))
            continue
        report(layer == expected, f"{limits} top routing layer", f"flow {layer}, limits {expected}")
        check_layers(design, expected)
        pass_through = {name for name, component in design["components"].items() if component["master"] == "rce_pipe"}
        partition_chains = check_scan(design, stitched, SCAN_CHAINS[limits], pass_through, partition_chains)

    passed = sum(results)
    failed = len(results) - passed
    print(f"check_floorplan: {passed} passed, {failed} failed", flush=True)
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
