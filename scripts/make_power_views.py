#!/usr/bin/env python3
# =============================================================================
# make_power_views.py : SRAM Liberty views with the specified power
# =============================================================================

import argparse
import os
import pathlib
import re
import sys

MACROS = ("fakeram7_256x32", "fakeregfile_128x64")
KIT_FOLDER = "platforms/asap7/lib/NLDM"

# Specified SRAM power, taken at the core clock
ENABLED_MW = 1.5
LEAKAGE_MW = 0.1
CLOCK_GHZ = 1.1
ACCESS_PJ = (ENABLED_MW - LEAKAGE_MW) / CLOCK_GHZ

TIMING_TABLES = {
    "cell_rise", "cell_fall", "rise_transition", "fall_transition",
    "rise_constraint", "fall_constraint",
}
NUMBER_LISTS = {"values", "index_1", "index_2", "index_3"}


class LibertyError(Exception):
    pass


# -----------------------------------------------------------------------------
# Liberty reader
# -----------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>[ \t\r\n]+|\\\r?\n)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"[^"]*")
  | (?P<word>[A-Za-z0-9_.+\-!]+)
  | (?P<mark>[(){}:;,])
""", re.VERBOSE | re.DOTALL)


class Token:
    def __init__(self, kind, text, start, end):
        self.kind = kind
        self.text = text
        self.start = start
        self.end = end


class Node:
    """A group (name, args, children) or an attribute (name, value tokens)."""

    def __init__(self, name, args, is_group):
        self.name = name
        self.args = args
        self.is_group = is_group
        self.children = []

    def groups(self, name):
        return [child for child in self.children if child.is_group and child.name == name]

    def attribute(self, name):
        for child in self.children:
            if not child.is_group and child.name == name:
                return child
        return None


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise LibertyError(f"line {line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            tokens.append(Token(kind, match.group(), match.start(), match.end()))
        position = match.end()
    return tokens


def parse(text):
    tokens = tokenize(text)
    index = 0

    def line_of(token):
        return text.count("\n", 0, token.start) + 1

    def expect(mark):
        nonlocal index
        if index >= len(tokens) or tokens[index].text != mark:
            where = line_of(tokens[index]) if index < len(tokens) else "end"
            raise LibertyError(f"line {where}: expected {mark!r}")
        index += 1

    def statement():
        nonlocal index
        name = tokens[index]
        if name.kind != "word":
            raise LibertyError(f"line {line_of(name)}: unexpected {name.text!r}")
        index += 1
        if index >= len(tokens):
            raise LibertyError("file ends inside a statement")

        # Simple attribute
        if tokens[index].text == ":":
            index += 1
            value = []
            while index < len(tokens) and tokens[index].text != ";":
                if tokens[index].text in "{}":
                    raise LibertyError(f"line {line_of(tokens[index])}: attribute without ';'")
                value.append(tokens[index])
                index += 1
            expect(";")
            node = Node(name.text, value, False)
            return node

        # Group or complex attribute
        expect("(")
        args = []
        while index < len(tokens) and tokens[index].text != ")":
            if tokens[index].text != ",":
                args.append(tokens[index])
            index += 1
        expect(")")
        if index < len(tokens) and tokens[index].text == "{":
            index += 1
            node = Node(name.text, args, True)
            while index < len(tokens) and tokens[index].text != "}":
                node.children.append(statement())
            expect("}")
            return node
        if index < len(tokens) and tokens[index].text == ";":
            index += 1
        return Node(name.text, args, False)

    root = statement()
    if index != len(tokens) or not root.is_group or root.name != "library":
        raise LibertyError("not a single library group")
    return root


def read_liberty(path):
    text = pathlib.Path(path).read_text()
    return text, parse(text)


# -----------------------------------------------------------------------------
# Units and figures
# -----------------------------------------------------------------------------

SCALE = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}


def unit_value(text, unit):
    match = re.fullmatch(r'"?([0-9.]+)\s*([fpnum]?)' + unit + '"?', text.strip(), re.IGNORECASE)
    if match is None:
        raise LibertyError(f"unit {text!r} not understood")
    return float(match.group(1)) * SCALE[match.group(2).lower()]


def library_units(library):
    voltage = library.attribute("voltage_unit")
    leakage = library.attribute("leakage_power_unit")
    capacitance = library.attribute("capacitive_load_unit")
    if voltage is None or leakage is None or capacitance is None or len(capacitance.args) != 2:
        raise LibertyError("library units missing")
    volts = unit_value(voltage.args[0].text, "V")
    watts = unit_value(leakage.args[0].text, "W")
    farad_unit = capacitance.args[1].text.lower()
    if not farad_unit.endswith("f") or farad_unit[:-1] not in SCALE:
        raise LibertyError(f"capacitance unit {farad_unit!r} not understood")
    farads = float(capacitance.args[0].text) * SCALE[farad_unit[:-1]]
    # Internal energy is counted in capacitance unit times voltage unit squared
    return farads * volts * volts, watts


def table_numbers(node):
    numbers = []
    for token in node.args:
        for item in token.text.strip('"').split(","):
            if item.strip():
                numbers.append(float(item))
    return numbers


def the_cell(library):
    cells = library.groups("cell")
    if len(cells) != 1:
        raise LibertyError(f"{len(cells)} cells where one was expected")
    return cells[0]


def pin_groups(cell):
    return [child for child in cell.children if child.is_group and child.name in ("pin", "bus")]


def is_clock_pin(pin):
    clock = pin.attribute("clock")
    return clock is not None and [token.text for token in clock.args] == ["true"]


def target_power(library):
    """Energy of one access and leakage, in the library's own units."""
    joules, watts = library_units(library)
    return ACCESS_PJ * 1e-12 / joules, LEAKAGE_MW * 1e-3 / watts


# -----------------------------------------------------------------------------
# Writing a view
# -----------------------------------------------------------------------------

def format_number(value):
    return f"{value:.4f}"


def power_edits(library):
    """Text spans of the kit view to replace, with their new text."""
    access, leakage = target_power(library)
    cell = the_cell(library)
    if cell.groups("leakage_power"):
        raise LibertyError("state-dependent leakage is not handled")
    edits = []

    # Each rising edge of a gated macro clock is one access. Every other
    # transition is part of that figure, so it is charged nothing.
    for pin in pin_groups(cell):
        clock = is_clock_pin(pin)
        for power in pin.groups("internal_power"):
            for table in power.children:
                if not table.is_group:
                    continue
                if table.name not in ("rise_power", "fall_power"):
                    raise LibertyError(f"power table {table.name} not handled")
                energy = access if clock and table.name == "rise_power" else 0.0
                values = table.attribute("values")
                if values is None or len(values.args) != 1:
                    raise LibertyError("power table without a single values row")
                count = len(table_numbers(values))
                text = '"' + ", ".join([format_number(energy)] * count) + '"'
                edits.append((values.args[0].start, values.args[0].end, text))

    leakage_attribute = cell.attribute("cell_leakage_power")
    if leakage_attribute is None or len(leakage_attribute.args) != 1:
        raise LibertyError("cell_leakage_power missing")
    token = leakage_attribute.args[0]
    edits.append((token.start, token.end, format_number(leakage)))
    return edits


def write_view(kit_path, view_path):
    text, library = read_liberty(kit_path)
    edits = sorted(power_edits(library), reverse=True)
    for start, end, replacement in edits:
        text = text[:start] + replacement + text[end:]
    header = (
        f"/* {view_path.name} : generated by scripts/make_power_views.py from the PDK's\n"
        f"   {kit_path.name}. Timing is the PDK's. Power is the specification's SRAM\n"
        f"   figures: {ACCESS_PJ:.4f} pJ on each rising clock edge and {LEAKAGE_MW} mW leakage. */\n"
    )
    view_path.write_text(header + text)


# -----------------------------------------------------------------------------
# Checking a view against the kit
# -----------------------------------------------------------------------------

def same_value(kit_node, view_node):
    if kit_node.name in NUMBER_LISTS:
        return table_numbers(kit_node) == table_numbers(view_node)
    return [token.text for token in kit_node.args] == [token.text for token in view_node.args]


def compare(kit_node, view_node, path, expected, report):
    """Counts timing tables compared and adds a line to report for each difference."""
    tables = 0
    here = f"{path}/{kit_node.name}({','.join(token.text for token in kit_node.args)})"
    if kit_node.name != view_node.name or kit_node.is_group != view_node.is_group:
        report.append(f"{here}: view has {view_node.name} in its place")
        return tables
    if not kit_node.is_group:
        if kit_node.name == "cell_leakage_power":
            if table_numbers(view_node) != [float(format_number(expected["leakage"]))]:
                report.append(f"{here}: leakage {view_node.args[0].text}")
        elif kit_node.name == "values" and "power" in path.rsplit("/", 1)[-1]:
            energy = expected["energy"](path)
            numbers = table_numbers(view_node)
            if len(numbers) != len(table_numbers(kit_node)) or any(
                    value != float(format_number(energy)) for value in numbers):
                report.append(f"{here}: energy {numbers}, expected {format_number(energy)}")
        elif not same_value(kit_node, view_node):
            report.append(f"{here}: differs")
        return tables
    if [token.text for token in kit_node.args] != [token.text for token in view_node.args]:
        report.append(f"{here}: group arguments differ")
        return tables
    if len(kit_node.children) != len(view_node.children):
        report.append(f"{here}: {len(view_node.children)} statements, kit has {len(kit_node.children)}")
        return tables
    if kit_node.name in TIMING_TABLES:
        tables += 1
    for kit_child, view_child in zip(kit_node.children, view_node.children):
        tables += compare(kit_child, view_child, here, expected, report)
    return tables


def check_view(kit_path, view_path):
    _, kit = read_liberty(kit_path)
    view_text, view = read_liberty(view_path)
    if "generated by scripts/make_power_views.py" not in view_text.split("*/", 1)[0]:
        raise LibertyError(f"{view_path} does not name the script that generated it")
    access, leakage = target_power(kit)
    clock_pins = {pin.args[0].text for pin in pin_groups(the_cell(kit)) if is_clock_pin(pin)}

    def energy(path):
        parts = path.split("/")
        pin = next((part for part in parts if part.startswith(("pin(", "bus("))), "")
        name = pin[pin.find("(") + 1:-1]
        return access if name in clock_pins and parts[-1].startswith("rise_power") else 0.0

    report = []
    tables = compare(kit, view, "", {"energy": energy, "leakage": leakage}, report)
    if tables == 0:
        raise LibertyError(f"{kit_path} has no timing table to compare")
    return tables, report


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def kit_folder():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise LibertyError("FLOW_HOME is not set")
    folder = pathlib.Path(flow_home) / KIT_FOLDER
    if not folder.is_dir():
        raise LibertyError(f"{folder} not found")
    return folder


def main():
    parser = argparse.ArgumentParser(description="Write or check the SRAM power views.")
    parser.add_argument("folder", type=pathlib.Path, help="folder of the views")
    parser.add_argument("--check", action="store_true", help="compare the views with the kit's")
    arguments = parser.parse_args()
    kit = kit_folder()

    if not arguments.check:
        arguments.folder.mkdir(parents=True, exist_ok=True)
        for macro in MACROS:
            write_view(kit / f"{macro}.lib", arguments.folder / f"{macro}.lib")
            print(f"wrote {arguments.folder / f'{macro}.lib'}")
        return 0

    differences = 0
    for macro in MACROS:
        view_path = arguments.folder / f"{macro}.lib"
        if not view_path.is_file():
            raise LibertyError(f"{view_path} not found")
        tables, report = check_view(kit / f"{macro}.lib", view_path)
        print(f"{macro}: {tables} timing tables compared, {len(report)} differences")
        for line in report:
            print(f"  {line}")
        differences += len(report)
    print(f"FIGURE power_view_differences {differences}")
    return 0 if differences == 0 else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (LibertyError, OSError, ValueError) as error:
        print(f"make_power_views.py: {error}", file=sys.stderr)
        sys.exit(2)
    except Exception as error:
        print(f"make_power_views.py: internal error: {error!r}", file=sys.stderr)
        sys.exit(2)
