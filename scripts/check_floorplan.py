#!/usr/bin/env python3
"""usage: check_floorplan.py rampion_slice|rampion [--def PLACED.def]"""

import argparse
import os
import re
import sys
import tomllib

# floorplan targets of the plan (Floorplan, Slice floorplan and Budgets), with the slice's width as
# the first synthesis confirmed it and the L that follows from it
SLICE_SIZE_UM = (131.3, 95.0)
SLICE_UTILIZATION_PCT = 53.0
SIZE_TOLERANCE = 0.05
# placed utilization may grow by the repair buffers, which the clock tree and hold repair follow
PLACED_UTILIZATION_GROWTH_PCT = 8.0
SLICE_HALO_UM = (2.5, 3.5)
CHANNEL_UM = (9.5, 12.0)
STRIP_UM = {"long": (22.0, 28.0), "short": (17.0, 23.0)}
TOP_OUTLINE_UM = (721.9, 545.4)
# the plan's slices alone cover about 71% of the L, its hub memories and cells add about 8 points
TOP_UTILIZATION_MAX_PCT = 85.0
LINK_PINS_REACH_UM = 60.0
CLOCK_PIN_REACH_UM = 5.0

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
REPEATERS = re.compile(r"^(BUF|INV|CKINV|HB|TAPCELL|TIE)")
SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
SYNC_FIRST_STAGE = re.compile(r"\.meta(\[\d+\])?(\$_DFF\w*)?$")
ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "E": "R90", "W": "R270", "FE": "MYR90", "FW": "MXR90"}


class Check:
    def __init__(self):
        self.failures = 0

    def rule(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            self.failures += 1

    def note(self, text):
        print("note  " + text)


def read_settings(paths):
    values = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^set (\w+) (\S+)\s*$", line)
                if match:
                    values[match.group(1)] = match.group(2)
    return values


def read_dict_setting(path, name):
    text = open(path).read()
    match = re.search(r"^set %s \{\n(.*?)\n\}" % name, text, re.S | re.M)
    if not match:
        raise ValueError(f"{path}: no setting {name}")
    rows = {}
    for line in match.group(1).splitlines():
        words = line.replace("{", " ").replace("}", " ").split()
        if words:
            rows[words[0]] = words[1:]
    return rows


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    sizes[macro] = {"size": None, "class": None}
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and words[:1] == ["CLASS"] and sizes[macro]["class"] is None:
                    sizes[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "special_layers": set(), "nets": {}, "die": None}
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"^DIEAREA (.*?);", text, re.M).group(1)
    points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    design["die"] = points

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name] = {"master": master, "status": status, "x": int(x) / units,
                                          "y": int(y) / units, "orient": orient}
        elif entry.strip().startswith("-"):
            name = entry.split()[1]
            design["components"][name] = {"master": entry.split()[2], "status": "UNPLACED"}

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";\n"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
        if not name:
            continue
        pin = {"use": use.group(1) if use else "SIGNAL", "layer": None, "box": None,
               "direction": direction.group(1) if direction else None}
        if layer and place:
            lx, ly, ux, uy = (int(value) / units for value in layer.groups()[1:])
            px, py = int(place.group(1)) / units, int(place.group(2)) / units
            if place.group(3) not in ("N", "FN", "S", "FS"):
                lx, ly, ux, uy = ly, lx, uy, ux
            pin["layer"] = layer.group(1)
            pin["box"] = tuple(round(value, 4) for value in
                               (px + min(lx, ux), py + min(ly, uy), px + max(lx, ux), py + max(ly, uy)))
        design["pins"][name.group(1).replace("\\", "")] = pin

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)\s", section.group(1)):
            design["special_layers"].add(layer)

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        connections = re.findall(r"\(\s+(\S+)\s+(\S+)\s+\)", entry.split("+ ROUTED")[0])
        design["nets"][name.group(1)] = [(inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in connections]
    design["components"] = {name.replace("\\", ""): value for name, value in design["components"].items()}
    return design


def polygon_area(points):
    area = 0.0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        area += x0 * y1 - x1 * y0
    return abs(area) / 2


def polygon_perimeter(points):
    return sum(abs(x1 - x0) + abs(y1 - y0) for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))


def inside_polygon(x, y, points):
    # ray cast, with points on an edge counted inside
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if min(x0, x1) <= x <= max(x0, x1) and min(y0, y1) <= y <= max(y0, y1):
            return True
    inside = False
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            inside = not inside
    return inside


def box_of(component, sizes):
    width, height = sizes[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def layer_index(name):
    return LAYERS.index(name)


def on_edge(box, edge, value, tolerance=0.001):
    lx, ly, ux, uy = box
    return {"top": abs(uy - value) < tolerance, "bottom": abs(ly - value) < tolerance,
            "left": abs(lx - value) < tolerance, "right": abs(ux - value) < tolerance}[edge]


def check_utilization_and_cells(check, design, sizes, core_area, low, high):
    cell_area = 0.0
    macro_area = 0.0
    unplaced = 0
    for component in design["components"].values():
        if component["status"] == "UNPLACED":
            unplaced += 1
            continue
        master = sizes[component["master"]]
        width, height = master["size"]
        if master["class"] == "BLOCK":
            macro_area += width * height
        else:
            cell_area += width * height
    check.rule(unplaced == 0, f"every instance is placed ({unplaced} unplaced)")
    utilization = 100 * (cell_area + macro_area) / core_area
    check.rule(low <= utilization <= high,
               f"utilization {utilization:.1f}% (cells, taps and macros over the core) in [{low:.1f}, {high:.1f}]")


def check_halos(check, design, sizes, macros, halo, sides_of):
    intruders = []
    for name, component in design["components"].items():
        master = sizes[component["master"]]
        if master["class"] == "BLOCK" or component["status"] == "UNPLACED":
            continue
        if component["master"].startswith("TAPCELL"):
            continue
        box = box_of(component, sizes)
        for macro in macros:
            mx0, my0, mx1, my1 = box_of(design["components"][macro], sizes)
            for side in sides_of(macro):
                keepout = {"left": (mx0 - halo, my0, mx0, my1), "right": (mx1, my0, mx1 + halo, my1),
                           "bottom": (mx0, my0 - halo, mx1, my0), "top": (mx0, my1, mx1, my1 + halo)}[side]
                if overlaps(box, keepout):
                    intruders.append(f"{name} by {macro} ({side})")
    check.rule(not intruders, f"no cell inside the {halo} um keep-outs of the macros ({len(intruders)} inside)"
               + (": " + ", ".join(intruders[:5]) if intruders else ""))


def check_layers(check, design, limits, signal_high, supply_layers):
    top_layer = limits["routing"]["top_layer"]
    top_supply = limits["routing"]["top_supply_layer"]
    check.rule(layer_index(signal_high) <= layer_index(top_layer),
               f"flow routes signals up to {signal_high}, limit {top_layer}")
    for layer in supply_layers:
        check.rule(layer_index(layer) <= layer_index(top_supply),
                   f"flow puts supply straps on {layer}, limit {top_supply}")
    high = max((layer_index(layer) for layer in design["special_layers"]), default=-1)
    check.rule(high >= 0 and high <= layer_index(top_supply),
               f"power grid in the database reaches {LAYERS[high] if high >= 0 else 'nothing'}, limit {top_supply}")
    pin_layers = {pin["layer"] for pin in design["pins"].values() if pin["use"] == "SIGNAL"}
    check.rule(None not in pin_layers and all(layer_index(layer) <= layer_index(top_layer) for layer in pin_layers),
               f"signal pins on {', '.join(sorted(str(layer) for layer in pin_layers))}, limit {top_layer}")


def trace_terminals(design, net, came_from, repeaters):
    """scan elements that a net reaches, through repeaters"""
    found = []
    for inst, pin in design["nets"].get(net, []):
        if (inst, pin) == came_from:
            continue
        master = design["components"].get(inst, {}).get("master", "")
        if REPEATERS.match(master) and pin == "A":
            output = repeaters.get(inst)
            if output:
                found += trace_terminals(design, output, (inst, "Y"), repeaters)
        elif (inst == "PIN" and pin.startswith("scan_out")) or pin == "SI" or re.match(r"scan_in\[\d+\]$", pin):
            found.append((inst, pin))
    return found


def clock_port(design, net_of, driver_of, inst):
    net = net_of.get((inst, "CLK"))
    for _ in range(64):
        if net is None:
            return None
        source, pin = driver_of.get(net, (None, None))
        if source == "PIN":
            return pin
        master = design["components"].get(source, {}).get("master", "")
        if master.startswith("ICG"):
            net = net_of.get((source, "CLK"))
        elif REPEATERS.match(master):
            net = net_of.get((source, "A"))
        else:
            return None
    return None


def check_scan(check, design, scan_inputs, clocks):
    components = design["components"]
    plain = [name for name, component in components.items() if PLAIN_FLOP.match(component["master"])]
    scan = [name for name, component in components.items() if SCAN_FLOP.match(component["master"])]
    check.rule(not plain and scan, f"every flop is a scan flop ({len(scan)} scan, {len(plain)} plain"
               + (": " + ", ".join(plain[:5]) if plain else "") + ")")
    net_of = {}
    driver_of = {}
    repeaters = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
            if inst == "PIN" and design["pins"].get(pin, {}).get("direction") == "INPUT":
                driver_of[net] = (inst, pin)
            elif pin in ("Y", "QN", "GCLK"):
                driver_of[net] = (inst, pin)
                if pin == "Y":
                    repeaters[inst] = net
    missing = [name for name in scan if (name, "SI") not in net_of or (name, "QN") not in net_of]
    check.rule(not missing, f"every scan flop has SI and QN connected ({len(missing)} without)")
    if missing:
        return
    if all(net_of[(name, "SI")] == net_of[(name, "QN")] for name in scan):
        check.note("chains are not stitched yet (every SI is held on its own QN), so chains are not judged")
        return

    # walk each chain from its scan input to a scan output, through any slice on the way
    seen = {}
    faults = []
    lengths = []
    for index in range(scan_inputs):
        port = f"scan_in[{index}]"
        net = net_of.get(("PIN", port))
        came_from = ("PIN", port)
        flops = []
        end = None
        while net is not None and len(flops) <= len(scan):
            terminals = trace_terminals(design, net, came_from, repeaters)
            if len(terminals) != 1:
                faults.append(f"chain {index} branches or stops after {len(flops)} flops ({len(terminals)} next)")
                break
            inst, pin = terminals[0]
            if inst == "PIN":
                end = pin
                break
            if pin == "SI":
                flops.append(inst)
                net = net_of.get((inst, "QN"))
                came_from = (inst, "QN")
            else:
                # through a slice: its own chain comes out on the same bit
                flops.append(inst)
                out_pin = pin.replace("scan_in", "scan_out")
                net = net_of.get((inst, out_pin))
                came_from = (inst, out_pin)
        if end != f"scan_out[{index}]":
            faults.append(f"chain {index} ends on {end}")
        own = [name for name in flops if name in components and SCAN_FLOP.match(components[name]["master"])]
        for name in own:
            seen[name] = seen.get(name, 0) + 1
        domains = {clock_port(design, net_of, driver_of, name) for name in own}
        if len(domains) > 1 or None in domains:
            faults.append(f"chain {index} mixes clocks {sorted(str(domain) for domain in domains)}")
        elif own and clocks and clocks.get(index) not in domains:
            faults.append(f"chain {index} runs on {domains.pop()}, the flow gives {clocks.get(index)}")
        if flops and SYNC_FIRST_STAGE.search(flops[-1]):
            faults.append(f"chain {index} ends on the synchronizer first stage {flops[-1]}")
        lengths.append(len(own))
    unchained = [name for name in scan if seen.get(name, 0) != 1]
    check.rule(not faults, f"{scan_inputs} chains from scan_in to scan_out, one clock each, none ending on a "
               f"synchronizer's first stage ({len(faults)} faults" + (": " + "; ".join(faults[:4]) if faults else "") + ")")
    check.rule(not unchained, f"every scan flop is on exactly one chain ({len(unchained)} are not)")
    check.note("flops per chain: " + " ".join(str(length) for length in lengths if length))


def read_chain_clocks(root, level):
    rows = read_dict_setting(f"{root}/flow/settings/place.tcl", "scan_chains")[level]
    clocks = {}
    for port, first, last in zip(rows[0::3], rows[1::3], rows[2::3]):
        for index in range(int(first), int(last) + 1):
            clocks[index] = port
    return clocks


def check_slice(check, root, design, sizes, limits):
    settings = read_settings([f"{root}/flow/settings/floorplan.tcl", f"{root}/flow/settings/pdn.tcl",
                              f"{root}/flow/settings/kit.tcl"])
    route = read_dict_setting(f"{root}/flow/settings/place.tcl", "route_layers")["rampion_slice"]
    die = design["die"]
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    width, height = xs[-1] - xs[0], ys[-1] - ys[0]
    check.rule(len(die) == 4, f"outline is a rectangle ({len(die)} vertices)")
    for value, target, name in ((width, SLICE_SIZE_UM[0], "width"), (height, SLICE_SIZE_UM[1], "height")):
        check.rule(abs(value - target) <= SIZE_TOLERANCE * target,
                   f"slice {name} {value:.2f} um within {100 * SIZE_TOLERANCE:.0f}% of {target} um")
    target_utilization = 100 * float(settings["slice_utilization"])
    check.rule(abs(target_utilization - SLICE_UTILIZATION_PCT) < 0.5,
               f"flow sizes the slice for {target_utilization:.1f}% utilization, plan {SLICE_UTILIZATION_PCT}%")
    row = float(settings["row_height"])
    core_area = width * (height - 2 * row)
    check_utilization_and_cells(check, design, sizes, core_area, SLICE_UTILIZATION_PCT - 3,
                                SLICE_UTILIZATION_PCT + PLACED_UTILIZATION_GROWTH_PCT)

    banks = sorted((name for name, component in design["components"].items()
                    if component["master"] == "fakeram_256x128"),
                   key=lambda name: design["components"][name].get("x", 0))
    check.rule(len(banks) == 2, f"two fakeram_256x128 banks ({len(banks)})")
    if len(banks) != 2:
        return
    left, right = (design["components"][name] for name in banks)
    left_box, right_box = box_of(left, sizes), box_of(right, sizes)
    # flush with the bottom: on the first M4 track inside the core, less than two rows above the die's edge
    row = float(settings["row_height"])
    flush = (ys[0] + row - 0.001, ys[0] + 2 * row)
    check.rule(left["orient"] == "FN" and abs(left_box[0] - xs[0]) < 0.001 and flush[0] <= left_box[1] < flush[1],
               f"left bank MY at the lower left corner ({ORIENT.get(left['orient'])} at {left_box[0]:.3f}, {left_box[1]:.3f})")
    check.rule(right["orient"] == "N" and abs(right_box[2] - xs[-1]) < 0.001 and flush[0] <= right_box[1] < flush[1],
               f"right bank R0 at the lower right corner ({ORIENT.get(right['orient'])} at {right_box[0]:.3f}, {right_box[1]:.3f})")
    halo = float(settings["slice_halo"])
    check.rule(SLICE_HALO_UM[0] <= halo <= SLICE_HALO_UM[1], f"flow keeps {halo} um halos, plan about 3 um")
    check_halos(check, design, sizes, banks, halo,
                lambda macro: ("right", "top") if macro == banks[0] else ("left", "top"))

    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] == "SIGNAL"}
    low, high = left_box[2] + halo, right_box[0] - halo
    wrong = [name for name, pin in signal_pins.items()
             if pin["box"] is None or not on_edge(pin["box"], "top", ys[-1]) or not low <= pin["box"][0] <= high]
    check.rule(not wrong, f"{len(signal_pins)} pins on the top edge between the banks ({len(wrong)} elsewhere"
               + (": " + ", ".join(sorted(wrong)[:5]) if wrong else "") + ")")
    centres = [(pin["box"][0] + pin["box"][2]) / 2 for pin in signal_pins.values() if pin["box"]]
    mean = sum(centres) / max(len(centres), 1)
    check.rule(mean < (low + high) / 2, f"pins sit nearer the left bank (mean x {mean:.1f} um, middle {(low + high) / 2:.1f} um)")

    check_layers(check, design, limits, route[1], [settings["slice_strap_layer"]])
    scan_inputs = sum(1 for name in design["pins"] if re.match(r"scan_in\[\d+\]$", name))
    check_scan(check, design, scan_inputs, read_chain_clocks(root, "rampion_slice"))


def check_top(check, root, design, sizes, limits):
    settings = read_settings([f"{root}/flow/settings/floorplan.tcl", f"{root}/flow/settings/kit.tcl"])
    route = read_dict_setting(f"{root}/flow/settings/place.tcl", "route_layers")["rampion"]
    straps = read_dict_setting(f"{root}/flow/settings/pdn.tcl", "top_straps")
    die = design["die"]
    check.rule(len(die) == 6, f"outline is an L of six vertices ({len(die)})")
    if len(die) != 6:
        return
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    width, height = xs[-1] - xs[0], ys[-1] - ys[0]
    corner = [(x, y) for x, y in die if xs[0] < x < xs[-1] and ys[0] < y < ys[-1]]
    check.rule(len(corner) == 1 and inside_polygon(xs[0] + 0.1, ys[-1] - 0.1, die)
               and inside_polygon(xs[-1] - 0.1, ys[0] + 0.1, die) and not inside_polygon(xs[-1] - 0.1, ys[-1] - 0.1, die),
               "the notch is at the upper right, legs along the bottom and the left")
    if len(corner) != 1:
        return
    hub_width, hub_height = corner[0]
    for value, target, name in ((width, TOP_OUTLINE_UM[0], "width"), (height, TOP_OUTLINE_UM[1], "height")):
        check.rule(abs(value - target) <= SIZE_TOLERANCE * target,
                   f"outline {name} {value:.1f} um within {100 * SIZE_TOLERANCE:.0f}% of {target} um")
    row = float(settings["row_height"])
    core_area = polygon_area(die) - polygon_perimeter(die) * row + 4 * row * row
    check_utilization_and_cells(check, design, sizes, core_area, 0.0, TOP_UTILIZATION_MAX_PCT)

    components = design["components"]
    slices = sorted((name for name, component in components.items() if component["master"] == "rampion_slice"),
                    key=lambda name: int(re.sub(r"\D", "", name) or 0))
    check.rule(len(slices) == 8, f"eight slices ({len(slices)})")
    if len(slices) != 8:
        return
    boxes = {name: box_of(components[name], sizes) for name in slices}
    long_leg, short_leg = slices[:4], slices[4:]
    check.rule(all(components[name]["orient"] == "N" for name in long_leg)
               and all(boxes[name][0] >= hub_width and boxes[name][3] <= hub_height for name in long_leg),
               "S0 to S3 stand R0 in the long leg")
    check.rule(all(components[name]["orient"] == "S" for name in short_leg)
               and all(boxes[name][1] >= hub_height and boxes[name][2] <= hub_width for name in short_leg),
               "S4 to S7 stand R180 in the short leg")
    gaps = [boxes[long_leg[0]][0] - hub_width] + \
        [boxes[b][0] - boxes[a][2] for a, b in zip(long_leg, long_leg[1:])] + \
        [boxes[short_leg[0]][1] - hub_height] + \
        [boxes[b][1] - boxes[a][3] for a, b in zip(short_leg, short_leg[1:])]
    check.rule(all(CHANNEL_UM[0] <= gap <= CHANNEL_UM[1] for gap in gaps),
               f"channels from the hub and between slices, in order S0 first and S4 first: "
               + ", ".join(f"{gap:.2f}" for gap in gaps) + f" um, within {CHANNEL_UM}")
    strips = [hub_height - max(boxes[name][3] for name in long_leg),
              hub_width - max(boxes[name][2] for name in short_leg)]
    check.rule(all(low <= strip <= high for strip, (low, high) in zip(strips, STRIP_UM.values())),
               f"trunk strips inside the notch edges {strips[0]:.2f} and {strips[1]:.2f} um, within "
               f"{STRIP_UM['long']} and {STRIP_UM['short']}")

    # the gaps between the hub and S0 or S4 belong to the hub, the channels between neighbours do not
    channels = [(boxes[a][2], 0.0, boxes[b][0], boxes[b][3]) for a, b in zip(long_leg, long_leg[1:])]
    channels += [(0.0, boxes[a][3], boxes[b][2], boxes[b][1]) for a, b in zip(short_leg, short_leg[1:])]
    logic = []
    for name, component in components.items():
        if component["status"] == "UNPLACED" or sizes[component["master"]]["class"] == "BLOCK":
            continue
        if REPEATERS.match(component["master"]):
            continue
        box = box_of(component, sizes)
        if any(overlaps(box, channel) for channel in channels):
            logic.append(name)
    check.rule(not logic, f"channels between slices hold only repeaters and clock buffers ({len(logic)} other cells"
               + (": " + ", ".join(logic[:5]) if logic else "") + ")")

    hub = (0.0, 0.0, hub_width, hub_height)
    banks = [name for name, component in components.items() if component["master"] == "fakeram_256x64"]
    files = [name for name, component in components.items() if component["master"] == "fakeregfile_64x64"]
    check.rule(len(banks) == 8 and len(files) == 5, f"8 buffer banks and 5 register files ({len(banks)}, {len(files)})")
    memories = banks + files
    inside = [name for name in memories
              if box_of(components[name], sizes)[0] >= hub[0] and box_of(components[name], sizes)[2] <= hub[2]
              and box_of(components[name], sizes)[1] >= hub[1] and box_of(components[name], sizes)[3] <= hub[3]]
    check.rule(len(inside) == len(memories), f"hub memories inside the hub ({len(inside)} of {len(memories)})")
    rows = sorted({round(components[name]["y"], 2) for name in banks})
    columns = sorted({round(components[name]["x"], 2) for name in banks})
    check.rule(len(rows) == 2 and len(columns) == 4, f"buffer banks in two rows of four ({len(rows)} rows, {len(columns)} columns)")
    check.rule(all(components[name]["orient"] == "FN" for name in memories),
               "hub memories MY, pin edges toward the inside corner")
    corner_distance = max(abs(box_of(components[name], sizes)[2] - hub_width) +
                          abs(box_of(components[name], sizes)[3] - hub_height) for name in files)
    bank_distance = min(abs(box_of(components[name], sizes)[2] - hub_width) +
                        abs(box_of(components[name], sizes)[3] - hub_height) for name in banks)
    check.rule(corner_distance < bank_distance + 60,
               f"register files at the corner (farthest {corner_distance:.1f} um from it, nearest bank {bank_distance:.1f} um)")
    check_halos(check, design, sizes, memories, float(settings["top_hub_halo"]),
                lambda macro: ("left", "right", "top", "bottom"))

    groups = [
        (r"^core_clk$", "top", hub_height, (hub_width, hub_width + CLOCK_PIN_REACH_UM), "core_clk at the inside corner"),
        (r"^(hsnp_|link_clk$)", "right", hub_width, (hub_height, hub_height + LINK_PINS_REACH_UM),
         "hsnp_* and link_clk on the notch's vertical edge next to the corner"),
        (r"^hrsp_", "top", hub_height, (hub_width, hub_width + LINK_PINS_REACH_UM),
         "hrsp_* on the notch's horizontal edge next to the corner"),
        (r"^(lreq_|lsnp_|lwb_)", "bottom", ys[0], (0.0, hub_width), "local ports on the bottom edge under the hub"),
        (r"^(apb_|rst_apb_n$)", "top", ys[-1], (0.0, hub_width), "apb on the top edge of the short leg"),
        (r"^(rst_core_n|rst_link_n|scan_|test_mode)", "left", xs[0], (0.0, hub_height),
         "resets and test on the left edge of the hub"),
    ]
    placed = set()
    for pattern, edge, value, span, text in groups:
        names = [name for name, pin in design["pins"].items() if pin["use"] == "SIGNAL" and re.match(pattern, name)]
        placed.update(names)
        wrong = []
        for name in names:
            box = design["pins"][name]["box"]
            along = (box[0] + box[2]) / 2 if edge in ("top", "bottom") else (box[1] + box[3]) / 2
            if not on_edge(box, edge, value) or not span[0] <= along <= span[1]:
                wrong.append(name)
        check.rule(names and not wrong, f"{text}: {len(names)} pins, {len(wrong)} elsewhere"
                   + (": " + ", ".join(sorted(wrong)[:5]) if wrong else ""))
    others = [name for name, pin in design["pins"].items() if pin["use"] == "SIGNAL" and name not in placed]
    check.rule(not others, f"every port belongs to a pin group ({len(others)} left: {', '.join(others[:5])})")
    outside = [name for name, pin in design["pins"].items() if pin["box"] is None or not all(
        inside_polygon(x, y, die) for x, y in ((pin["box"][0], pin["box"][1]), (pin["box"][2], pin["box"][3])))]
    check.rule(not outside, f"pins lie inside the outline ({len(outside)} outside)")

    check_layers(check, design, limits, route[1], list(straps))
    scan_inputs = sum(1 for name in design["pins"] if re.match(r"scan_in\[\d+\]$", name))
    check_scan(check, design, scan_inputs, read_chain_clocks(root, "rampion"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["rampion_slice", "rampion"])
    parser.add_argument("--def", dest="definition")
    arguments = parser.parse_args()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    level = arguments.level
    definition = arguments.definition or f"{root}/build/{level}/4_place.def"
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    lefs = [f"{kit}/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "R", "SL")]
    lefs += [f"{kit}/{macro}.lef" for macro in ("fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64")]
    if level == "rampion":
        lefs.append(os.environ.get("FLOW_SLICE_LEF", f"{root}/build/rampion_slice/rampion_slice.lef"))
    check = Check()
    try:
        design = read_def(definition)
        sizes = read_lef_sizes(lefs)
        with open(f"{root}/signoff/{level}.limits.toml", "rb") as handle:
            limits = tomllib.load(handle)
        print(f"{level}: {definition}")
        if level == "rampion_slice":
            check_slice(check, root, design, sizes, limits)
        else:
            check_top(check, root, design, sizes, limits)
    except (OSError, ValueError, KeyError, AttributeError, IndexError, TypeError) as error:
        check.rule(False, f"cannot check: {type(error).__name__}: {error}")
    print(f"{level}: {'FLOORPLAN PASS' if check.failures == 0 else f'FLOORPLAN FAIL ({check.failures})'}")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
