#!/usr/bin/env python3
# =============================================================================
# stream_gds.py : layout DEF to GDS with the kit's cell layouts
# =============================================================================

import argparse
import collections
import fnmatch
import os
import pathlib
import re
import sys
import time

import klayout.db as db

TECH_LEF = "lef/asap7_tech_1x_201209.lef"
CELL_LEF = "lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef"
CELL_GDS = "gds/asap7sc7p5t_28_{flavour}_220121a.gds"
MACRO_LEF = "lef/{name}.lef"
LAYER_TECH = "KLayout/asap7.lyt"
FLAVOURS = ("R", "L", "SL")
BLACK_BOXES = ("fakeram7_*", "fakeregfile_*")

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class CannotRun(Exception):
    pass


# -----------------------------------------------------------------------------
# Technology LEF
# -----------------------------------------------------------------------------

def read_tech_lef(path):
    """Layer order and types, and the metal and cut layers of each fixed via."""
    kinds = {}
    vias = {}
    layer = via = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and via is None and len(words) == 2:
            layer = words[1]
            kinds[layer] = None
        elif words[0] == "TYPE" and layer is not None:
            kinds[layer] = words[1].rstrip(";")
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = []
        elif words[0] == "LAYER" and via is not None:
            vias[via].append(words[1].rstrip(";"))
        elif words[0] == "END" and len(words) == 2:
            if words[1] == layer:
                layer = None
            elif words[1] == via:
                via = None
    if not any(kind == "ROUTING" for kind in kinds.values()):
        raise CannotRun(f"{path} defines no routing layer")
    return kinds, vias


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------

class Design:
    """What the DEF places and draws, counted as the LEF/DEF reader draws it."""

    def __init__(self, kinds, lef_vias):
        self.name = None
        self.kinds = kinds
        self.order = {layer: index for index, layer in enumerate(kinds)}
        self.via_layers = dict(lef_vias)
        self.masters = collections.Counter()
        self.stated_components = None
        self.wires = collections.Counter()
        self.pins = collections.Counter()
        self.vias = collections.Counter()

    def metals(self, via):
        layers = self.via_layers.get(via)
        if layers is None:
            return None
        metals = sorted({layer for layer in layers if self.kinds.get(layer) == "ROUTING"}, key=self.order.get)
        return metals if len(metals) == 2 else None

    def cut(self, via):
        cuts = {layer for layer in self.via_layers.get(via, ()) if self.kinds.get(layer) == "CUT"}
        return cuts.pop() if len(cuts) == 1 else None


SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT",
            "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
            "SCANCHAINS", "GROUPS", "BEGINEXT"}


def statements(path):
    """Statements of the DEF as lists of words, with their section and first line."""
    section = None
    words = []
    start = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            head = line.split()
            if not head or head[0].startswith("#"):
                continue
            if section is None:
                if head[0] in SECTIONS:
                    section = head[0]
                yield None, head, number
                continue
            if head[0] == "END" and len(head) == 2 and head[1] == section and not words:
                section = None
                continue
            for word in re.findall(r"[^\s;]+|;", line):
                if word == ";":
                    if words:
                        yield section, words, start
                    words = []
                    continue
                if not words:
                    start = number
                words.append(word)
    if section is not None:
        raise CannotRun(f"{path} ends inside its {section} section")


def count_route(design, words, index, layer, special):
    """Counts one wiring statement from its first point up to the next option."""
    width = None
    if special:
        width = int(words[index])
        index += 1
    joined = False
    while index < len(words):
        word = words[index]
        if word == "+":
            if words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
                continue
            return index
        if word == "NEW":
            layer = words[index + 1]
            index += 2
            if special:
                width = int(words[index])
                index += 1
            joined = False
        elif word == "(":
            index = words.index(")", index) + 1
            if joined and width != 0:
                design.wires[layer] += 1
            joined = True
        elif word == "VIRTUAL":
            index = words.index(")", index) + 1
            joined = True
        elif word == "RECT":
            design.wires[layer] += 1
            index = words.index(")", index) + 1
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif word == "TAPER":
            index += 1
        else:
            via = word
            index += 1
            if index < len(words) and words[index] in ORIENTATIONS:
                index += 1
            copies = 1
            if index < len(words) and words[index] == "DO":
                copies = int(words[index + 1]) * int(words[index + 3])
                index += 7
            design.vias[via] += copies
            metals = design.metals(via)
            if metals is None:
                raise CannotRun(f"via {via} is defined neither in the DEF nor in the technology LEF")
            layer = metals[1] if layer == metals[0] else metals[0]
    return index


def read_def(path, design):
    for section, words, line in statements(path):
        try:
            if section is None:
                if words[0] == "DESIGN":
                    design.name = words[1]
                elif words[0] == "COMPONENTS":
                    design.stated_components = int(words[1])
            elif section == "VIAS" and words[0] == "-":
                layers = []
                for index, word in enumerate(words):
                    if word == "LAYERS":
                        layers += words[index + 1:index + 4]
                    elif word in ("RECT", "POLYGON"):
                        layers.append(words[index + 1])
                design.via_layers[words[1]] = layers
            elif section == "COMPONENTS" and words[0] == "-":
                design.masters[words[2]] += 1
            elif section == "PINS" and words[0] == "-":
                for index, word in enumerate(words[1:-1], 1):
                    if word in ("LAYER", "POLYGON") and words[index - 1] == "+":
                        design.pins[words[index + 1]] += 1
            elif section in ("NETS", "SPECIALNETS") and words[0] == "-":
                read_net(design, words, section == "SPECIALNETS")
        except (IndexError, ValueError) as error:
            raise CannotRun(f"{path}:{line}: statement not understood ({error}): {' '.join(words[:12])}")
    if design.name is None:
        raise CannotRun(f"{path} names no design")
    listed = sum(design.masters.values())
    if design.stated_components is not None and listed != design.stated_components:
        raise CannotRun(f"{path} states {design.stated_components} components but lists {listed}")


def read_net(design, words, special):
    index = 0
    while index < len(words):
        if words[index] != "+":
            index += 1
            continue
        option = words[index + 1]
        if option in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
            if option == "SHIELD":
                index += 1
            index = count_route(design, words, index + 3, words[index + 2], special)
        elif option in ("RECT", "POLYGON") and special:
            design.wires[words[index + 2]] += 1
            index += 3
        elif option == "VIA" and special:
            via = words[index + 2]
            index += 3
            if words[index] in ORIENTATIONS:
                index += 1
            while index < len(words) and words[index] == "(":
                design.vias[via] += 1
                index = words.index(")", index) + 1
        else:
            index += 2


# -----------------------------------------------------------------------------
# Stream
# -----------------------------------------------------------------------------

def reader_options(platform, lefs, libraries):
    """The platform's LEF/DEF options, with every LEF named by its full path."""
    technology = db.Technology()
    technology.load(str(platform / LAYER_TECH))
    options = technology.load_layout_options
    config = options.lefdef_config
    if config.layer_map.to_string().strip() == "":
        raise CannotRun(f"{platform / LAYER_TECH} holds no LEF/DEF layer map")

    # The platform's LEF paths count from the DEF's folder. They are replaced
    # by full paths, and nothing is read from beside the DEF.
    config.lef_files = [str(lef) for lef in lefs]
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.macro_resolution_mode = 0
    config.macro_layouts = libraries

    # Placement blockages and regions are no mask layers
    config.produce_placement_blockages = False
    config.produce_regions = False
    options.lefdef_config = config
    return technology, options


def write_options(technology):
    options = technology.save_layout_options
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    return options


def gds_layers(layout):
    """Layer name to (layer, datatype) as the layer map gave them."""
    numbers = {}
    unnumbered = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer < 0:
            if any(not cell.shapes(index).is_empty() for cell in layout.each_cell()):
                unnumbered.append(info.name)
        elif info.name:
            numbers[info.name] = (info.layer, info.datatype)
    return numbers, unnumbered


def count_gds(path, via_prefix, numbers, kinds):
    """Top cell, wires and pins by layer, and vias by name, of the written file."""
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CannotRun(f"{path} has {len(tops)} top cells")
    top = tops[0]
    wires = collections.Counter()
    pins = collections.Counter()
    for name, (layer, datatype) in numbers.items():
        if kinds.get(name) == "ROUTING":
            index = layout.find_layer(layer, datatype)
            if index is not None:
                wires[name] = top.shapes(index).size()
        elif name.endswith(".PIN") and kinds.get(name[:-4]) == "ROUTING":
            index = layout.find_layer(layer, datatype)
            if index is not None:
                pins[name[:-4]] = top.shapes(index).size()
    vias = collections.Counter()
    cells = collections.Counter()
    for instance in top.each_inst():
        name = instance.cell.name
        copies = instance.cell_inst.size()
        if name.startswith(via_prefix):
            vias[name[len(via_prefix):]] += copies
        else:
            cells[name] += copies
    return layout, top, wires, pins, vias, cells


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Stream a placed or routed DEF to GDS with the kit's cell layouts.")
    parser.add_argument("definition", type=pathlib.Path, help="the layout's DEF")
    parser.add_argument("output", type=pathlib.Path, help="GDS to write")
    parser.add_argument("--top", default="vls", help="name of the top cell (default vls)")
    parser.add_argument("--platform", type=pathlib.Path,
                        default=pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7")
    parser.add_argument("--black-box", action="append", metavar="PATTERN",
                        help="macro without layout, kept as an empty cell (default fakeram7_* and fakeregfile_*)")
    arguments = parser.parse_args()
    black_boxes = arguments.black_box or list(BLACK_BOXES)
    started = time.time()

    # Inputs
    platform = arguments.platform.resolve()
    tech_lef = platform / TECH_LEF
    cell_lefs = [platform / CELL_LEF.format(flavour=flavour) for flavour in FLAVOURS]
    cell_gds = [platform / CELL_GDS.format(flavour=flavour) for flavour in FLAVOURS]
    for path in [arguments.definition, platform / LAYER_TECH, tech_lef, *cell_lefs, *cell_gds]:
        if not path.is_file():
            raise CannotRun(f"missing input {path}")

    kinds, lef_vias = read_tech_lef(tech_lef)
    design = Design(kinds, lef_vias)
    read_def(arguments.definition, design)
    print(f"DEF: {design.name}, {sum(design.masters.values())} components of {len(design.masters)} masters, "
          f"{sum(design.wires.values())} wires, {sum(design.vias.values())} vias ({time.time() - started:.1f} s)")

    boxes = sorted(master for master in design.masters if any(fnmatch.fnmatchcase(master, p) for p in black_boxes))
    macro_lefs = [platform / MACRO_LEF.format(name=name) for name in boxes]
    for path in macro_lefs:
        if not path.is_file():
            raise CannotRun(f"missing input {path}")

    libraries = []
    library_cells = set()
    for path in cell_gds:
        library = db.Layout()
        library.read(str(path))
        libraries.append(library)
        library_cells |= {cell.name for cell in library.each_cell()}

    # Read
    technology, options = reader_options(platform, [tech_lef, *cell_lefs, *macro_lefs], libraries)
    layout = db.Layout()
    layout.read(str(arguments.definition.resolve()), options)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CannotRun(f"the DEF gave {len(tops)} top cells")
    top = tops[0]
    top.name = arguments.top
    print(f"Read: {layout.cells()} cells ({time.time() - started:.1f} s)")

    faults = []

    # Cells
    for master in sorted(design.masters):
        cell = layout.cell(master)
        if master in boxes:
            if cell is not None:
                cell.clear()
            continue
        if master not in library_cells:
            faults.append(f"cell {master} has no layout in the kit's GDS ({design.masters[master]} placed)")
        elif cell is None or cell.is_empty():
            faults.append(f"cell {master} is empty in the stream")

    numbers, unnumbered = gds_layers(layout)
    for name in unnumbered:
        faults.append(f"layer {name} has no GDS number in the platform's layer map")
    for layer in design.wires:
        if kinds.get(layer) != "ROUTING":
            faults.append(f"the DEF draws wires on {layer}, which is no routing layer of the technology LEF")

    # Counted in the written file, which is kept only when nothing is lost,
    # so that make never takes a faulty GDS for done
    partial = arguments.output.with_name(arguments.output.name + ".partial")
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(partial), write_options(technology))
    via_prefix = options.lefdef_config.via_cellname_prefix
    written, written_top, wires, pins, vias, cells = count_gds(partial, via_prefix, numbers, kinds)
    if written_top.name != arguments.top:
        faults.append(f"the top cell is {written_top.name}, not {arguments.top}")

    for master, count in sorted(design.masters.items()):
        if cells[master] != count:
            faults.append(f"{master}: {count} in the DEF, {cells[master]} in the GDS")
    for via, count in sorted(design.vias.items()):
        if vias[via] != count:
            faults.append(f"via {via}: {count} in the DEF, {vias[via]} in the GDS")
        cell = written.cell(via_prefix + via)
        cut = design.cut(via)
        if cell is not None and cut is not None and cut in numbers:
            index = written.find_layer(*numbers[cut])
            if index is None or cell.shapes(index).is_empty():
                faults.append(f"via {via} has no cut on {cut} in the GDS")

    # Layers
    cuts = collections.Counter()
    gds_cuts = collections.Counter()
    for via, count in design.vias.items():
        cuts[design.cut(via) or "?"] += count
        gds_cuts[design.cut(via) or "?"] += vias[via]
    layers = sorted(set(design.wires) | set(design.pins) | set(cuts), key=lambda name: design.order.get(name, 999))
    print(f"{'Layer':8}{'DEF wires':>12}{'GDS wires':>12}{'DEF vias':>12}{'GDS vias':>12}{'DEF pins':>12}{'GDS pins':>12}")
    for layer in layers:
        row = [design.wires[layer], wires[layer], cuts[layer], gds_cuts[layer], design.pins[layer], pins[layer]]
        print(f"{layer:8}" + "".join(f"{value:>12}" for value in row))
        if design.wires[layer] != wires[layer]:
            faults.append(f"{layer}: {design.wires[layer]} wires in the DEF, {wires[layer]} in the GDS")
        if design.pins[layer] != pins[layer]:
            faults.append(f"{layer}: {design.pins[layer]} pin shapes in the DEF, {pins[layer]} in the GDS")
    if boxes:
        print(f"Black boxes: {', '.join(boxes)}")

    if faults:
        partial.unlink()
        for fault in faults:
            print(f"FAIL {fault}")
        print(f"{arguments.output} not written: {len(faults)} faults")
        return 1
    partial.replace(arguments.output)
    print(f"Wrote {arguments.output}: {arguments.output.stat().st_size / 1e6:.1f} MB, "
          f"top cell {arguments.top} ({time.time() - started:.1f} s)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"ERROR {error}")
        sys.exit(2)
    except Exception as error:
        print(f"ERROR {type(error).__name__}: {error}")
        sys.exit(2)
