#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import struct
import sys

LEVELS = {
    "rampion": {"clock_ports": ["core_clk", "link_clk", "apb_clk"], "structures": ["rampion", "rampion_slice"]},
    "rampion_slice": {"clock_ports": ["clk"], "structures": ["rampion_slice"]},
}
CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]


def level_files(level):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}.spef"]
    names += [f"{level}_{corner}.lib" for corner in CORNERS]
    names += [f"{level}_{mode}.sdc" for mode in MODES]
    return names


def expected_files():
    names = []
    for level in LEVELS:
        names += level_files(level)
    return names + ["clock_table.txt", "clock_table.csv"]


def source_of(name):
    if name.startswith("clock_table"):
        return "make clock-table on the same layouts"
    level = "rampion_slice" if name.startswith("rampion_slice") else "rampion"
    kind = name[len(level):]
    return {
        ".gds": "final.gds of the flow",
        ".lef": "abstract of the routed level, slow-corner session",
        ".v": "final.v of the flow",
        ".spef": "final.spef of the flow",
        "_SS.lib": "timing model, func mode, SS session",
        "_TT.lib": "timing model, func mode, TT session",
        "_FF.lib": "timing model, func mode, FF session",
        "_func.sdc": "write_sdc of the func constraints on the routed level",
        "_shift.sdc": "write_sdc of the shift constraints on the routed level",
    }[kind]


# ports

def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb > lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def netlist_ports(text, level):
    match = re.search(r"\bmodule\s+" + re.escape(level) + r"\s*\((.*?)\bendmodule\b", text, re.S)
    if not match:
        raise ValueError(f"no module {level}")
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
    for direction, msb, lsb, names in declaration.findall(match.group(1)):
        for name in names.split(","):
            name = name.strip().lstrip("\\").strip()
            bits = expand(name, int(msb), int(lsb)) if msb else [name]
            for bit in bits:
                ports[bit] = direction
    if not ports:
        raise ValueError(f"module {level} declares no port")
    return ports


def lef_ports(text, level):
    match = re.search(r"^MACRO\s+" + re.escape(level) + r"\s*$(.*?)^END\s+" + re.escape(level) + r"\s*$", text, re.S | re.M)
    if not match:
        raise ValueError(f"no MACRO {level}")
    ports = {}
    supplies = set()
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", match.group(1), re.S | re.M):
        use = re.search(r"\bUSE\s+(\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies.add(name)
            continue
        direction = re.search(r"\bDIRECTION\s+(\w+)", body)
        if not direction:
            raise ValueError(f"LEF pin {name} has no direction")
        ports[name.replace("\\", "")] = direction.group(1).lower()
    if not ports:
        raise ValueError(f"MACRO {level} has no signal pin")
    if not supplies:
        raise ValueError(f"MACRO {level} has no supply pin")
    return ports, supplies


def liberty_groups(text):
    stack = []
    for match in re.finditer(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{|\}|(\w+)\s*:\s*"?([^;"]*)"?\s*;', text):
        if match.group(1):
            stack.append([match.group(1), match.group(2), {}])
            yield "open", stack
        elif match.group(3):
            if stack:
                stack[-1][2][match.group(3)] = match.group(4).strip()
        else:
            if not stack:
                raise ValueError("unbalanced brace")
            yield "close", stack
            stack.pop()
    if stack:
        raise ValueError("unclosed group " + stack[-1][0])


def liberty_ports(text, level):
    ports = {}
    timing_types = set()
    cell_found = False
    for event, stack in liberty_groups(text):
        kind, name, attributes = stack[-1]
        if event == "open" and kind == "cell" and name == level:
            cell_found = True
        if event != "close":
            continue
        inside = [group for group in stack if group[0] == "cell" and group[1] == level]
        if not inside:
            continue
        if kind == "pin":
            direction = attributes.get("direction")
            if direction is None and len(stack) > 1 and stack[-2][0] == "bus":
                direction = stack[-2][2].get("direction")
            if direction is None:
                raise ValueError(f"Liberty pin {name} has no direction")
            ports[name] = direction
        elif kind == "timing":
            timing_types.add(attributes.get("timing_type", "combinational"))
    if not cell_found:
        raise ValueError(f"no cell {level}")
    return ports, timing_types


def gds_structures(data):
    names = set()
    index = 0
    while index + 4 <= len(data):
        size, record = struct.unpack(">HH", data[index:index + 4])
        if size < 4:
            break
        if record == 0x0606:
            names.add(data[index + 4:index + size].rstrip(b"\0").decode("ascii", "replace"))
        index += size
    return names


def def_outline(text):
    match = re.search(r"^DIEAREA\s+(.*?);", text, re.M | re.S)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if not match or not units:
        raise ValueError("no DIEAREA or UNITS in the DEF")
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    return points


def on_or_inside(point, polygon):
    x, y = point
    inside = False
    for index, (x0, y0) in enumerate(polygon):
        x1, y1 = polygon[(index + 1) % len(polygon)]
        if min(x0, x1) - 1e-6 <= x <= max(x0, x1) + 1e-6 and min(y0, y1) - 1e-6 <= y <= max(y0, y1) + 1e-6:
            if abs((x1 - x0) * (y - y0) - (y1 - y0) * (x - x0)) < 1e-6:
                return True
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            inside = not inside
    return inside


def lef_obstructions(text, level):
    match = re.search(r"^MACRO\s+" + re.escape(level) + r"\s*$(.*?)^END\s+" + re.escape(level) + r"\s*$", text, re.S | re.M)
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", match.group(1), re.S | re.M) if match else None
    if not obstruction:
        raise ValueError(f"MACRO {level} has no OBS")
    shapes = []
    for kind, values in re.findall(r"\b(RECT|POLYGON)\s+([^;]*);", obstruction.group(1)):
        numbers = [float(value) for value in values.split()]
        if kind == "RECT":
            x0, y0, x1, y1 = numbers
            shapes.append([(x0, y0), (x1, y0), (x1, y1), (x0, y1)])
        else:
            shapes.append(list(zip(numbers[0::2], numbers[1::2])))
    return shapes


def outside_outline(shape, outline):
    corners = list(shape)
    middles = [((x0 + x1) / 2, (y0 + y1) / 2) for (x0, y0), (x1, y1) in zip(shape, shape[1:] + shape[:1])]
    return [point for point in corners + middles if not on_or_inside(point, outline)]


# the set

def check(contents, outline):
    faults = []
    for name in expected_files():
        if name not in contents:
            faults.append(f"{name}: missing")
        elif not contents[name]:
            faults.append(f"{name}: empty")
    if faults:
        return faults

    for level, facts in LEVELS.items():
        def text(suffix):
            return contents[level + suffix].decode("utf-8", "replace")

        try:
            netlist = netlist_ports(text(".v"), level)
            lef, supplies = lef_ports(text(".lef"), level)
            views = {"LEF": lef}
            for corner in CORNERS:
                ports, timing_types = liberty_ports(text(f"_{corner}.lib"), level)
                views[f"Liberty {corner}"] = {port: kind for port, kind in ports.items() if port not in supplies}
                if not any(kind.startswith("setup") for kind in timing_types):
                    faults.append(f"{level} Liberty {corner}: no setup arc")
                if not any(kind.startswith("hold") for kind in timing_types):
                    faults.append(f"{level} Liberty {corner}: no hold arc")
                if not any(kind in ("rising_edge", "falling_edge", "combinational") for kind in timing_types):
                    faults.append(f"{level} Liberty {corner}: no arc to an output")
        except ValueError as error:
            faults.append(f"{level}: {error}")
            continue
        for view, ports in views.items():
            for port in sorted(set(netlist) - set(ports)):
                faults.append(f"{level} {view}: port {port} of the netlist is missing")
            for port in sorted(set(ports) - set(netlist)):
                faults.append(f"{level} {view}: pin {port} is not a port of the netlist")
            for port in sorted(set(ports) & set(netlist)):
                if ports[port] != netlist[port]:
                    faults.append(f"{level} {view}: {port} is {ports[port]}, the netlist's is {netlist[port]}")

        if level == "rampion":
            try:
                for shape in lef_obstructions(text(".lef"), level):
                    outside = outside_outline(shape, outline)
                    if outside:
                        x, y = outside[0]
                        faults.append(f"{level} LEF: an obstruction reaches ({x:g}, {y:g}), outside the outline")
                        break
            except ValueError as error:
                faults.append(f"{level}: {error}")

        structures = gds_structures(contents[level + ".gds"])
        for structure in facts["structures"]:
            if structure not in structures:
                faults.append(f"{level}.gds: no structure {structure}")

        design = re.search(r'^\*DESIGN\s+"([^"]+)"', text(".spef"), re.M)
        if not design or design.group(1) != level:
            faults.append(f"{level}.spef: design is {design.group(1) if design else 'not named'}")

        for mode in MODES:
            sdc = text(f"_{mode}.sdc")
            for port in facts["clock_ports"]:
                if not re.search(r"^create_clock\b.*\[get_ports \{" + re.escape(port) + r"\}\]", sdc, re.M):
                    faults.append(f"{level}_{mode}.sdc: no clock on port {port}")
            named = re.findall(r"get_lib_cells \{([^}/]+)/", sdc)
            if any(library != "*" for library in named):
                faults.append(f"{level}_{mode}.sdc: library cells named in one corner's library")
            if not re.search(r"^set_input_delay\b", sdc, re.M) or not re.search(r"^set_output_delay\b", sdc, re.M):
                faults.append(f"{level}_{mode}.sdc: no port budgets")

    table = contents["clock_table.csv"].decode().splitlines()
    corners = {row.split(",")[0] for row in table[1:] if row}
    if corners != {"SS", "FF"}:
        faults.append(f"clock_table.csv: corners {sorted(corners)}, not SS and FF")
    return faults


def read_set(folder):
    contents = {}
    for name in expected_files():
        path = os.path.join(folder, name)
        if os.path.isfile(path):
            with open(path, "rb") as handle:
                contents[name] = handle.read()
    return contents


def write_manifest(folder, contents, path, commit):
    with open(path, "w") as handle:
        handle.write(f"hand-off set of {commit}, written by scripts/check_handoff.py\n\n")
        for name in expected_files():
            digest = hashlib.sha256(contents[name]).hexdigest()
            handle.write(f"{digest}  {len(contents[name]):>11}  {name:<26}  {source_of(name)}\n")


def remove_lef_pin(contents, level, pin):
    name = level + ".lef"
    text = contents[name].decode()
    pattern = r"^\s*PIN\s+" + re.escape(pin) + r"\s*$.*?^\s*END\s+" + re.escape(pin) + r"\s*$\n"
    changed, count = re.subn(pattern, "", text, count=1, flags=re.S | re.M)
    assert count == 1, f"selftest: no PIN {pin} in {name}"
    contents[name] = changed.encode()


def turn_liberty_pin(contents, level, corner, pin):
    name = f"{level}_{corner}.lib"
    text = contents[name].decode()
    pattern = r'(pin\("' + re.escape(pin) + r'"\)\s*\{\s*direction\s*:\s*)input'
    changed, count = re.subn(pattern, r"\1output", text, count=1)
    assert count == 1, f"selftest: no input pin {pin} in {name}"
    contents[name] = changed.encode()


def cover_box(contents, outline):
    text = contents["rampion.lef"].decode()
    width = max(x for x, y in outline)
    height = max(y for x, y in outline)
    changed, count = re.subn(r"POLYGON [^;]*;", f"RECT  0 0 {width:g} {height:g} ;", text, count=1)
    assert count == 1, "selftest: no POLYGON obstruction in rampion.lef"
    contents["rampion.lef"] = changed.encode()


def selftest(folder, outline):
    contents = read_set(folder)
    faults = check(contents, outline)
    if faults:
        print("FAIL hand-off set as written:", *faults, sep="\n  ")
        return 1
    print("pass  selftest baseline: the set as written passes")
    cases = {
        "top_lef_port": lambda c: remove_lef_pin(c, "rampion", "scan_en"),
        "slice_pin_direction": lambda c: turn_liberty_pin(c, "rampion_slice", "FF", "snp_valid"),
        "missing_file": lambda c: c.pop("rampion_TT.lib"),
        "spef_design": lambda c: c.__setitem__("rampion_slice.spef", c["rampion.spef"][:4096]),
        "obstruction_over_notch": lambda c: cover_box(c, outline),
    }
    status = 0
    for label, mutate in cases.items():
        broken = dict(contents)
        mutate(broken)
        found = check(broken, outline)
        if found:
            print(f"pass  selftest {label}: refused with '{found[0]}'")
        else:
            print(f"FAIL  selftest {label}: the broken set passed")
            status = 1
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--manifest")
    parser.add_argument("--commit", default="unknown")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    with open(args.top_def) as handle:
        outline = def_outline(handle.read(1 << 20))
    if args.selftest:
        return selftest(args.folder, outline)
    contents = read_set(args.folder)
    faults = check(contents, outline)
    if faults:
        print("HANDOFF FAIL:", *faults, sep="\n  ")
        return 1
    if args.manifest:
        write_manifest(args.folder, contents, args.manifest, args.commit)
    print(f"HANDOFF PASS: {len(contents)} files in {args.folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
