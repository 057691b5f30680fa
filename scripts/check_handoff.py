#!/usr/bin/env python3
# ============================================================================
# check_handoff.py : hand-off views read back against the layout
# ============================================================================
"""Reads the hand-off views back and holds them to the routed layout."""

import argparse
import hashlib
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from make_power_views import LibertyError, read_liberty  # noqa: E402

TOP = "vls"
GROUPS = ["files", "lef", "netlist", "sdc", "liberty", "agree"]
CORNERS = ["SS", "FF", "TT"]
MODES = ["func", "mbist", "shift"]
CLOCKS = ["clk", "hclk"]
SIGNAL_LAYERS = {f"M{index}" for index in range(1, 8)}
SUPPLY_LAYERS = {"M8", "M9"}
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}

# The model timed as a top would (flow/handoff_agree.tcl) against sign-off's
# slack on the same port paths: setup at SS, hold at FF, mission mode
AGREE_CORNERS = {"SS": ("setup", "max"), "FF": ("hold", "min")}
AGREE_PS = 5.0

# Commands that a resolved SDC may hold, and the queries that may stand in
# its brackets
SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "set_propagated_clock", "set_clock_uncertainty",
    "set_clock_latency", "set_clock_transition", "set_clock_groups", "set_clock_sense", "set_sense",
    "set_timing_derate", "set_driving_cell", "set_drive", "set_input_transition", "set_load",
    "set_fanout_load", "set_input_delay", "set_output_delay", "set_case_analysis", "set_logic_zero",
    "set_logic_one", "set_logic_dc", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "group_path", "set_max_transition", "set_max_capacitance", "set_max_fanout",
    "set_disable_timing", "set_data_check", "set_clock_gating_check", "set_min_pulse_width",
    "set_max_time_borrow", "set_ideal_network", "set_ideal_latency", "set_ideal_transition",
    "set_resistance", "set_wire_load_model", "set_wire_load_mode", "set_operating_conditions",
}
SDC_QUERIES = {
    "get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins",
    "all_inputs", "all_outputs", "all_clocks", "all_registers",
}


class CannotRun(Exception):
    pass


class Report:
    def __init__(self):
        self.faults = []
        self.passed = 0

    def check(self, condition, passed, failed):
        if condition:
            self.passed += 1
            print(f"ok    {passed}")
        else:
            self.faults.append(failed)
            print(f"FAIL  {failed}")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def rectangle(x0, y0, x1, y1):
    return [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]


def inside(point, polygon):
    """Even-odd test of a point that lies on no edge."""
    x, y = point
    crossings = 0
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def cells(polygons):
    """Centres of the grid that the polygons' coordinates cut the plane into."""
    xs = sorted({x for polygon in polygons for x, _ in polygon})
    ys = sorted({y for polygon in polygons for _, y in polygon})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            yield ((x0 + x1) / 2, (y0 + y1) / 2)


def outside_part(shape, outline):
    """A point of the shape's interior that lies outside the outline, or None."""
    for centre in cells([shape, outline]):
        if inside(centre, shape) and not inside(centre, outline):
            return centre
    return None


def covers(shapes, outline):
    """True where the shapes together fill the outline."""
    for centre in cells(shapes + [outline]):
        if inside(centre, outline) and not any(inside(centre, shape) for shape in shapes):
            return False
    return True


def boundary_edge(shape, outline, tolerance=0.0005):
    """The outline edge that an edge of the shape runs along, as 'x=..' or
    'y=..', or None."""
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        for (u0, v0), (u1, v1) in zip(shape, shape[1:] + shape[:1]):
            if x0 == x1 and u0 == u1 and abs(u0 - x0) < tolerance:
                if max(v0, v1) > min(y0, y1) and min(v0, v1) < max(y0, y1):
                    return f"x={x0:.3f}"
            if y0 == y1 and v0 == v1 and abs(v0 - y0) < tolerance:
                if max(u0, u1) > min(x0, x1) and min(u0, u1) < max(x0, x1):
                    return f"y={y0:.3f}"
    return None


def same_polygon(first, second, tolerance=0.0005):
    if len(first) != len(second):
        return False
    for turned in (second, second[::-1]):
        for start in range(len(turned)):
            order = turned[start:] + turned[:start]
            if all(abs(a - c) < tolerance and abs(b - d) < tolerance for (a, b), (c, d) in zip(first, order)):
                return True
    return False


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_die(path):
    """The die outline of a DEF in microns, read from its head."""
    scale = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                scale = int(match.group(1))
            if line.startswith("DIEAREA"):
                if scale is None:
                    raise CannotRun(f"{path}: DIEAREA before UNITS")
                numbers = [int(value) / scale for value in re.findall(r"-?\d+", line)]
                points = list(zip(numbers[0::2], numbers[1::2]))
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    points = rectangle(x0, y0, x1, y1)
                return points
            if line.startswith(("COMPONENTS", "NETS", "PINS")):
                break
    raise CannotRun(f"{path}: no DIEAREA")


def read_lef(path):
    """The macro's size, pins and obstructions of a LEF abstract."""
    words = re.sub(r"#[^\n]*", "", read_text(path)).replace(";", " ; ").split()
    macros = {}
    index = 0

    def statement():
        nonlocal index
        start = index
        while index < len(words) and words[index] != ";":
            index += 1
        if index >= len(words):
            raise CannotRun(f"{path}: file ends inside a statement")
        index += 1
        return words[start:index - 1]

    def shapes(owner, end_words):
        """LAYER, RECT and POLYGON statements up to END; returns (layer, polygon) pairs."""
        nonlocal index
        found = []
        layer = None
        while index < len(words) and words[index] not in end_words:
            items = statement()
            if items[0] == "LAYER":
                layer = items[1]
            elif items[0] in ("RECT", "POLYGON"):
                if layer is None:
                    raise CannotRun(f"{path}: {owner} has a shape before its LAYER")
                numbers = [float(value) for value in items[1:] if value not in ("MASK",)]
                if items[0] == "RECT":
                    polygon = rectangle(*numbers[-4:])
                else:
                    polygon = list(zip(numbers[0::2], numbers[1::2]))
                found.append((layer, polygon))
            elif items[0] in ("WIDTH", "DESIGNRULEWIDTH", "VIA", "CLASS"):
                continue
            else:
                raise CannotRun(f"{path}: {owner} has an unread statement {' '.join(items)}")
        if index >= len(words):
            raise CannotRun(f"{path}: {owner} has no END")
        return found

    while index < len(words):
        if words[index] != "MACRO":
            index += 1
            continue
        name = words[index + 1]
        index += 2
        macro = {"size": None, "class": None, "pins": [], "obstructions": []}
        while index + 1 < len(words) and not (words[index] == "END" and words[index + 1] == name):
            word = words[index]
            if word == "PIN":
                pin = {"name": words[index + 1], "use": "SIGNAL", "direction": None, "shapes": []}
                index += 2
                while index + 1 < len(words) and not (words[index] == "END" and words[index + 1] == pin["name"]):
                    if words[index] == "PORT":
                        index += 1
                        pin["shapes"] += shapes(f"pin {pin['name']}", {"END"})
                        index += 1
                        continue
                    items = statement()
                    if items[0] == "USE":
                        pin["use"] = items[1]
                    elif items[0] == "DIRECTION":
                        pin["direction"] = items[1]
                if index + 1 >= len(words):
                    raise CannotRun(f"{path}: pin {pin['name']} has no END")
                index += 2
                macro["pins"].append(pin)
            elif word == "OBS":
                index += 1
                macro["obstructions"] += shapes("OBS", {"END"})
                index += 1
            else:
                items = statement()
                if items[0] == "SIZE":
                    if len(items) != 4 or items[2] != "BY":
                        raise CannotRun(f"{path}: unread SIZE statement")
                    macro["size"] = (float(items[1]), float(items[3]))
                elif items[0] == "CLASS":
                    macro["class"] = items[1]
        if index + 1 >= len(words):
            raise CannotRun(f"{path}: macro {name} has no END")
        index += 2
        macros[name] = macro
    return macros


def netlist_ports(path):
    """Port bits of the top module, in declaration order."""
    text = read_text(path)
    match = re.search(rf"^module\s+{TOP}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if match is None:
        raise CannotRun(f"{path}: no module {TOP}")
    listed = [name.strip() for name in match.group(1).split(",") if name.strip()]
    bits = []
    declared = set()
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", match.group(2), re.M):
        for name in (name.strip() for name in names.split(",")):
            declared.add(name)
            if msb == "":
                bits.append(name)
                continue
            step = -1 if int(msb) >= int(lsb) else 1
            bits += [f"{name}[{index}]" for index in range(int(msb), int(lsb) + step, step)]
    missing = [name for name in listed if name not in declared]
    if missing:
        raise CannotRun(f"{path}: ports without a declaration: {' '.join(missing[:5])}")
    return bits


def sdc_words(text):
    """Commands of a Tcl file: yields (line, words), where bracketed and quoted
    words keep their text and braced words are marked as literal."""
    position = 0
    line = 1
    length = len(text)

    def bracketed(start):
        depth = 0
        position = start
        while position < length:
            character = text[position]
            if character == "\\":
                position += 2
                continue
            if character == "[":
                depth += 1
            elif character == "]":
                depth -= 1
                if depth == 0:
                    return position + 1
            elif character == "{":
                position = braced(position)
                continue
            position += 1
        raise CannotRun(f"line {line}: unbalanced [")

    def braced(start):
        depth = 0
        position = start
        while position < length:
            character = text[position]
            if character == "\\":
                position += 2
                continue
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
                if depth == 0:
                    return position + 1
            position += 1
        raise CannotRun(f"line {line}: unbalanced {{")

    words = []
    start_line = 1
    while position < length:
        character = text[position]
        if character in " \t":
            position += 1
        elif character == "\\" and text.startswith("\\\n", position):
            position += 2
            line += 1
        elif character in "\n;":
            if words:
                yield start_line, words
                words = []
            line += character == "\n"
            position += 1
        elif character == "#" and not words:
            while position < length and text[position] != "\n":
                position += 1
        else:
            if not words:
                start_line = line
            end = position
            if character == "{":
                end = braced(position)
                words.append(("literal", text[position + 1:end - 1]))
            elif character == '"':
                end = position + 1
                while end < length and text[end] != '"':
                    end = bracketed(end) if text[end] == "[" else end + (2 if text[end] == "\\" else 1)
                end += 1
                words.append(("text", text[position + 1:end - 1]))
            else:
                while end < length and text[end] not in " \t\n;":
                    end = bracketed(end) if text[end] == "[" else end + (2 if text[end] == "\\" else 1)
                words.append(("text", text[position:end]))
            line += text.count("\n", position, end)
            position = end
    if words:
        yield start_line, words


def word_faults(word):
    """Variables that Tcl would substitute in a word, and bracketed commands
    that are no object query, looked for down through the brackets."""
    faults = []
    position = 0
    while position < len(word):
        character = word[position]
        if character == "\\":
            position += 2
            continue
        if character == "$" and re.match(r"[A-Za-z0-9_:{]", word[position + 1:position + 2]):
            faults.append(f"unresolved {word[position:position + 12]}")
        if character == "[":
            depth = 0
            end = position
            while end < len(word):
                if word[end] == "\\":
                    end += 2
                    continue
                if word[end] == "{":
                    level = 0
                    while end < len(word):
                        level += {"{": 1, "}": -1}.get(word[end], 0)
                        end += 1
                        if level == 0:
                            break
                    continue
                depth += {"[": 1, "]": -1}.get(word[end], 0)
                end += 1
                if depth == 0:
                    break
            for _, words in sdc_words(word[position + 1:end - 1]):
                if words[0][1] not in SDC_QUERIES:
                    faults.append(f"[{words[0][1]}] is no object query")
                for kind, inner in words[1:]:
                    if kind != "literal":
                        faults += word_faults(inner)
            position = end
            continue
        position += 1
    return faults


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def sha256(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 22), b""):
                digest.update(block)
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    return digest.hexdigest()


def check_files(report, folder, gds, spef):
    view = os.path.join(folder, f"{TOP}.gds")
    digests = [sha256(view), sha256(gds)]
    report.check(digests[0] == digests[1], f"GDS is the routed layout's (sha256 {digests[0][:16]})",
                 f"{view} differs from {gds}")

    extraction = sha256(spef)
    for corner in CORNERS:
        path = os.path.join(folder, f"{TOP}_{corner}.spef")
        report.check(sha256(path) == extraction,
                     f"SPEF {corner} is the final extraction {os.path.basename(spef)} (sha256 {extraction[:16]})",
                     f"{path} differs from {spef}")

    for corner in CORNERS:
        path = os.path.join(folder, f"{TOP}_{corner}.spef")
        try:
            with open(path) as handle:
                head = handle.read(4096)
        except OSError as error:
            raise CannotRun(f"cannot read {path}: {error.strerror}")
        report.check(f'*DESIGN "{TOP}"' in head, f"SPEF {corner} names the design",
                     f"{path} has no *DESIGN \"{TOP}\" line")


def check_lef(report, path, outline, ports):
    macros = read_lef(path)
    if TOP not in macros:
        raise CannotRun(f"{path}: no macro {TOP}")
    macro = macros[TOP]
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    die = (max(xs) - min(xs), max(ys) - min(ys))
    size = macro["size"]
    report.check(size is not None and abs(size[0] - die[0]) < 0.0005 and abs(size[1] - die[1]) < 0.0005,
                 f"SIZE {die[0]:.3f} BY {die[1]:.3f} is the die",
                 f"SIZE {size} where the die is {die[0]:.3f} BY {die[1]:.3f}")
    report.check(macro["class"] == "BLOCK", "CLASS BLOCK", f"CLASS {macro['class']} where BLOCK is expected")

    # Obstructions
    layers = {}
    for layer, shape in macro["obstructions"]:
        layers.setdefault(layer, []).append(shape)
    notch_box = (min(xs), min(ys), max(xs), max(ys))
    entering = []
    for layer, shape in macro["obstructions"]:
        point = outside_part(shape, outline)
        if point is None:
            continue
        x, y = point
        within_box = notch_box[0] < x < notch_box[2] and notch_box[1] < y < notch_box[3]
        place = "the notch" if within_box else "the outside of the die"
        entering.append(f"{layer} obstruction {shape[0]}..{shape[2]} enters {place}")
    signal_entering = [fault for fault in entering if fault.split()[0] in SIGNAL_LAYERS]
    report.check(not signal_entering, "no obstruction on M1 to M7 enters the notch or leaves the die",
                 "; ".join(signal_entering[:5]))
    other_entering = [fault for fault in entering if fault.split()[0] not in SIGNAL_LAYERS]
    report.check(not other_entering, "no obstruction on another layer leaves the outline",
                 "; ".join(other_entering[:5]))
    for layer in sorted(SIGNAL_LAYERS | SUPPLY_LAYERS):
        shapes = layers.get(layer, [])
        drawn = any(same_polygon(shape, outline) for shape in shapes)
        report.check(drawn and covers(shapes, outline),
                     f"{layer} obstruction is the die outline",
                     f"{layer} obstruction is not the die outline ({len(shapes)} shapes)")

    # Pins
    names = [pin["name"] for pin in macro["pins"]]
    counts = {}
    for name in names:
        counts[name] = counts.get(name, 0) + 1
    twice = sorted(name for name, count in counts.items() if count > 1)
    missing = [name for name in ports if name not in counts]
    extra = sorted(name for name in counts if name not in set(ports))
    report.check(not twice and not missing and not extra,
                 f"{len(ports)} netlist ports, each in the abstract once",
                 f"pins twice: {' '.join(twice[:5]) or 'none'}; missing: {' '.join(missing[:5]) or 'none'}"
                 f"; not in the netlist: {' '.join(extra[:5]) or 'none'}")

    wrong_layer = []
    off_edge = []
    inside_notch = []
    sides = {}
    for pin in macro["pins"]:
        if pin["name"] in SUPPLY_PINS:
            continue
        if not pin["shapes"]:
            wrong_layer.append(f"{pin['name']} has no shape")
        for layer, shape in pin["shapes"]:
            if layer not in SIGNAL_LAYERS:
                wrong_layer.append(f"{pin['name']} on {layer}")
            if outside_part(shape, outline) is not None:
                inside_notch.append(pin["name"])
        edges = [boundary_edge(shape, outline) for _, shape in pin["shapes"]]
        edge = next((edge for edge in edges if edge), None)
        if pin["shapes"] and edge is None:
            off_edge.append(pin["name"])
        elif edge:
            sides[edge] = sides.get(edge, 0) + 1
    report.check(not wrong_layer, "signal pins on M1 to M7 only", "; ".join(wrong_layer[:5]))
    edge_counts = ", ".join(f"{edge} {count}" for edge, count in sorted(sides.items()))
    report.check(not off_edge and not inside_notch, f"signal pins on the outline's edges ({edge_counts})",
                 f"pins off the edges: {' '.join(off_edge[:5]) or 'none'}"
                 f"; outside the outline: {' '.join(inside_notch[:5]) or 'none'}")

    supply_faults = []
    for name, use in SUPPLY_PINS.items():
        pin = next((pin for pin in macro["pins"] if pin["name"] == name), None)
        if pin is None:
            supply_faults.append(f"no pin {name}")
            continue
        if pin["use"] != use:
            supply_faults.append(f"{name} is USE {pin['use']}")
        if not pin["shapes"] or any(layer not in SUPPLY_LAYERS for layer, _ in pin["shapes"]):
            supply_faults.append(f"{name} has shapes off M8 and M9")
    report.check(not supply_faults, "VDD and VSS are the supply pins, on M8 and M9", "; ".join(supply_faults))


def check_netlists(report, folder):
    plain = netlist_ports(os.path.join(folder, f"{TOP}.v"))
    supplied = netlist_ports(os.path.join(folder, f"{TOP}_pg.v"))
    report.check(not set(SUPPLY_PINS) & set(plain), "netlist without supplies has no supply port",
                 f"{TOP}.v has a supply port")
    report.check(sorted(supplied) == sorted(plain + list(SUPPLY_PINS)),
                 f"netlist with supplies has the same {len(plain)} ports and VDD, VSS",
                 f"{TOP}_pg.v ports differ from {TOP}.v's by more than VDD and VSS")
    return supplied


def check_sdc(report, folder):
    for mode in MODES:
        path = os.path.join(folder, "sdc", f"{TOP}_{mode}.sdc")
        faults = []
        commands = set()
        for line, words in sdc_words(read_text(path)):
            command = words[0][1]
            commands.add(command)
            if command not in SDC_COMMANDS:
                faults.append(f"line {line}: {command} is no constraint")
            for kind, word in words:
                if kind != "literal":
                    faults += [f"line {line}: {fault}" for fault in word_faults(word)]
        for clock in CLOCKS:
            if not re.search(rf"^create_clock .*\[get_ports \{{?{clock}\}}?\]", read_text(path), re.M):
                faults.append(f"no create_clock on port {clock}")
        report.check(not faults, f"SDC {mode} is self-contained ({len(commands)} kinds of command)",
                     f"SDC {mode}: " + "; ".join(faults[:5]))


def liberty_pins(cell):
    found = {}
    for child in cell.children:
        if child.is_group and child.name == "pin":
            found[child.args[0].text.strip('"')] = child
        elif child.is_group and child.name == "bus":
            for member in child.groups("pin"):
                found[member.args[0].text.strip('"')] = member
    return found


def clock_tree_delay(pin):
    for timing in pin.groups("timing"):
        kind = timing.attribute("timing_type")
        if kind is not None and kind.args[0].text == "max_clock_tree_path":
            for table in timing.children:
                if table.is_group and table.name == "cell_rise":
                    values = table.attribute("values")
                    return float(values.args[0].text.strip('"').split(",")[0])
    return None


def check_liberty(report, folder, ports):
    signals = [name for name in ports if name not in SUPPLY_PINS]
    insertion = {}
    for corner in CORNERS:
        path = os.path.join(folder, "lib", f"{TOP}_{corner}.lib")
        try:
            text, library = read_liberty(path)
        except LibertyError as error:
            raise CannotRun(f"{path}: {error}")
        except OSError as error:
            raise CannotRun(f"cannot read {path}: {error.strerror}")
        cells = library.groups("cell")
        report.check(len(cells) == 1 and cells[0].args[0].text.strip('"') == TOP,
                     f"Liberty {corner} parses, cell {TOP}",
                     f"Liberty {corner}: cells {[cell.args[0].text for cell in cells]} where {TOP} is expected")
        if len(cells) != 1:
            continue
        pins = liberty_pins(cells[0])
        missing = [name for name in signals if name not in pins]
        report.check(not missing, f"Liberty {corner} has all {len(signals)} signal pins",
                     f"Liberty {corner} lacks pins {' '.join(missing[:5])}")

        faults = []
        for clock in CLOCKS:
            pin = pins.get(clock)
            if pin is None or pin.attribute("clock") is None:
                faults.append(f"{clock} is no clock pin")
                continue
            kinds = set()
            for other in pins.values():
                for timing in other.groups("timing"):
                    related = timing.attribute("related_pin")
                    kind = timing.attribute("timing_type")
                    if related is not None and kind is not None and related.args[0].text.strip('"') == clock:
                        kinds.add(kind.args[0].text)
            for kind in ("setup_rising", "hold_rising", "rising_edge"):
                if kind not in kinds:
                    faults.append(f"no {kind} arc from {clock}")
            insertion.setdefault(clock, {})[corner] = clock_tree_delay(pin)
        report.check(not faults, f"Liberty {corner} has setup, hold and output arcs of clk and hclk",
                     f"Liberty {corner}: " + "; ".join(faults))

        head = text[:text.find("library")]
        marked = re.search(r"specification's assumed SRAM", head) and "estimate" in head
        report.check(bool(marked) and cells[0].attribute("cell_leakage_power") is not None,
                     f"Liberty {corner} has leakage, marked as resting on the assumed SRAM figures",
                     f"Liberty {corner} has no leakage or no note on the assumed SRAM figures")

    # A fast view with the slow corner's delays would hide hold misses at a top
    for clock, delays in insertion.items():
        if len(delays) != len(CORNERS) or None in delays.values():
            report.check(False, "", f"{clock}: no clock insertion delay in every corner")
            continue
        report.check(delays["FF"] < delays["TT"] < delays["SS"],
                     f"{clock} insertion FF {delays['FF']:.1f} < TT {delays['TT']:.1f} < SS {delays['SS']:.1f} ps",
                     f"{clock} insertion does not order by corner: {delays}")


def read_agree(path):
    """Slack of each named port path through the model: {(port, check): ps}."""
    found = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3 or fields[1] not in ("setup", "hold"):
            raise CannotRun(f"{path}:{number}: unparsed line {line!r}")
        try:
            found[(fields[0], fields[1])] = float(fields[2])
        except ValueError:
            raise CannotRun(f"{path}:{number}: no slack in {line!r}")
    if not found:
        raise CannotRun(f"{path} holds no port path")
    return found


def read_signoff_slack(path, delay):
    """Sign-off's worst slack at each port, in ps, from its timing facts:
    {port: ps} for paths from an input port and to an output port."""
    worst = {}
    rows = 0
    for line in read_text(path).splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or len(fields) < 7 or fields[1] != delay:
            continue
        rows += 1
        try:
            slack = float(fields[4]) * 1000.0
        except ValueError:
            raise CannotRun(f"{path}: no slack in {line!r}")
        endpoint, startpoint = fields[5], fields[6]
        for name in (endpoint, startpoint):
            if "/" not in name:
                worst[name] = min(slack, worst.get(name, slack))
    if rows == 0:
        raise CannotRun(f"{path} holds no {delay} slack rows")
    return worst


def spef_digest(path):
    """sha256 of a SPEF without its *DATE line, which is all that two
    extractions of one layout at different times differ in."""
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for line in handle:
                if not line.startswith(b"*DATE "):
                    digest.update(line)
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    return digest.hexdigest()


def check_agree(report, folder, signoff):
    for corner in CORNERS:
        view = os.path.join(folder, f"{TOP}_{corner}.spef")
        judged = os.path.join(signoff, "parasitics", f"{corner}.spef")
        same = spef_digest(view) == spef_digest(judged)
        report.check(same, f"SPEF {corner} equals sign-off's extraction {corner}.spef but for its date",
                     f"{view} differs from sign-off's {judged}")
    for corner, (check, delay) in AGREE_CORNERS.items():
        model = read_agree(os.path.join(folder, "work", f"agree_{corner}.tsv"))
        flat = read_signoff_slack(os.path.join(signoff, "timing", "func", corner, "sta.tsv"), delay)
        for (port, kind), slack in sorted(model.items()):
            if kind != check:
                continue
            if port not in flat:
                report.check(False, "", f"agree {corner} {check} {port}: sign-off has no path at this port")
                continue
            difference = slack - flat[port]
            report.check(abs(difference) <= AGREE_PS,
                         f"agree {corner} {check} {port}: model {slack:.1f}, sign-off {flat[port]:.1f}, "
                         f"difference {difference:+.1f} ps",
                         f"agree {corner} {check} {port}: model {slack:.1f}, sign-off {flat[port]:.1f}, "
                         f"difference {difference:+.1f} ps, more than {AGREE_PS:.0f}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="hand-off folder")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for the die outline")
    parser.add_argument("--gds", help="the routed layout's GDS, which the hand-off copy must equal")
    parser.add_argument("--lef", help="abstract to read in place of the folder's")
    parser.add_argument("--signoff", help="a sign-off run's folder, whose func timing facts the model's slack must agree with")
    parser.add_argument("--spef", help="the extraction that every corner's hand-off SPEF must equal")
    parser.add_argument("--only", default=",".join(GROUPS), help="groups, parted by commas: " + ", ".join(GROUPS))
    arguments = parser.parse_args()
    groups = arguments.only.split(",")
    unknown = [group for group in groups if group not in GROUPS]
    if unknown:
        parser.error(f"unknown groups {', '.join(unknown)}")

    report = Report()
    try:
        outline = read_die(arguments.def_file)
        if {"lef", "liberty"} & set(groups):
            ports = netlist_ports(os.path.join(arguments.folder, f"{TOP}_pg.v"))
        if "files" in groups:
            if not arguments.gds:
                raise CannotRun("the files group needs --gds")
            if not arguments.spef:
                raise CannotRun("the files group needs --spef")
            check_files(report, arguments.folder, arguments.gds, arguments.spef)
        if "netlist" in groups:
            check_netlists(report, arguments.folder)
        if "lef" in groups:
            check_lef(report, arguments.lef or os.path.join(arguments.folder, f"{TOP}.lef"), outline, ports)
        if "sdc" in groups:
            check_sdc(report, arguments.folder)
        if "liberty" in groups:
            check_liberty(report, arguments.folder, ports)
        if "agree" in groups:
            if not arguments.signoff:
                raise CannotRun("the agree group needs --signoff")
            check_agree(report, arguments.folder, arguments.signoff)
    except CannotRun as error:
        print(f"ERROR {error}")
        print("FIGURE handoff_faults unknown")
        return 2

    print(f"FIGURE handoff_faults {len(report.faults)}")
    print(f"handoff: {report.passed} passed, {len(report.faults)} failed")
    return 1 if report.faults else 0


if __name__ == "__main__":
    sys.exit(main())
