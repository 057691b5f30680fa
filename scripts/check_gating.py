#!/usr/bin/env python3
# =============================================================================
# check_gating.py : share of flip-flops behind a clock gate
# =============================================================================

import argparse
import re
import sys

from netlist import NetlistError, read_netlist

LIMIT_PCT = 90.0

FLOP = re.compile(r"(DFF|SDF)\w*_ASAP7_75t_(R|L|SL)")
GATE = re.compile(r"ICGx\w*_ASAP7_75t_(R|L|SL)")
BUFFER = re.compile(r"(BUFx\w+|HB\d\w*|INVx\w+|CKINVDCx\w+)_ASAP7_75t_(R|L|SL)")
TIE_HIGH = re.compile(r"TIEHIx\w*_ASAP7_75t_(R|L|SL)")


def single_bit(cell, pin):
    path, name, pins = cell
    bits = pins.get(pin)
    if bits is None or len(bits) != 1:
        raise NetlistError(f"{path} ({name}) has no single-bit pin {pin}")
    return bits[0]


def main():
    parser = argparse.ArgumentParser(description="Share of flip-flops clocked from a clock gate.")
    parser.add_argument("netlist", help="gate-level Verilog")
    arguments = parser.parse_args()
    design = read_netlist(arguments.netlist)

    # Driver of each net among gates, buffers and tie cells
    drivers = {}
    for cell in design.cells:
        for kind, pattern, pin in (("gate", GATE, "GCLK"), ("buffer", BUFFER, "Y"), ("high", TIE_HIGH, "H")):
            if pattern.fullmatch(cell[1]) and cell[2].get(pin):
                drivers[design.find(single_bit(cell, pin))] = (kind, cell)

    # A gate whose enable is tied high gates nothing, so it is traced through
    def tied_high(net):
        root = design.find(net)
        return root == "'1" or drivers.get(root, ("",))[0] == "high"

    gated = {}

    def behind_gate(net):
        root = design.find(net)
        seen = []
        while root not in gated:
            seen.append(root)
            kind, cell = drivers.get(root, (None, None))
            if kind == "gate" and not tied_high(single_bit(cell, "ENA")):
                result = True
                break
            if kind in ("gate", "buffer"):
                root = design.find(single_bit(cell, "CLK" if kind == "gate" else "A"))
                if root in seen:
                    raise NetlistError(f"clock loop through {cell[0]}")
                continue
            result = False
            break
        else:
            result = gated[root]
        for net_seen in seen:
            gated[net_seen] = result
        return result

    flops = 0
    behind = 0
    gates = 0
    for cell in design.cells:
        if FLOP.fullmatch(cell[1]):
            flops += 1
            behind += behind_gate(single_bit(cell, "CLK"))
        elif GATE.fullmatch(cell[1]):
            gates += 1
    if flops == 0:
        raise NetlistError("no flip-flop found")

    share = 100.0 * behind / flops
    print(f"{flops} flip-flops, {behind} behind a clock gate, {gates} clock gates")
    print(f"FIGURE gated_flop_pct {share:.1f}")
    print(f"FIGURE clock_gates {gates}")
    return 0 if share >= LIMIT_PCT else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError, RecursionError) as error:
        print(f"check_gating.py: {error}", file=sys.stderr)
        sys.exit(2)
    except Exception as error:
        print(f"check_gating.py: internal error: {error!r}", file=sys.stderr)
        sys.exit(2)
