#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed layout against the floorplan and scan targets
# ============================================================================
"""Holds a placed DEF and the layout settings to the floorplan plan.

Usage: check_floorplan.py DEF SETTINGS [--lef-dir DIR] [--only GROUPS]

GROUPS, parted by commas: outline, utilization, keepout, pins, macros, scan,
layers. Exits 1 and lists every fault if any check fails.
"""

import argparse
import os
import re
import sys

GROUPS = ["outline", "utilization", "keepout", "pins", "macros", "scan", "layers"]
AHB_PORTS = {"hsel", "haddr", "htrans", "hwrite", "hsize", "hburst", "hprot",
             "hwdata", "hready", "hreadyout", "hrdata", "hresp"}
WEST_PORTS = {"clk", "rst_n", "hclk", "hresetn", "scan_en", "scan_mode", "scan_in", "scan_out"}
MACRO_NAME = re.compile(r"^u_(hold)_([ab])[./]u_bank_([0-4])[./]u_macro$|^u_(map)[./]u_sram_([ab])[./]u_macro$")
FIRST_STAGE = re.compile(r"[./]meta(\[\d+\])?\$")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_settings(path):
    """The literal values of 'set NAME VALUE' lines; braces give lists."""
    values = {}
    with open(path) as handle:
        for line in handle:
            included = re.match(r"^source \[file join \[file dirname \[info script\]\] (.*)\]\s*$", line)
            if included:
                values.update(read_settings(os.path.join(os.path.dirname(path), *included.group(1).split())))
                continue
            included = re.match(r"^source\s+(\S+)\s*$", line)
            if included:
                values.update(read_settings(included.group(1)))
                continue
            match = re.match(r"^set\s+(\w+)\s+(.*?)\s*$", line)
            if not match:
                continue
            name, text = match.groups()
            if text.startswith("{") and text.endswith("}"):
                values[name] = [word_value(word) for word in text[1:-1].split()]
            else:
                values[name] = word_value(text)
    return values


def word_value(word):
    try:
        return float(word) if re.search(r"[.eE]", word) else int(word)
    except ValueError:
        return word


def read_lefs(folder):
    """Size, class and pin directions of every cell in the folder's LEFs."""
    cells = {}
    for name in sorted(os.listdir(folder)):
        if not name.endswith(".lef"):
            continue
        cell = None
        pin = None
        with open(os.path.join(folder, name)) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = {"size": (0.0, 0.0), "class": "", "pins": {}}
                    cells[words[1]] = cell
                elif cell is None:
                    continue
                elif words[0] == "SIZE":
                    cell["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and not cell["class"]:
                    cell["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    cell["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return cells


def read_def(path):
    """Die, rows, components, pins, nets and supply layers of a DEF file."""
    with open(path) as handle:
        text = handle.read()
    design = {"units": 1000, "die": [], "rows": [], "components": {}, "pins": {},
              "nets": {}, "supply_layers": {}}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units:
        design["units"] = int(units.group(1))
    scale = float(design["units"])

    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    if die:
        points = [(int(x) / scale, int(y) / scale)
                  for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
        if len(points) == 2:
            (x0, y0), (x1, y1) = points
            points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
        design["die"] = points

    for match in re.finditer(r"^ROW\s+(\S+)\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        _, x, y, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((int(x) / scale, int(y) / scale,
                               int(count_x) * int(step_x) / scale))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        name, master = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", entry)
        design["components"][unescape(name)] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
            "halo": tuple(int(v) / scale for v in halo.groups()) if halo else None,
        }

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in (section.group(1).split(";\n") if section else []):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            continue
        name = unescape(match.group(1))
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        pin = {"use": use.group(1) if use else "SIGNAL", "layer": None, "box": None,
               "direction": direction.group(1) if direction else "INPUT"}
        if layer and place:
            lx0, ly0, lx1, ly1 = (int(v) for v in layer.groups()[1:])
            px, py = int(place.group(1)), int(place.group(2))
            xs = sorted(orient_x(place.group(3), v) for v in (lx0, lx1))
            ys = sorted(orient_y(place.group(3), v) for v in (ly0, ly1))
            pin["layer"] = layer.group(1)
            pin["box"] = ((px + xs[0]) / scale, (py + ys[0]) / scale,
                          (px + xs[1]) / scale, (py + ys[1]) / scale)
        design["pins"].setdefault(name, pin)

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in (section.group(1).split(";\n") if section else []):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        ends = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)]
        design["nets"][unescape(match.group(1))] = ends

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    for entry in (section.group(1).split(";\n") if section else []):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", entry))
        design["supply_layers"][unescape(match.group(1))] = layers
    return design


def unescape(name):
    return name.replace("\\", "")


def orient_x(orient, value):
    return -value if orient in ("S", "FN", "E", "FW") else value


def orient_y(orient, value):
    return -value if orient in ("S", "FS", "W", "FE") else value


def base(name):
    return name.split("[")[0]


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

class Outline:
    """The L-shaped die and core: notch corner and full extent."""

    def __init__(self, die, margin):
        xs = sorted({x for x, _ in die})
        ys = sorted({y for _, y in die})
        self.faults = []
        if len(die) != 6 or len(xs) != 3 or len(ys) != 3:
            self.faults.append("die is not an L of six corners: %s" % (die,))
            xs, ys = (xs + xs[-1:] * 3)[:3], (ys + ys[-1:] * 3)[:3]
        self.die_x0, self.die_xn, self.die_x1 = xs
        self.die_y0, self.die_yn, self.die_y1 = ys
        if (self.die_x1, self.die_y1) in die or (self.die_xn, self.die_yn) not in die:
            self.faults.append("the die's notch is not at its north-east corner")
        self.x0 = self.die_x0 + margin
        self.y0 = self.die_y0 + margin
        self.x1 = self.die_x1 - margin
        self.y1 = self.die_y1 - margin
        self.xn = self.die_xn - margin
        self.yn = self.die_yn - margin

    def core_area(self):
        return (self.x1 - self.x0) * (self.y1 - self.y0) - (self.x1 - self.xn) * (self.y1 - self.yn)

    def in_notch(self, box):
        return box[2] > self.xn + 1e-6 and box[3] > self.yn + 1e-6


def component_box(component, cells):
    width, height = cells[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def grow(box, halo_x, halo_y):
    return (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_outline(design, settings, outline, cells, faults):
    faults.extend(outline.faults)
    width = outline.x1 - outline.x0
    height = outline.y1 - outline.y0
    site = 0.054
    row = 0.27
    if abs(width - settings["aspect"] * height) > settings["aspect"] * row + site:
        faults.append("outline: core %.3f x %.3f um is not %.1f:1" % (width, height, settings["aspect"]))
    share = settings["notch_share"]
    if abs((outline.x1 - outline.xn) - share * width) > site + 1e-6:
        faults.append("outline: notch width %.3f um is not %.2f of the core" % (outline.x1 - outline.xn, share))
    if abs((outline.y1 - outline.yn) - share * height) > row + 1e-6:
        faults.append("outline: notch height %.3f um is not %.2f of the core" % (outline.y1 - outline.yn, share))


def check_utilization(design, settings, outline, cells, faults):
    area = 0.0
    for name, component in design["components"].items():
        cell = cells.get(component["master"])
        if cell is None:
            faults.append("utilization: no LEF for %s" % component["master"])
            continue
        if re.match(r"(FILLER|DECAP)", component["master"]):
            continue
        area += cell["size"][0] * cell["size"][1]
    share = area / outline.core_area()
    low, high = settings["placed_band"]
    if not low <= share <= high:
        faults.append("utilization: %.1f%% over the L-shaped core, outside %.0f%% to %.0f%%"
                      % (100 * share, 100 * low, 100 * high))
    print("utilization %.1f%% of %.0f um2" % (100 * share, outline.core_area()))


def macros_of(design, cells):
    found = {}
    for name, component in design["components"].items():
        cell = cells.get(component["master"], {})
        if cell.get("class", "").startswith("BLOCK"):
            found[name] = component
    return found


def check_keepout(design, settings, outline, cells, faults):
    halo_x, halo_y = settings["macro_halo"]
    macros = macros_of(design, cells)
    kept = []
    for name, component in macros.items():
        if component["x"] is None:
            continue
        box = component_box(component, cells)
        halo = component["halo"]
        if halo is None or min(halo[0], halo[2]) < halo_x - 1e-6 or min(halo[1], halo[3]) < halo_y - 1e-6:
            faults.append("keepout: macro %s has halo %s, less than %s" % (name, halo, (halo_x, halo_y)))
        kept.append((name, grow(box, halo_x, halo_y)))

    for name, component in design["components"].items():
        if name in macros or component["x"] is None:
            continue
        box = component_box(component, cells)
        for macro, zone in kept:
            if overlaps(box, zone):
                faults.append("keepout: cell %s lies within the halo of %s" % (name, macro))

    minimum = settings["row_min_beside"]
    for x, y, length in design["rows"]:
        box = (x, y, x + length, y + 0.27)
        for macro, zone in kept:
            if overlaps(box, zone):
                faults.append("keepout: row at (%.3f, %.3f) runs under %s" % (x, y, macro))
            beside = (box[1] < zone[3] and zone[1] < box[3] and
                      (abs(box[2] - zone[0]) < 0.1 or abs(box[0] - zone[2]) < 0.1))
            if beside and length < minimum - 1e-6:
                faults.append("keepout: row of %.2f um at (%.3f, %.3f) beside %s is under %.0f um"
                              % (length, x, y, macro, minimum))


def pin_groups(design):
    groups = {"fe_rsp": [], "fe_req": [], "west": [], "ahb": [], "dpa": [], "dpb": [],
              "sch_a": [], "sch_b": [], "other": []}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        stem = base(name)
        if stem.startswith("fe_rsp_"):
            groups["fe_rsp"].append(name)
        elif stem.startswith("fe_req_"):
            groups["fe_req"].append(name)
        elif stem in AHB_PORTS:
            groups["ahb"].append(name)
        elif stem in WEST_PORTS:
            groups["west"].append(name)
        elif stem.startswith("dpa_"):
            groups["dpa"].append(name)
        elif stem.startswith("dpb_"):
            groups["dpb"].append(name)
        elif stem.startswith("sch_a_"):
            groups["sch_a"].append(name)
        elif stem.startswith("sch_b_"):
            groups["sch_b"].append(name)
        else:
            groups["other"].append(name)
    return groups


def check_pins(design, settings, outline, cells, faults):
    groups = pin_groups(design)
    for name in groups["other"]:
        faults.append("pins: %s belongs to no interface" % name)
    west_layers = set(settings["pin_layers_west"])
    south_layers = set(settings["pin_layers_south"])
    middle = (outline.die_x0 + outline.die_x1) / 2.0
    edges = {
        "west": lambda b: abs(b[0] - outline.die_x0) < 1e-6,
        "south": lambda b: abs(b[1] - outline.die_y0) < 1e-6,
        "notch_vertical": lambda b: abs(b[2] - outline.die_xn) < 1e-6 and b[1] >= outline.die_yn,
        "notch_horizontal": lambda b: abs(b[3] - outline.die_yn) < 1e-6 and b[0] >= outline.die_xn,
    }
    rules = [
        ("fe_rsp", "west", west_layers, None),
        ("fe_req", "west", west_layers, None),
        ("west", "west", west_layers, None),
        ("ahb", "west", west_layers, None),
        ("dpa", "south", south_layers, lambda b: b[2] <= middle),
        ("dpb", "south", south_layers, lambda b: b[0] >= middle),
        ("sch_a", "notch_vertical", west_layers, None),
        ("sch_b", "notch_horizontal", south_layers, None),
    ]
    for group, edge, layers, extra in rules:
        for name in groups[group]:
            pin = design["pins"][name]
            box = pin["box"]
            if box is None:
                faults.append("pins: %s is not placed" % name)
            elif not edges[edge](box):
                faults.append("pins: %s is not on the %s edge" % (name, edge.replace("_", " ")))
            elif extra and not extra(box):
                faults.append("pins: %s lies in the wrong half of the south edge" % name)
            elif pin["layer"] not in layers:
                faults.append("pins: %s is on %s, not %s" % (name, pin["layer"], "/".join(sorted(layers))))

    def span(group):
        ys = [design["pins"][name]["box"][1] for name in groups[group] if design["pins"][name]["box"]]
        return (min(ys), max(ys)) if ys else None

    responses, requests, ahb = span("fe_rsp"), span("fe_req"), span("ahb")
    if responses and requests and responses[1] >= requests[0]:
        faults.append("pins: front-end responses are not south of the requests")
    others = [span(group) for group in ("fe_rsp", "fe_req", "west") if span(group)]
    if ahb and others and ahb[0] <= max(high for _, high in others):
        faults.append("pins: the AHB ports are not at the north end of the west edge")


def check_macros(design, settings, outline, cells, faults):
    halo_x, _ = settings["macro_halo"]
    channel = settings["row_min_beside"] + 2 * halo_x
    found = {}
    for name, component in macros_of(design, cells).items():
        match = MACRO_NAME.match(name)
        if not match:
            faults.append("macros: %s has no place in the plan" % name)
            continue
        if component["status"] not in ("FIXED", "FIRM", "COVER"):
            faults.append("macros: %s is not fixed" % name)
            continue
        kind = match.group(1) or match.group(4)
        side = match.group(2) or match.group(5)
        box = component_box(component, cells)
        found.setdefault((kind, side), []).append((name, component["orient"], box))
        if box[0] < outline.x0 - 1e-6 or box[1] < outline.y0 - 1e-6 or \
           box[2] > outline.x1 + 1e-6 or box[3] > outline.y1 + 1e-6 or outline.in_notch(box):
            faults.append("macros: %s lies outside the L-shaped core" % name)
        if component["orient"] not in ("N", "FN"):
            faults.append("macros: %s is turned %s, not R0 or MY" % (name, component["orient"]))

    middle = (outline.x0 + outline.x1) / 2.0
    for (kind, side), macros in sorted(found.items()):
        want = 5 if kind == "hold" else 1
        if len(macros) != want:
            faults.append("macros: %s %s has %d macros, not %d" % (kind, side, len(macros), want))
        for name, orient, box in macros:
            if kind == "hold":
                if box[3] < outline.yn - 0.27 or box[3] > outline.yn + 1e-6:
                    faults.append("macros: %s is not along the north side of the south leg" % name)
                if side == "a" and box[2] > middle + 1e-6:
                    faults.append("macros: %s of hold A is not in the west half" % name)
                if side == "b" and box[0] < middle - 1e-6:
                    faults.append("macros: %s of hold B is not in the east half" % name)
            elif box[2] > outline.xn + 1e-6 or box[1] < outline.yn - 1e-6:
                faults.append("macros: map SRAM %s is not in the north-west block" % name)

    for side in ("a", "b"):
        macros = found.get(("hold", side), [])
        pairs = facing_pairs(macros, channel)
        if len(macros) == 5 and pairs != 2:
            faults.append("macros: hold %s has %d facing MY/R0 pairs, not 2" % (side.upper(), pairs))
        lone = [m for m in macros if not paired(m, macros, channel)]
        inward = "FN" if side == "a" else "N"
        if len(macros) == 5 and (len(lone) != 1 or lone[0][1] != inward):
            faults.append("macros: the fifth macro of hold %s does not face the middle" % side.upper())
    maps = found.get(("map", "a"), []) + found.get(("map", "b"), [])
    if len(maps) == 2 and facing_pairs(maps, channel) != 1:
        faults.append("macros: the map SRAMs are not a facing MY/R0 pair")


def facing_pairs(macros, channel):
    count = 0
    for name, orient, box in macros:
        if orient != "FN":
            continue
        for other, other_orient, other_box in macros:
            if other_orient == "N" and other_box[0] - box[2] >= channel - 1e-6 and \
               other_box[0] - box[2] <= 2 * channel and other_box[1] < box[3] and box[1] < other_box[3]:
                count += 1
    return count


def paired(macro, macros, channel):
    name, orient, box = macro
    for other in macros:
        if other is macro:
            continue
        if orient == "FN" and facing_pairs([macro, other], channel):
            return True
        if orient == "N" and facing_pairs([other, macro], channel):
            return True
    return False


def check_scan(design, settings, outline, cells, faults):
    net_of = {}
    loads = {}
    drivers = {}
    for net, ends in design["nets"].items():
        for inst, pin in ends:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                driving = design["pins"].get(pin, {}).get("direction") == "INPUT"
            else:
                master = design["components"].get(inst, {}).get("master")
                driving = cells.get(master, {}).get("pins", {}).get(pin) == "OUTPUT"
            (drivers if driving else loads).setdefault(net, []).append((inst, pin))

    def clock_root(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            source = drivers.get(net, [])
            if not source:
                return None
            inst, pin = source[0]
            if inst == "PIN":
                return pin
            master = design["components"][inst]["master"]
            if master.startswith("ICG"):
                net = net_of.get((inst, "CLK"))
            elif re.match(r"(BUF|INV|HB|CKINV)", master):
                net = net_of.get((inst, "A"))
            else:
                return None
        return None

    def beyond_buffers(net):
        """Loads of the net, and of the buffers and inverters that it feeds."""
        found = []
        pending = [net]
        while pending:
            for inst, pin in loads.get(pending.pop(), []):
                master = design["components"].get(inst, {}).get("master", "")
                if re.match(r"(BUF|INV|HB)", master):
                    pending.append(net_of.get((inst, "Y")))
                else:
                    found.append((inst, pin))
        return found

    def reaches(net, port):
        for inst, pin in beyond_buffers(net):
            if inst == "PIN" and pin == port:
                return True
            if inst != "PIN" and ("PIN", port) in beyond_buffers(net_of.get((inst, "Y"))):
                return True
        return False

    scan_flops = {name for name, c in design["components"].items() if c["master"].startswith("SDF")}
    hclk_chains = settings["scan_hclk_chains"]
    hclk_chains = set(hclk_chains if isinstance(hclk_chains, list) else [hclk_chains])
    on_chain = set()
    for chain in range(settings["scan_chains"]):
        net = "scan_in[%d]" % chain
        flops = []
        while True:
            following = [inst for inst, pin in beyond_buffers(net) if pin == "SI" and inst in scan_flops]
            if len(following) != 1 or following[0] in on_chain:
                break
            flops.append(following[0])
            on_chain.add(following[0])
            net = net_of.get((following[0], "QN"))
        if not flops:
            faults.append("scan: chain %d holds no flops" % chain)
            continue
        if len(flops) > settings["scan_max_length"]:
            faults.append("scan: chain %d holds %d flops, over %d"
                          % (chain, len(flops), settings["scan_max_length"]))
        want = "hclk" if chain in hclk_chains else "clk"
        roots = sorted({str(clock_root(flop)) for flop in flops})
        if roots != [want]:
            faults.append("scan: chain %d is clocked by %s, not %s alone" % (chain, ", ".join(roots), want))
        if FIRST_STAGE.search(flops[-1]):
            faults.append("scan: chain %d ends on synchronizer stage %s" % (chain, flops[-1]))
        if not reaches(net, "scan_out[%d]" % chain):
            faults.append("scan: chain %d does not reach scan_out[%d]" % (chain, chain))
        print("scan chain %-3d %-5s %4d flops" % (chain, want, len(flops)))

    missing = scan_flops - on_chain
    if missing:
        faults.append("scan: %d scan flops are on no chain, such as %s" % (len(missing), sorted(missing)[0]))
    plain = [name for name, c in design["components"].items() if re.match(r"DFF[HL]QN", c["master"])]
    if plain:
        faults.append("scan: %d flops have no scan twin, such as %s" % (len(plain), plain[0]))


def check_layers(design, settings, outline, cells, faults):
    low, high = str(settings["signal_layers"]).split("-")
    if int(high.lstrip("M")) > 7 or int(low.lstrip("M")) < 1:
        faults.append("layers: signals may use %s, beyond M1 to M7" % settings["signal_layers"])
    for name, pin in design["pins"].items():
        if pin["use"] not in ("POWER", "GROUND") and pin["layer"] and int(pin["layer"].lstrip("M")) > 7:
            faults.append("layers: signal pin %s is on %s" % (name, pin["layer"]))
    for net, layers in design["supply_layers"].items():
        if net not in ("VDD", "VSS") and layers & {"M8", "M9"}:
            faults.append("layers: %s, no supply, is on %s" % (net, "/".join(sorted(layers & {"M8", "M9"}))))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("settings")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lef"))
    parser.add_argument("--only", default=",".join(GROUPS))
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    cells = read_lefs(arguments.lef_dir)
    design = read_def(arguments.def_file)
    outline = Outline(design["die"], settings["core_margin"])
    faults = []
    checks = {"outline": check_outline, "utilization": check_utilization, "keepout": check_keepout,
              "pins": check_pins, "macros": check_macros, "scan": check_scan, "layers": check_layers}
    for group in arguments.only.split(","):
        checks[group](design, settings, outline, cells, faults)
    for fault in faults:
        print("FAIL " + fault)
    print("%d faults" % len(faults))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
