#!/usr/bin/env python3
# Ironwork-ECT hand-off view check

import argparse
import re
import shutil
import struct
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ("slow", "fast")
MODES = {"func": ("core_clk", "mgmt_clk"), "shift": ("scan_clk",)}
OBSTRUCTED_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
SUPPLY_LAYER = "M7"
EDGE_LAYERS = {"north": {"M3", "M5"}, "south": {"M3", "M5"}, "west": {"M4", "M6"}}
EMPTY_MACROS = ("fakeregfile_128x64", "fakeram7_256x32")
PHYSICAL_CELL = re.compile(r"^\s*(FILLER|DECAP|TAPCELL)\w*\s")

# Edge of each port, exact names ahead of prefixes
PORT_EDGES = (
    ("core_clk", "north"),
    ("core_rst_n", "north"),
    ("mc_", "north"),
    ("d2d_", "south"),
    ("reg_", "west"),
    ("mgmt_", "west"),
    ("scan_", "west"),
)

# core_clk must sit within this distance (um) of the middle of the north edge
CENTRE_TOLERANCE = 1.0

# Distance (um) under which two coordinates count as equal, half a database unit
GRID_TOLERANCE = 0.0005

MAX_LISTED = 50


class ParseError(Exception):
    pass


def say(text):
    print(f"check_views: {text}", flush=True)


def view_files():
    names = ["ect.gds", "ect.lef", "ect.v", "ect_physical.v"]
    for corner in CORNERS:
        names += [f"ect_{corner}.lib", f"ect_{corner}.spef"]
        names += [f"ect_{mode}_{corner}.sdc" for mode in MODES]
    return names


def edge_of(port):
    for name, edge in PORT_EDGES:
        if port == name or (name.endswith("_") and port.startswith(name)):
            return edge
    return None


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


# RTL port list

def read_rtl_ports(path):
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    match = re.search(r"\bmodule\s+ect\b", text)
    if not match:
        raise ParseError(f"{path}: no module ect")
    position = match.end()

    # Skip the parameter list
    while text[position].isspace():
        position += 1
    if text[position] == "#":
        position = text.index("(", position)
        position = closing_paren(text, position, path) + 1
    start = text.index("(", position)
    end = closing_paren(text, start, path)

    ports = {}
    direction = None
    declaration = re.compile(
        r"^(?:(input|output|inout)\s+)?(?:(?:logic|wire|reg|var)\s+)?(?:signed\s+)?"
        r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([A-Za-z_]\w*)$")
    bits = (None, None)
    for item in text[start + 1:end].split(","):
        item = " ".join(item.split())
        found = declaration.match(item)
        if not found:
            raise ParseError(f"{path}: cannot read port declaration '{item}'")
        if found.group(1):
            direction = found.group(1)
            bits = (found.group(2), found.group(3))
        elif found.group(2) is not None:
            raise ParseError(f"{path}: port '{item}' has a range but no direction")
        if direction is None:
            raise ParseError(f"{path}: port '{item}' has no direction")
        msb, lsb = (None, None) if bits[0] is None else (int(bits[0]), int(bits[1]))
        for bit in expand(found.group(4), msb, lsb):
            if bit in ports:
                raise ParseError(f"{path}: port {bit} declared twice")
            ports[bit] = direction
    if not ports:
        raise ParseError(f"{path}: module ect has no ports")
    return ports


def closing_paren(text, start, path):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                return position
    raise ParseError(f"{path}: unbalanced parentheses in the module header")


# LEF

def read_lef(path):
    macro = None
    state = "top"
    pin = None
    layer = None
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        keyword = words[0]
        where = f"{path.name}:{number}"

        if state == "top":
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "DATABASE"):
                continue
            if keyword == "UNITS":
                state = "units"
            elif keyword == "MACRO":
                if macro is not None:
                    raise ParseError(f"{where}: a second MACRO")
                macro = {"name": words[1], "size": None, "origin": (0.0, 0.0), "pins": {}, "obs": {}}
                state = "macro"
            elif line == "END LIBRARY":
                state = "done"
            else:
                raise ParseError(f"{where}: unexpected '{line}'")
        elif state == "units":
            if line == "END UNITS":
                state = "top"
            elif keyword != "DATABASE":
                raise ParseError(f"{where}: unexpected '{line}' in UNITS")
        elif state == "macro":
            if keyword in ("FOREIGN", "CLASS", "SYMMETRY", "SITE", "PROPERTY"):
                continue
            if keyword == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise ParseError(f"{where}: cannot read '{line}'")
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif keyword == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "rects": []}
                if words[1] in macro["pins"]:
                    raise ParseError(f"{where}: pin {words[1]} written twice")
                macro["pins"][words[1]] = pin
                state = "pin"
            elif keyword == "OBS":
                state = "obs"
                layer = None
            elif keyword == "END" and words[1:] == [macro["name"]]:
                state = "top"
            else:
                raise ParseError(f"{where}: unexpected '{line}' in MACRO")
        elif state == "pin":
            if keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword == "SHAPE" or keyword.startswith("ANTENNA"):
                continue
            elif keyword == "PORT":
                state = "port"
                layer = None
            elif keyword == "END":
                state = "macro"
            else:
                raise ParseError(f"{where}: unexpected '{line}' in PIN")
        elif state in ("port", "obs"):
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                if layer is None or len(words) != 5:
                    raise ParseError(f"{where}: cannot read '{line}'")
                rect = (layer, *map(float, words[1:5]))
                if state == "port":
                    pin["rects"].append(rect)
                else:
                    macro["obs"].setdefault(layer, []).append(rect[1:])
            elif keyword == "CLASS" and state == "port":
                continue
            elif line == "END":
                state = "pin" if state == "port" else "macro"
            else:
                raise ParseError(f"{where}: unexpected '{line}' in {state.upper()}")
        else:
            raise ParseError(f"{where}: text after END LIBRARY")
    if macro is None or state != "done":
        raise ParseError(f"{path.name}: ends before END LIBRARY")
    if macro["size"] is None:
        raise ParseError(f"{path.name}: MACRO {macro['name']} has no SIZE")
    return macro


def check_lef(path, ports, problems):
    macro = read_lef(path)
    width, height = macro["size"]
    say(f"{path.name}: MACRO {macro['name']}, {width:.3f} x {height:.3f} um, "
        f"{len(macro['pins'])} pins, obstructions on {len(macro['obs'])} layers")
    if macro["name"] != "ect":
        problems.append(f"{path.name}: MACRO is {macro['name']}, not ect")
    if macro["origin"] != (0.0, 0.0):
        problems.append(f"{path.name}: ORIGIN is {macro['origin']}, not 0 0")

    # Signal pins against the RTL
    counts = {edge: 0 for edge in EDGE_LAYERS}
    for port, direction in ports.items():
        pin = macro["pins"].get(port)
        if pin is None:
            problems.append(f"{path.name}: no pin {port}")
            continue
        if (pin["direction"] or "").lower() != direction:
            problems.append(f"{path.name}: pin {port} is {pin['direction']}, the RTL has {direction}")
        if pin["use"] not in ("SIGNAL", "CLOCK"):
            problems.append(f"{path.name}: pin {port} has USE {pin['use']}")
        if not pin["rects"]:
            problems.append(f"{path.name}: pin {port} has no shape")
            continue
        edge = edge_of(port)
        if edge is None:
            problems.append(f"{path.name}: no edge is given for port {port}")
            continue
        for layer, x1, y1, x2, y2 in pin["rects"]:
            if x1 < -GRID_TOLERANCE or y1 < -GRID_TOLERANCE or \
                    x2 > width + GRID_TOLERANCE or y2 > height + GRID_TOLERANCE:
                problems.append(f"{path.name}: pin {port} reaches outside the outline")
            if layer not in EDGE_LAYERS[edge]:
                problems.append(f"{path.name}: pin {port} is on {layer}, the {edge} edge uses "
                                f"{' and '.join(sorted(EDGE_LAYERS[edge]))}")
        touches = {
            "north": max(rect[4] for rect in pin["rects"]) >= height - GRID_TOLERANCE,
            "south": min(rect[2] for rect in pin["rects"]) <= GRID_TOLERANCE,
            "west": min(rect[1] for rect in pin["rects"]) <= GRID_TOLERANCE,
            "east": max(rect[3] for rect in pin["rects"]) >= width - GRID_TOLERANCE,
        }
        if not touches[edge]:
            sides = [side for side, touching in touches.items() if touching]
            problems.append(f"{path.name}: pin {port} is not on the {edge} edge "
                            f"(on {', '.join(sides) or 'no edge'})")
        else:
            counts[edge] += 1
    say(f"{path.name}: pins on their edge and layer: "
        + ", ".join(f"{edge} {count}" for edge, count in counts.items()))

    # Clock pin in the middle of the north edge
    clock = macro["pins"].get("core_clk")
    if clock and clock["rects"]:
        _, x1, _, x2, _ = clock["rects"][0]
        offset = (x1 + x2) / 2 - width / 2
        say(f"{path.name}: core_clk {offset:+.3f} um from the middle of the north edge "
            f"(at most {CENTRE_TOLERANCE} um)")
        if abs(offset) > CENTRE_TOLERANCE:
            problems.append(f"{path.name}: core_clk is {offset:+.3f} um from the middle of the "
                            f"north edge, more than {CENTRE_TOLERANCE} um")

    # Supply pins
    supplies = {name: pin for name, pin in macro["pins"].items() if name not in ports}
    for name, pin in supplies.items():
        if pin["use"] not in ("POWER", "GROUND"):
            problems.append(f"{path.name}: pin {name} is not in the RTL")
            continue
        layers = {rect[0] for rect in pin["rects"]}
        if layers != {SUPPLY_LAYER}:
            problems.append(f"{path.name}: supply pin {name} is on {', '.join(sorted(layers)) or 'no layer'}, "
                            f"not {SUPPLY_LAYER} alone")
        say(f"{path.name}: supply pin {name} ({pin['use']}), {len(pin['rects'])} shapes on "
            f"{', '.join(sorted(layers))}")
    for use in ("POWER", "GROUND"):
        if not any(pin["use"] == use for pin in supplies.values()):
            problems.append(f"{path.name}: no {use} pin")

    # Obstructions over the whole outline
    for layer in OBSTRUCTED_LAYERS:
        rects = macro["obs"].get(layer, [])
        if not any(x1 <= GRID_TOLERANCE and y1 <= GRID_TOLERANCE and
                   x2 >= width - GRID_TOLERANCE and y2 >= height - GRID_TOLERANCE
                   for x1, y1, x2, y2 in rects):
            problems.append(f"{path.name}: the obstruction on {layer} does not cover the outline "
                            f"0 0 {width} {height}")
    say(f"{path.name}: obstruction layers {' '.join(macro['obs'])}")
    return [name for name, pin in supplies.items() if pin["use"] in ("POWER", "GROUND")]


# Liberty

LIBERTY_TOKEN = re.compile(r'\s*(?:("(?:\\.|[^"\\])*")|([(){}:;,])|([^\s(){}:;,"]+))')


def read_liberty(path):
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", lambda found: re.sub(r"[^\n]", " ", found.group(0)), text, flags=re.S)
    text = text.replace("\\\n", "  ")
    tokens = []
    position = 0
    end = len(text.rstrip())
    while position < end:
        found = LIBERTY_TOKEN.match(text, position)
        if not found:
            line = text.count("\n", 0, position) + 1
            raise ParseError(f"{path.name}:{line}: cannot read '{text[position:position + 20].strip()}'")
        tokens.append((found.group(found.lastindex), found.start(found.lastindex)))
        position = found.end()
    tokens.append((None, len(text)))
    position = 0

    def fail(message):
        line = text.count("\n", 0, tokens[position][1]) + 1
        raise ParseError(f"{path.name}:{line}: {message}")

    def take(expected=None):
        nonlocal position
        token = tokens[position][0]
        if token is None:
            fail("ends inside a group")
        if expected is not None and token != expected:
            fail(f"found '{token}' where '{expected}' belongs")
        position += 1
        return token

    def statement():
        nonlocal position
        name = take()
        following = take()
        if following == ":":
            value = take()
            # Accept a newline in place of the semicolon, as write_timing_model leaves it after area
            token, start = tokens[position]
            if token == ";":
                position += 1
            elif "\n" not in text[tokens[position - 1][1]:start]:
                fail(f"found '{token}' where ';' belongs")
            return "attribute", name, value.strip('"')
        if following != "(":
            fail(f"cannot read '{name} {following}'")
        arguments = []
        token = take()
        while token != ")":
            if token != ",":
                arguments.append(token.strip('"'))
            token = take()
        token = take()
        if token == ";":
            return "complex", name, arguments
        if token != "{":
            fail(f"found '{token}' after {name}(...)")
        group = {"kind": name, "names": arguments, "attributes": {}, "groups": []}
        while tokens[position][0] not in ("}", None):
            kind, key, value = statement()
            if kind == "attribute":
                group["attributes"][key] = value
            elif kind == "group":
                group["groups"].append(value)
        take("}")
        if tokens[position][0] == ";":
            position += 1
        return "group", name, group

    kind, name, library = statement()
    if kind != "group" or name != "library":
        raise ParseError(f"{path.name}: does not begin with a library group")
    if tokens[position][0] is not None:
        fail("text after the library group")
    return library


def liberty_pins(path, library, cell):
    types = {group["names"][0]: group for group in library["groups"] if group["kind"] == "type"}
    pins = {}
    pg_pins = []
    for group in cell["groups"]:
        if group["kind"] == "pg_pin":
            pg_pins.append(group["names"][0])
        elif group["kind"] == "pin":
            for name in group["names"]:
                pins[name] = group
        elif group["kind"] == "bus":
            bus_direction = group["attributes"].get("direction")
            members = [member for member in group["groups"] if member["kind"] == "pin"]
            if members:
                for member in members:
                    member["attributes"].setdefault("direction", bus_direction)
                    for name in member["names"]:
                        pins[name] = member
            else:
                bus_type = types.get(group["attributes"].get("bus_type"))
                if bus_type is None:
                    raise ParseError(f"{path.name}: bus {group['names'][0]} has no type")
                first = int(bus_type["attributes"]["bit_from"])
                last = int(bus_type["attributes"]["bit_to"])
                for name in expand(group["names"][0], first, last):
                    pins[name] = {"attributes": {"direction": bus_direction}, "groups": []}
    return pins, pg_pins


def count_timing(group):
    return sum(1 if child["kind"] == "timing" else count_timing(child) for child in group["groups"])


def check_liberty(path, corner, ports, supplies, problems):
    library = read_liberty(path)
    cells = [group for group in library["groups"] if group["kind"] == "cell"]
    say(f"{path.name}: library {library['names'][0]}, cells {', '.join(cell['names'][0] for cell in cells)}")
    if library["names"][0] != f"ect_{corner}":
        problems.append(f"{path.name}: library is {library['names'][0]}, not ect_{corner}")
    cells = [cell for cell in cells if cell["names"][0] == "ect"]
    if len(cells) != 1:
        problems.append(f"{path.name}: no single cell ect")
        return
    cell = cells[0]
    pins, pg_pins = liberty_pins(path, library, cell)
    arcs = count_timing(cell)
    say(f"{path.name}: {len(pins)} pins, pg_pin {' '.join(pg_pins) or 'none'}, {arcs} timing groups")

    for port, direction in ports.items():
        pin = pins.get(port)
        if pin is None:
            problems.append(f"{path.name}: no pin {port}")
        elif pin["attributes"].get("direction") != direction:
            problems.append(f"{path.name}: pin {port} is {pin['attributes'].get('direction')}, "
                            f"the RTL has {direction}")
    for name in pins:
        if name not in ports:
            problems.append(f"{path.name}: pin {name} is not in the RTL")
    for name in supplies:
        if name not in pg_pins:
            problems.append(f"{path.name}: supply {name} of the LEF is no pg_pin")
    if arcs == 0:
        problems.append(f"{path.name}: the cell has no timing arcs")


# Netlists

def netlist_ports(path):
    ports = {}
    found_module = False
    declaration = re.compile(r"^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);$")
    physical = 0
    with path.open() as netlist:
        for line in netlist:
            stripped = line.strip()
            if stripped.startswith("module "):
                if not stripped.startswith("module ect "):
                    raise ParseError(f"{path.name}: module other than ect: {stripped}")
                found_module = True
                continue
            found = declaration.match(stripped)
            if found:
                msb, lsb = found.group(2), found.group(3)
                bits = expand(found.group(4), None if msb is None else int(msb),
                              None if lsb is None else int(lsb))
                for bit in bits:
                    ports[bit] = found.group(1)
            elif PHYSICAL_CELL.match(line):
                physical += 1
    if not found_module:
        raise ParseError(f"{path.name}: no module ect")
    return ports, physical


def check_netlist(path, ports, supplies, physical_expected, problems):
    found, physical = netlist_ports(path)
    say(f"{path.name}: {len(found)} port bits, {physical} fill, decap and tap instances")
    for port, direction in ports.items():
        if port not in found:
            problems.append(f"{path.name}: no port {port}")
        elif found[port] != direction:
            problems.append(f"{path.name}: port {port} is {found[port]}, the RTL has {direction}")
    allowed = set(supplies) if physical_expected else set()
    for name in found:
        if name not in ports and name not in allowed:
            problems.append(f"{path.name}: port {name} is not in the RTL")
    if physical_expected and physical == 0:
        problems.append(f"{path.name}: holds no fill, decap or tap cells")
    if not physical_expected and physical:
        problems.append(f"{path.name}: holds {physical} fill, decap or tap cells")


# Constraints, parasitics and layout

def check_sdc(path, mode, problems):
    text = path.read_text()
    clocks = re.findall(r"^create_clock\s.*-name\s+(\S+)", text, flags=re.M)
    propagated = re.findall(r"^set_propagated_clock\s+\[get_clocks\s+\{(\S+)\}\]", text, flags=re.M)
    delays = len(re.findall(r"^set_(?:input|output)_delay\s", text, flags=re.M))
    say(f"{path.name}: clocks {' '.join(clocks) or 'none'}, propagated {' '.join(propagated) or 'none'}, "
        f"{delays} port delays")
    if sorted(clocks) != sorted(MODES[mode]):
        problems.append(f"{path.name}: clocks {clocks}, {mode} mode has {list(MODES[mode])}")
    for clock in MODES[mode]:
        if clock not in propagated:
            problems.append(f"{path.name}: {clock} is not propagated")
    if re.search(r"^\s*source\s|at_mean_arrival", text, flags=re.M):
        problems.append(f"{path.name}: sources another file, so it does not stand alone")
    value = "0" if mode == "func" else "1"
    if not re.search(rf"^set_case_analysis {value} \[get_ports \{{scan_mode\}}\]", text, flags=re.M):
        problems.append(f"{path.name}: scan_mode is not held at {value}")
    if delays == 0:
        problems.append(f"{path.name}: no port delays")


def check_spef(path, problems):
    with path.open() as spef:
        head = [next(spef, "") for _ in range(20)]
    if not head[0].startswith("*SPEF") or not any(line.startswith('*DESIGN "ect"') for line in head):
        problems.append(f"{path.name}: no SPEF header for design ect")
    else:
        say(f"{path.name}: SPEF header for design ect")


def check_gds(path, macros, problems):
    data = path.read_bytes()
    if data[2:4] != b"\x00\x02":
        problems.append(f"{path.name}: does not begin with a GDSII HEADER record")
        return

    # Walk the records for the cells, their elements and their references
    elements = {}
    references = set()
    name = None
    position = 0
    ended = False
    while position + 4 <= len(data):
        length, record = struct.unpack_from(">HB", data, position)
        if length < 4:
            break
        if record == 0x06:
            name = data[position + 4:position + length].rstrip(b"\0").decode()
            elements[name] = 0
        elif record in (0x08, 0x09, 0x0A, 0x0B, 0x0C, 0x2D):
            elements[name] += 1
        elif record == 0x12:
            references.add(data[position + 4:position + length].rstrip(b"\0").decode())
        elif record == 0x04:
            ended = True
            break
        position += length
    if not ended:
        problems.append(f"{path.name}: ends before its ENDLIB record")
        return
    say(f"{path.name}: {len(elements)} cells, ect with {elements.get('ect', 0)} elements")
    if not elements.get("ect"):
        problems.append(f"{path.name}: no cell ect with layout")
    for cell in sorted(references - set(elements) - set(macros)):
        problems.append(f"{path.name}: cell {cell} is placed but not defined")
    for cell in macros:
        if cell not in references:
            problems.append(f"{path.name}: macro {cell} is not placed")
        elif elements.get(cell):
            problems.append(f"{path.name}: macro {cell} has layout, the kit ships none")
    say(f"{path.name}: macros {', '.join(macros)} placed without layout")


# Corrupted copy for --break

def break_copy(views, folder):
    for name in view_files():
        if (views / name).exists():
            (folder / name).symlink_to((views / name).resolve())
    for name in ("ect.lef", "ect_slow.lib"):
        (folder / name).unlink(missing_ok=True)
        shutil.copyfile(views / name, folder / name)

    lef = (folder / "ect.lef").read_text()
    lef = re.sub(r"(PIN mc_rd_valid\n\s+DIRECTION )INPUT", r"\1OUTPUT", lef)
    lef = re.sub(r"  PIN reg_err\n.*?  END reg_err\n", "", lef, flags=re.S)
    lef = re.sub(r"(PIN core_clk\n(?:.*\n)*?\s+RECT\s+)(\S+) (\S+) (\S+)",
                 lambda found: f"{found.group(1)}{float(found.group(2)) - 5:.3f} {found.group(3)} "
                               f"{float(found.group(4)) - 5:.3f}", lef, count=1)
    (folder / "ect.lef").write_text(lef)
    say("break: ect.lef with mc_rd_valid as OUTPUT, reg_err dropped and core_clk 5 um west")

    liberty = (folder / "ect_slow.lib").read_text()
    liberty = re.sub(r'(pin\("reg_ack"\) \{\s+direction : )output', r"\1input", liberty)
    (folder / "ect_slow.lib").write_text(liberty)
    say("break: ect_slow.lib with reg_ack as input")


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views back against the RTL's ports.")
    parser.add_argument("--views", type=Path, required=True, help="views folder of a build")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl" / "ect.sv", help="top-level RTL")
    parser.add_argument("--break", dest="corrupt", action="store_true",
                        help="check a corrupted copy of the views instead, which must fail")
    arguments = parser.parse_args()

    problems = []
    with tempfile.TemporaryDirectory(prefix="check_views_") as scratch:
        views = arguments.views
        if arguments.corrupt:
            views = Path(scratch)
            break_copy(arguments.views, views)
        try:
            run_checks(views, arguments.rtl, problems)
        except (ParseError, OSError, UnicodeDecodeError, ValueError) as error:
            problems.append(f"cannot read the RTL: {error}")

    if problems:
        for problem in problems[:MAX_LISTED]:
            say(f"FAIL {problem}")
        if len(problems) > MAX_LISTED:
            say(f"FAIL and {len(problems) - MAX_LISTED} more")
        say(f"FAIL, {len(problems)} problem{'s' if len(problems) > 1 else ''}")
        return 1
    say("PASS")
    return 0


def run_checks(views, rtl, problems):
    ports = read_rtl_ports(rtl)
    inputs = sum(1 for direction in ports.values() if direction == "input")
    say(f"{rtl.name}: {len(ports)} port bits, {inputs} in and {len(ports) - inputs} out")

    # Files present
    missing = [name for name in view_files() if not (views / name).is_file() or
               (views / name).stat().st_size == 0]
    for name in missing:
        problems.append(f"{name} is missing or empty in {views}")
    say(f"{views}: {len(view_files()) - len(missing)} of {len(view_files())} views present")

    # Read each view on its own, so that one unreadable view stops no other check
    def attempt(name, check, *arguments):
        if name in missing:
            return None
        try:
            return check(views / name, *arguments)
        except (ParseError, OSError, UnicodeDecodeError, ValueError, KeyError, IndexError) as error:
            problems.append(f"cannot read {name}: {error}")
            return None

    supplies = attempt("ect.lef", check_lef, ports, problems) or []
    for corner in CORNERS:
        attempt(f"ect_{corner}.lib", check_liberty, corner, ports, supplies, problems)
        attempt(f"ect_{corner}.spef", check_spef, problems)
        for mode in MODES:
            attempt(f"ect_{mode}_{corner}.sdc", check_sdc, mode, problems)
    attempt("ect.v", check_netlist, ports, supplies, False, problems)
    attempt("ect_physical.v", check_netlist, ports, supplies, True, problems)
    attempt("ect.gds", check_gds, EMPTY_MACROS, problems)


if __name__ == "__main__":
    sys.exit(main())
