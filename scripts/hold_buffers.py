#!/usr/bin/env python3
# =============================================================================
# hold_buffers.py : hold buffers of a netlist by the endpoint they delay
# =============================================================================

import argparse
import collections
import pathlib
import re
import sys

from netlist import NetlistError, read_netlist

HOLD = re.compile(r"hold\d+$")
MACROS = ("fakeram", "fakeregfile")


class HoldError(Exception):
    pass


def endpoint_class(cell, pin, net_is_port):
    if net_is_port:
        return "output ports"
    if cell.startswith(MACROS):
        return "SRAM inputs"
    if cell.startswith(("SDF", "DFF", "ASYNC", "DHL", "DLL")):
        return "scan inputs (SI)" if pin == "SI" else "flop data (D)" if pin == "D" else f"flop {pin}"
    if cell.startswith("ICG"):
        return "clock-gate enables"
    return "other"


# Logic levels followed past a chain's end to find the registers it delays
LOGIC_DEPTH = 4

# Output pins of the kit's cells; every other pin is a load
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}


def main():
    parser = argparse.ArgumentParser(description="Hold buffers by endpoint class.")
    parser.add_argument("netlist", type=pathlib.Path)
    arguments = parser.parse_args()
    design = read_netlist(arguments.netlist)

    cells = {}
    loads = collections.defaultdict(list)
    drivers = {}
    for path, cell, pins in design.cells:
        cells[path] = (cell, pins)
        for pin, bits in pins.items():
            if pin in OUTPUT_PINS:
                for bit in bits:
                    drivers[design.find(bit)] = (path, cell)
        for pin, bits in pins.items():
            if pin in OUTPUT_PINS or pin.startswith(("VDD", "VSS")):
                continue
            for bit in bits:
                loads[design.find(bit)].append((path, pin))
    ports = {design.find(bit) for port, bits in design.port_bits.items() for bit in bits}
    outputs = {net for net in ports if net in drivers}
    holds = [path for path in cells if HOLD.search(path)]
    if not holds:
        raise HoldError(f"{arguments.netlist} has no hold buffer (instances named holdN)")

    # A buffer counts toward the endpoints that its chain ends on, split
    # evenly where it feeds several
    counts = collections.Counter()
    for name in holds:
        frontier = [design.find(bit) for bit in cells[name][1].get("Y", [])]
        if len(frontier) != 1:
            raise HoldError(f"{name} has no single output Y")
        ends = []
        seen = set()
        depth = {}
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in outputs:
                ends.append("output ports")
            for load, pin in loads.get(net, []):
                kind = endpoint_class(cells[load][0], pin, False)
                if HOLD.search(load) or (kind == "other" and depth.get(net, 0) < LOGIC_DEPTH):
                    for pin_name, bits in cells[load][1].items():
                        if pin_name in OUTPUT_PINS:
                            for bit in bits:
                                out = design.find(bit)
                                depth[out] = depth.get(net, 0) + (0 if HOLD.search(load) else 1)
                                frontier.append(out)
                else:
                    ends.append(kind)
        if not ends:
            raise HoldError(f"{name} drives nothing")
        for end in ends:
            counts[end] += 1.0 / len(ends)

    # Where each chain starts: the driver of its first buffer's input
    starts = collections.Counter()
    inputs = ports - outputs
    for name in holds:
        net = design.find(cells[name][1]["A"][0])
        path, cell = drivers.get(net, (None, None))
        if path is not None and HOLD.search(path):
            continue
        if path is None:
            starts["input port" if net in inputs else "undriven"] += 1
        elif cell.startswith(MACROS):
            starts["SRAM output"] += 1
        elif cell.startswith(("SDF", "DFF")):
            starts["flop output"] += 1
        else:
            starts["logic"] += 1

    total = sum(counts.values())
    print(f"Hold buffers in {arguments.netlist}: {len(holds)}")
    print(f"{'Endpoint class':<22} {'Buffers':>8} {'Share':>7}")
    for end, count in counts.most_common():
        print(f"{end:<22} {count:>8.0f} {100.0 * count / total:>6.1f}%")
    print()
    print(f"{'Chain starts at':<22} {'Chains':>8}")
    for start, count in starts.most_common():
        print(f"{start:<22} {count:>8}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (HoldError, NetlistError, OSError) as error:
        print(f"hold_buffers: ERROR, {error}", file=sys.stderr)
        sys.exit(2)
