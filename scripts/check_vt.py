#!/usr/bin/env python3
# =============================================================================
# check_vt.py : threshold-voltage mix of the standard cells
# =============================================================================

import argparse
import pathlib
import re
import sys

from netlist import NetlistError, read_netlist

LIMIT_SLVT_PCT = 28.0

STANDARD_CELL = re.compile(r"\w+_ASAP7_75t_(R|L|SL|SRAM)")
PHYSICAL_ONLY = re.compile(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+")
FLAVOURS = (("SL", "slvt"), ("L", "lvt"), ("R", "rvt"))


# -----------------------------------------------------------------------------
# Cell masters
# -----------------------------------------------------------------------------

def def_masters(path):
    """Masters of the COMPONENTS section, checked against its stated count."""
    text = path.read_text()
    match = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS\b", text, re.MULTILINE | re.DOTALL)
    if match is None:
        raise NetlistError(f"{path} has no COMPONENTS section")
    stated = int(match.group(1))
    masters = []
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise NetlistError(f"component not understood: {' '.join(words[:6])}")
        masters.append(words[2])
    if len(masters) != stated:
        raise NetlistError(f"COMPONENTS states {stated} but lists {len(masters)}")
    return masters


def netlist_masters(path):
    return [cell[1] for cell in read_netlist(path).cells]


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Share of SLVT, LVT and RVT standard cells.")
    parser.add_argument("design", type=pathlib.Path, help="gate-level Verilog (.v) or DEF (.def)")
    arguments = parser.parse_args()

    if arguments.design.suffix == ".def":
        masters = def_masters(arguments.design)
    elif arguments.design.suffix in (".v", ".vg"):
        masters = netlist_masters(arguments.design)
    else:
        raise NetlistError(f"{arguments.design}: expected a .v or .def file")

    counts = {"R": 0, "L": 0, "SL": 0, "SRAM": 0}
    physical = 0
    others = 0
    for master in masters:
        match = STANDARD_CELL.fullmatch(master)
        if match is None:
            others += 1
        elif PHYSICAL_ONLY.fullmatch(master):
            physical += 1
        else:
            counts[match.group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        raise NetlistError("no standard cell found")

    print(f"{total} standard cells (RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']}, "
          f"SRAM {counts['SRAM']})")
    print(f"left out: {physical} tap, fill and decap cells, {others} other instances")
    for flavour, name in FLAVOURS:
        print(f"FIGURE {name}_cell_pct {100.0 * counts[flavour] / total:.1f}")
    return 0 if 100.0 * counts["SL"] / total <= LIMIT_SLVT_PCT else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError, RecursionError) as error:
        print(f"check_vt.py: {error}", file=sys.stderr)
        sys.exit(2)
    except Exception as error:
        print(f"check_vt.py: internal error: {error!r}", file=sys.stderr)
        sys.exit(2)
