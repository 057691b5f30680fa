#!/usr/bin/env python3
# =============================================================================
# bump_array.py : supply bumps over the block and their feed points
# =============================================================================

import argparse
import math
import pathlib
import re
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
SETTINGS = ROOT / "flow/settings.tcl"
NETS = ("VDD", "VSS")
VOLTS = {"VDD": 0.7, "VSS": 0.0}
BUMP_LAYER = "M9"

# A pad meets its strap over this length, given to sign-off as evenly spaced
# points, since a single point on the thin M9 reads about twice the drop
FEED_LENGTH = 14.4
FEED_POINTS = 5


class BumpError(Exception):
    pass


def settings_value(name):
    text = SETTINGS.read_text()
    match = re.search(rf"^set\s+{name}\s+\{{([^}}]*)\}}", text, re.M)
    if not match:
        raise BumpError(f"{SETTINGS} sets no {name}")
    return match.group(1).split()


def read_array():
    fields = settings_value("bump_array")
    if len(fields) != 4:
        raise BumpError(f"bump_array wants pitch, pad, x and y, got {' '.join(fields)}")
    try:
        pitch, pad, x_first, y_first = (float(field) for field in fields)
    except ValueError:
        raise BumpError(f"bump_array is not numeric: {' '.join(fields)}")
    if pad >= pitch:
        raise BumpError(f"pads of {pad} um overlap at a pitch of {pitch} um")
    return pitch, pad, x_first, y_first


# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

def read_layout(path):
    try:
        text = path.read_text()
    except OSError as error:
        raise BumpError(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA (.*?);", text, re.M)
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not (units and die and special):
        raise BumpError(f"{path} lacks UNITS, DIEAREA or SPECIALNETS")
    dbu = float(units.group(1))
    corners = [(int(x) / dbu, int(y) / dbu) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(corners) == 2:
        (x0, y0), (x1, y1) = corners
        corners = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]

    straps = {net: [] for net in NETS}
    net = None
    for line in special.group(1).splitlines():
        start = re.match(r"\s*-\s+(\S+)", line)
        if start:
            net = start.group(1)
            continue
        wire = re.search(rf"(?:ROUTED|NEW)\s+{BUMP_LAYER}\s+(\d+)\s.*?\(\s*(\d+)\s+(\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)",
                         line)
        if not wire or net not in straps:
            continue
        width, x_start, y_start, x_end, y_end = wire.groups()
        if x_end not in ("*", x_start) or y_end == "*":
            continue
        straps[net].append({"x": int(x_start) / dbu, "width": int(width) / dbu,
                            "y0": min(int(y_start), int(y_end)) / dbu, "y1": max(int(y_start), int(y_end)) / dbu})
    for name in NETS:
        if not straps[name]:
            raise BumpError(f"{path}: {name} has no {BUMP_LAYER} strap running north to south")
    return corners, straps


def inside(corners, x, y):
    crossings = 0
    for (x0, y0), (x1, y1) in zip(corners, corners[1:] + corners[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


# -----------------------------------------------------------------------------
# Array
# -----------------------------------------------------------------------------

def bumps(corners, straps):
    pitch, pad, x_first, y_first = read_array()
    half = pad / 2.0
    x_top = max(x for x, _ in corners)
    y_top = max(y for _, y in corners)
    placed = []
    column = 0
    while x_first + column * pitch + half <= x_top:
        row = 0
        while y_first + row * pitch + half <= y_top:
            x = x_first + column * pitch
            y = y_first + row * pitch
            net = NETS[(column + row) % 2]
            pad_corners = [(x - half, y - half), (x + half, y - half), (x + half, y + half), (x - half, y + half)]
            if all(inside(corners, *point) for point in pad_corners):
                under = [strap for strap in straps[net]
                         if abs(strap["x"] - x) + strap["width"] / 2.0 <= half
                         and strap["y0"] <= y - half and strap["y1"] >= y + half]
                if len(under) != 1:
                    raise BumpError(f"the {net} bump at {x:.2f}, {y:.2f} lies over {len(under)} {net} straps, "
                                    f"one wanted: the grid and the array disagree")
                placed.append({"net": net, "x": x, "y": y, "strap": under[0]["x"], "column": column, "row": row})
            row += 1
        column += 1

    for first, second in ((a, b) for index, a in enumerate(placed) for b in placed[index + 1:]):
        if math.hypot(first["x"] - second["x"], first["y"] - second["y"]) < pitch - 1e-6:
            raise BumpError(f"bumps at {first['x']}, {first['y']} and {second['x']}, {second['y']} "
                            f"closer than {pitch} um")
    for net in NETS:
        if sum(bump["net"] == net for bump in placed) < 2:
            raise BumpError(f"fewer than two {net} bumps over the block")
    return placed, pad


def feed_points(bump):
    step = FEED_LENGTH / (FEED_POINTS - 1)
    return [(bump["strap"], round(bump["y"] - FEED_LENGTH / 2.0 + index * step, 3)) for index in range(FEED_POINTS)]


def toml_sources(placed):
    lines = []
    for net in NETS:
        points = [point for bump in placed if bump["net"] == net for point in feed_points(bump)]
        rows = [points[index:index + FEED_POINTS] for index in range(0, len(points), FEED_POINTS)]
        body = ",\n".join("  " + ", ".join(f'["{BUMP_LAYER}", {x:.3f}, {y:.1f}]' for x, y in row) for row in rows)
        lines.append(f"sources.{net} = [\n{body}]")
    return "\n".join(lines) + "\n"


def check_toml(path, placed):
    try:
        configuration = tomllib.loads(path.read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise BumpError(f"cannot read {path}: {error}")
    sources = configuration.get("power", {}).get("sources", {})
    for net in NETS:
        wanted = sorted((x, y) for bump in placed if bump["net"] == net for x, y in feed_points(bump))
        given = sorted((round(float(point[1]), 3), round(float(point[2]), 1)) for point in sources.get(net, [])
                       if len(point) == 3 and point[0] == BUMP_LAYER)
        if len(given) != len(sources.get(net, [])):
            raise BumpError(f"{path}: a {net} source is not [\"{BUMP_LAYER}\", x, y]")
        wanted = [(round(x, 3), round(y, 1)) for x, y in wanted]
        if given != wanted:
            raise BumpError(f"{path}: the {net} feed points differ from the bump array "
                            f"({len(given)} given, {len(wanted)} wanted)")


def main():
    parser = argparse.ArgumentParser(description="Bumps over the block and their feed points.")
    parser.add_argument("--def", dest="design", required=True, type=pathlib.Path, help="layout with its power grid")
    parser.add_argument("--vsrc-dir", type=pathlib.Path, help="write NET.vsrc files for the own IR analysis")
    parser.add_argument("--toml", action="store_true", help="print the sign-off configuration's feed points")
    parser.add_argument("--check", type=pathlib.Path, metavar="TOML",
                        help="fail unless the configuration's feed points are the array's")
    arguments = parser.parse_args()

    corners, straps = read_layout(arguments.design)
    placed, pad = bumps(corners, straps)
    if arguments.vsrc_dir:
        arguments.vsrc_dir.mkdir(parents=True, exist_ok=True)
        for net in NETS:
            lines = [f"{bump['strap']:.3f},{bump['y']:.3f},{pad:.1f},{VOLTS[net]:.2f}" for bump in placed
                     if bump["net"] == net]
            (arguments.vsrc_dir / f"{net}.vsrc").write_text("\n".join(lines) + "\n")
    if arguments.toml:
        sys.stdout.write(toml_sources(placed))
    if arguments.check:
        check_toml(arguments.check, placed)
    counts = ", ".join(f"{sum(bump['net'] == net for bump in placed)} {net}" for net in NETS)
    print(f"bumps: PASS, {counts} on a {read_array()[0]:.0f} um array, rails alternating", file=sys.stderr)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except BumpError as error:
        print(f"bumps: FAIL, {error}", file=sys.stderr)
        sys.exit(1)
