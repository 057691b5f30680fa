#!/usr/bin/env python3
# =============================================================================
# scan_chains.py : scan chains of a netlist, walked port to port
# =============================================================================
"""Walks each chain from scan_in[k] through the SI and QN pins to scan_out[k].

Usage: scan_chains.py NETLIST TABLE [--report SCAN_CHAINS_TXT] [--listing FILE]
                      [--probes FILE [--scope PATH]]

TABLE is read by the scan shift testbench. Its first line is the chain count,
then one line for each chain: chain, flops, inversions on the path, clock
domain (0 for clk, 1 for hclk) and 1 where the walk found no fault in it. The
flops count is 0 where the walk failed.
Exits 1 with the faults listed when a chain cannot be walked, a scan flop is on
no chain, or a chain differs from the stitching report, and 2 when the netlist
cannot be read. The table is written in every case but the last.
"""

import argparse
import re
import sys

from netlist import NetlistError, read_netlist

SCAN_FLOP = re.compile(r"SDF\w*_ASAP7_75t_(R|L|SL)")
GATE = re.compile(r"ICGx\w*_ASAP7_75t_(R|L|SL)")
BUFFER = re.compile(r"(BUFx\w+|HB\d\w*)_ASAP7_75t_(R|L|SL)")
INVERTER = re.compile(r"(INVx\w+|CKINVDCx\w+)_ASAP7_75t_(R|L|SL)")
DOMAINS = {"clk": 0, "hclk": 1}
NAMES = {number: name for name, number in DOMAINS.items()}
SEARCH_LIMIT = 64


# -----------------------------------------------------------------------------
# Connectivity
# -----------------------------------------------------------------------------

class Chains:
    def __init__(self, design):
        self.design = design
        self.flops = []
        self.loads = {}
        self.drivers = {}
        for index, cell in enumerate(design.cells):
            name = cell[1]
            # An open pin joins nothing, and the walk reports the chain it cuts
            if SCAN_FLOP.fullmatch(name):
                self.flops.append(index)
                self.loads.setdefault(self.net(cell, "SI"), []).append(("flop", index))
            elif BUFFER.fullmatch(name) or INVERTER.fullmatch(name):
                kind = "buffer" if BUFFER.fullmatch(name) else "inverter"
                self.loads.setdefault(self.net(cell, "A"), []).append((kind, index))
                self.drivers[self.net(cell, "Y")] = (kind, index)
            elif GATE.fullmatch(name):
                self.drivers[self.net(cell, "GCLK")] = ("gate", index)
        self.loads.pop(None, None)
        self.drivers.pop(None, None)

        self.scan_in = self.port("scan_in")
        self.scan_out = self.port("scan_out")
        if len(self.scan_in) != len(self.scan_out):
            raise NetlistError(f"{len(self.scan_in)} scan inputs but {len(self.scan_out)} scan outputs")
        self.out_at = {}
        for chain, net in enumerate(self.scan_out):
            self.out_at.setdefault(net, []).append(chain)
        self.ports = {self.design.find(bits[0]): name
                      for name, bits in design.port_bits.items() if len(bits) == 1}

    def net(self, cell, pin):
        """The pin's net, or None where the pin is open."""
        bits = cell[2].get(pin)
        if not bits:
            return None
        if len(bits) != 1:
            raise NetlistError(f"{cell[0]} ({cell[1]}): pin {pin} has {len(bits)} bits")
        return self.design.find(bits[0])

    def port(self, name):
        bits = self.design.port_bits.get(name)
        if not bits:
            raise NetlistError(f"the netlist has no port {name}")
        return [self.design.find(bit) for bit in reversed(bits)]

    def following(self, net):
        """Scan flops and scan outputs that a net reaches through buffers and
        inverters, each with the inverters on its way."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for chain in self.out_at.get(net, []):
                found.append(("port", chain, inversions))
            for kind, index in self.loads.get(net, []):
                if kind == "flop":
                    found.append(("flop", index, inversions))
                else:
                    output = self.net(self.design.cells[index], "Y")
                    pending.append((output, inversions + (kind == "inverter")))
        return found

    def clock_port(self, index):
        net = self.net(self.design.cells[index], "CLK")
        for _ in range(SEARCH_LIMIT):
            if net is None:
                return None
            if net in self.ports:
                return self.ports[net]
            kind, driver = self.drivers.get(net, (None, None))
            if kind is None:
                return None
            net = self.net(self.design.cells[driver], "CLK" if kind == "gate" else "A")
        return None

    def domain(self, flops):
        roots = {self.clock_port(index) for index in flops}
        if len(roots) != 1 or next(iter(roots)) not in DOMAINS:
            return None, ", ".join(sorted(str(root) for root in roots))
        return DOMAINS[next(iter(roots))], None

    def walk(self, chain, taken, faults):
        """One chain in shift order. Where the walk fails the chain holds no
        flops, and its domain is that of the flops passed, if they share one."""
        result = Chain()
        net = self.scan_in[chain]
        fault = None
        while fault is None:
            found = self.following(net)
            where = "scan_in[%d]" % chain if not result.flops else self.design.cells[result.flops[-1]][0]
            if not found:
                fault = f"the chain ends after {where} ({len(result.flops)} flops)"
                break
            if len(found) > 1:
                fault = f"{where} feeds {len(found)} scan inputs or outputs"
                break
            kind, target, steps = found[0]
            result.inversions += steps
            if kind == "port":
                if target != chain:
                    fault = f"the chain reaches scan_out[{target}] after {len(result.flops)} flops"
                elif not result.flops:
                    fault = f"scan_in[{chain}] reaches scan_out[{chain}] through no flop"
                break
            if target in taken:
                fault = f"{self.design.cells[target][0]} is already on chain {taken[target]}"
                break
            taken[target] = chain
            result.inversions += 1
            result.flops.append(target)
            result.flop_inversions.append(result.inversions)
            net = self.net(self.design.cells[target], "QN")

        result.domain, roots = self.domain(result.flops) if result.flops else (None, None)
        if fault is None and result.domain is None:
            fault = f"its flops are clocked from {roots}, not from clk or hclk alone"
        if fault is not None:
            faults.append(f"chain {chain}: {fault}")
            result.flops = []
            result.flop_inversions = []
            result.inversions = 0
            result.clean = False
        return result


class Chain:
    def __init__(self):
        self.flops = []
        self.flop_inversions = []
        self.inversions = 0
        self.domain = None
        self.clean = True


# -----------------------------------------------------------------------------
# Stitching report
# -----------------------------------------------------------------------------

def read_report(path):
    stitched = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            match = re.fullmatch(r"\s*(\d+)\s+(clk|hclk)\s+(\d+)(\s+\d+)?\s*", line)
            if match is None:
                raise NetlistError(f"{path} line {number} not understood: {line.strip()}")
            stitched[int(match.group(1))] = (DOMAINS[match.group(2)], int(match.group(3)))
    if not stitched:
        raise NetlistError(f"{path} lists no chain")
    return stitched


# -----------------------------------------------------------------------------
# Probes
# -----------------------------------------------------------------------------

def escaped(path):
    return ".".join("\\" + part + " " for part in path.split("/"))


def write_probes(path, scope, netlist, design, results):
    """A module that records the QN of every flop, in chain order, with its
    chain, its place and the inversions from scan_in up to its output."""
    with open(path, "w") as handle:
        handle.write(f"// Written by scan_chains.py from {netlist}\n\n")
        handle.write("module vls_scan_flops;\n\n")
        handle.write("  int   chain [$];\n  int   position [$];\n  int   inversions [$];\n  logic state [$];\n\n")
        handle.write("  function automatic void take(int number, int place, int inverted, logic value);\n")
        handle.write("    chain.push_back(number);\n    position.push_back(place);\n")
        handle.write("    inversions.push_back(inverted);\n    state.push_back(value);\n  endfunction\n\n")
        handle.write("  function automatic void sample();\n")
        handle.write("    chain.delete();\n    position.delete();\n    inversions.delete();\n    state.delete();\n")
        for number, chain in enumerate(results):
            for position, (index, inversions) in enumerate(zip(chain.flops, chain.flop_inversions), 1):
                probe = f"{scope}.{escaped(design.cells[index][0])}.QN"
                handle.write(f"    take({number}, {position}, {inversions}, {probe});\n")
        handle.write("  endfunction\n\nendmodule\n")


def main():
    parser = argparse.ArgumentParser(description="Scan chains of a netlist, walked from port to port.")
    parser.add_argument("netlist", help="gate-level Verilog")
    parser.add_argument("table", help="table written for the scan shift testbench")
    parser.add_argument("--report", help="stitching report that the chains must match")
    parser.add_argument("--listing", help="every chain's flops in shift order")
    parser.add_argument("--probes", help="testbench module that samples every chain's flops")
    parser.add_argument("--scope", default="vls_scan_tb.dut", help="path of the block in the testbench")
    arguments = parser.parse_args()

    stitched = read_report(arguments.report) if arguments.report else None
    chains = Chains(read_netlist(arguments.netlist))

    faults = []
    taken = {}
    results = []
    for chain in range(len(chains.scan_in)):
        results.append(chains.walk(chain, taken, faults))

    missing = [index for index in chains.flops if index not in taken]
    if missing:
        faults.append(f"{len(missing)} scan flops are on no chain, such as {chains.design.cells[missing[0]][0]}")

    if stitched is not None:
        if sorted(stitched) != list(range(len(results))):
            faults.append(f"the report lists chains {sorted(stitched)}, the netlist has {len(results)}")
        for number, chain in enumerate(results):
            if chain.clean and number in stitched and stitched[number] != (chain.domain, len(chain.flops)):
                want_domain, want_length = stitched[number]
                faults.append(f"chain {number}: {len(chain.flops)} flops on {NAMES[chain.domain]}, the report "
                              f"has {want_length} on {NAMES[want_domain]}")
                chain.clean = False

    with open(arguments.table, "w") as handle:
        handle.write(f"{len(results)}\n")
        for number, chain in enumerate(results):
            handle.write(f"{number} {len(chain.flops)} {chain.inversions} {chain.domain or 0} {int(chain.clean)}\n")

    if arguments.listing:
        with open(arguments.listing, "w") as handle:
            for number, chain in enumerate(results):
                for position, (index, inversions) in enumerate(zip(chain.flops, chain.flop_inversions), 1):
                    handle.write(f"{number} {position} {inversions} {chains.design.cells[index][0]}\n")

    if arguments.probes:
        write_probes(arguments.probes, arguments.scope, arguments.netlist, chains.design, results)

    walked = [len(chain.flops) for chain in results if chain.flops]
    print(f"{len(chains.flops)} scan flops, {len(walked)} of {len(results)} chains walked, "
          f"longest {max(walked, default=0)} flops")
    for fault in faults:
        print(f"FAULT {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError, RecursionError) as error:
        print(f"scan_chains.py: {error}", file=sys.stderr)
        sys.exit(2)
    except Exception as error:
        print(f"scan_chains.py: internal error: {error!r}", file=sys.stderr)
        sys.exit(2)
