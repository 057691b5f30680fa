#!/usr/bin/env python3
# =============================================================================
# power_breakdown.py : cell power by unit and kind, register loads per line
# =============================================================================

import argparse
import collections
import concurrent.futures
import gzip
import json
import os
import pathlib
import re
import sys

from activity import ActivityError, MACROS, pin_states, net_aliases, read_activity, write_pin_activity
from netlist import NetlistError, read_netlist
from power_loads import (CLOCK_PERIOD_NS, LOADS, SCOPE, TICK_FS, TOPS, PowerError, annotation, bench_run,
                         check_activity, file_list, run)
from sessions import ROOT, SessionError, side_by_side

ANNOTATED_MIN_PCT = 95.0
UNACCOUNTED_MAX_PCT = 0.5
THREADS = 4

# Sub-blocks of the pair tracker that get a row of their own
TRACKER_BLOCKS = ("u_intake", "g_sub[0]", "g_sub[1]", "u_rsp", "u_encode", "u_conv")

TREE_SHARED = "clock tree, shared"
LOGIC_SHARED = "logic and repair, shared"
TOP_LEVEL = "top level"
PHYSICAL = "fill and tap"

CLOCK_PARTS = ("tree, free", "tree, behind a gate", "gates, free", "gates, behind a gate")
KINDS = ("tree", "gate", "sequential", "combinational", "leakage")
KIND_TITLES = ("Tree", "Gates", "Sequential", "Combinational", "Leakage")

# A data cell whose loads lead to several units goes to the largest unless
# that unit takes less than this share
MAJORITY = 0.5


class BreakdownError(Exception):
    pass


# -----------------------------------------------------------------------------
# Cell views
# -----------------------------------------------------------------------------

KIT_LIBRARIES = ("asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz", "asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
                 "asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz", "asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",
                 "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
GROUP = re.compile(r"\b(cell|pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{")


class CellView:
    def __init__(self, name):
        self.name = name
        self.outputs = set()
        self.clocks = set()
        self.functions = {}
        self.sequential = False
        self.clock_gate = False

    @property
    def buffer(self):
        return (len(self.outputs) == 1 and not self.sequential
                and self.functions.get(next(iter(self.outputs)), "").replace(" ", "") in ("A", "!A"))


def read_views(paths):
    """Pin directions, clock pins, functions and class of each cell."""
    views = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        try:
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            raise BreakdownError(f"cannot read {path}: {error}")
        cell = None
        matches = list(GROUP.finditer(text))
        for index, match in enumerate(matches):
            end = matches[index + 1].start() if index + 1 < len(matches) else len(text)
            body = text[match.end():end]
            if match.group(1) == "cell":
                cell = CellView(FLAVOUR.sub("", match.group(2)))
                views[cell.name] = cell
                cell.clock_gate = "clock_gating_integrated_cell" in body
                cell.sequential = re.search(r"\b(ff|latch|statetable)\s*\(", body) is not None
                continue
            if cell is None:
                continue
            direction = re.search(r"\bdirection\s*:\s*(\w+)", body)
            if direction is None:
                continue
            pin = match.group(2)
            if direction.group(1) == "output":
                cell.outputs.add(pin)
            if re.search(r"\bclock\s*:\s*true", body):
                cell.clocks.add(pin)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", body)
            cell.functions[pin] = function.group(1) if function else ""
            # Sequential groups follow the pins in some cells
            if re.search(r"\b(ff|latch|statetable)\s*\(", body):
                cell.sequential = True
    if not views:
        raise BreakdownError("no cell found in the views")
    return views


def kit_views(views_dir):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise BreakdownError("FLOW_HOME is not set")
    kit = pathlib.Path(flow_home) / "platforms/asap7/lib/NLDM"
    paths = [kit / name for name in KIT_LIBRARIES] + [views_dir / f"{macro}.lib" for macro in MACROS]
    missing = [str(path) for path in paths if not path.is_file()]
    if missing:
        raise BreakdownError(f"missing views: {', '.join(missing)}")
    return read_views(paths)


# -----------------------------------------------------------------------------
# Units
# -----------------------------------------------------------------------------

def named_unit(path):
    """Unit of a cell that synthesis named after its hierarchy, else None."""
    parts = path.split(".")
    if len(parts) < 2:
        return None
    if parts[0] == "u_tracker":
        return f"u_tracker.{parts[1]}" if parts[1] in TRACKER_BLOCKS and len(parts) > 2 else "u_tracker, rest"
    if parts[0].startswith("u_rst_"):
        return TOP_LEVEL
    return parts[0]


class Connectivity:
    """Cells with their input and output bit nets, and each net's loads."""

    def __init__(self, design, views):
        self.cells = []
        self.loads = collections.defaultdict(list)
        self.driver = {}
        unknown = set()
        for path, cell, pins in design.cells:
            view = views.get(FLAVOUR.sub("", cell))
            # A netlist written from a placed layout also lists its taps
            if view is None and not any(pins.values()):
                continue
            if view is None:
                unknown.add(cell)
                continue
            inputs, outputs = {}, {}
            for pin, bits in pins.items():
                roots = [design.find(bit) for bit in bits]
                (outputs if pin in view.outputs else inputs)[pin] = roots
            index = len(self.cells)
            self.cells.append((path, cell, view, inputs, outputs))
            for pin, roots in inputs.items():
                for root in roots:
                    self.loads[root].append((index, pin))
            for roots in outputs.values():
                for root in roots:
                    self.driver[root] = index
        if unknown:
            raise BreakdownError(f"cells without a view: {', '.join(sorted(unknown)[:5])}")

    def load_cells(self, index):
        found = []
        for roots in self.cells[index][4].values():
            for root in roots:
                found += self.loads.get(root, [])
        return found


def clock_network(connectivity, design, clock_ports):
    """Tree cells, gates and sinks reached from the clock ports, the sinks
    below each tree cell and gate, and the tree cells behind a gate."""
    tree, gates, sinks = set(), set(), set()
    below = {}
    roots = [design.find(bit) for port in clock_ports for bit in design.port_bits.get(port, [])]
    if not roots:
        raise BreakdownError(f"no clock port {', '.join(clock_ports)} in the netlist")

    parent = {}
    sink_parents = collections.defaultdict(set)
    behind_gate = set()
    stack = [(root, None) for root in roots]
    while stack:
        net, source = stack.pop()
        for index, pin in connectivity.loads.get(net, []):
            path, cell, view, inputs, outputs = connectivity.cells[index]
            if view.clock_gate and pin in view.clocks:
                gates.add(index)
            elif view.buffer:
                tree.add(index)
            elif pin in view.clocks:
                sinks.add(index)
                sink_parents[index].add(source)
                continue
            else:
                continue
            if index in parent:
                continue
            parent[index] = source
            if source is not None and (source in gates or source in behind_gate):
                behind_gate.add(index)
            for roots in outputs.values():
                stack += [(root, index) for root in roots]

    for index, sources in sink_parents.items():
        for node in sources:
            while node is not None:
                below.setdefault(node, set()).add(index)
                node = parent[node]
    return tree, gates, sinks, below, behind_gate


def assign_units(connectivity, tree, gates, below):
    cells = connectivity.cells
    units = [named_unit(path) for path, *_ in cells]

    # Tree cells and unnamed gates by the sinks they clock
    for index in tree | gates:
        if units[index] is not None:
            continue
        owners = {units[sink] for sink in below.get(index, ())}
        units[index] = owners.pop() if len(owners) == 1 and None not in owners else TREE_SHARED

    # Data cells by the units that their outputs lead to, depth first from
    # each cell; a loop through an unnamed latch adds nothing
    shares = {}
    visiting = set()
    for start in range(len(cells)):
        if units[start] is not None or start in shares:
            continue
        stack = [(start, False)]
        while stack:
            index, ready = stack.pop()
            if index in shares:
                continue
            loads = [load for load, _ in connectivity.load_cells(index)]
            if not ready:
                visiting.add(index)
                stack.append((index, True))
                stack += [(load, False) for load in loads
                          if units[load] is None and load not in shares and load not in visiting]
                continue
            visiting.discard(index)
            votes = collections.Counter()
            for load in loads:
                if units[load] is not None:
                    votes[units[load]] += 1
                else:
                    for unit, part in shares.get(load, {}).items():
                        votes[unit] += part
            total = sum(votes.values())
            shares[index] = {unit: count / total for unit, count in votes.items()} if total else {}

    for index, votes in shares.items():
        if votes:
            unit, part = max(votes.items(), key=lambda item: item[1])
            units[index] = unit if part >= MAJORITY else LOGIC_SHARED

    # Cells whose outputs reach no unit, such as output port buffers, take
    # the unit that drives them
    pending = [index for index in range(len(cells)) if units[index] is None]
    while pending:
        left = []
        for index in pending:
            votes = collections.Counter()
            for roots in cells[index][3].values():
                for root in roots:
                    driver = connectivity.driver.get(root)
                    if driver is not None and units[driver] not in (None, LOGIC_SHARED, TREE_SHARED):
                        votes[units[driver]] += 1
            if votes:
                units[index] = votes.most_common(1)[0][0]
            else:
                left.append(index)
        if len(left) == len(pending):
            break
        pending = left
    for index in pending:
        units[index] = TOP_LEVEL
    return units


# -----------------------------------------------------------------------------
# Power by unit and kind
# -----------------------------------------------------------------------------

def read_json(path):
    try:
        # Instance names keep the escapes of the bus brackets
        return json.loads(path.read_text().replace("\\[", "[").replace("\\]", "]"))
    except (OSError, ValueError) as error:
        raise BreakdownError(f"cannot read {path}: {error}")


def kind_of(view, index, tree):
    if view.clock_gate:
        return "gate"
    if view.sequential:
        return "sequential"
    if index in tree:
        return "tree"
    return "combinational"


def breakdown(folder, connectivity, units, tree, gates, behind_gate):
    """Power in mW by unit and kind, the standard-cell total of the report's
    own groups, and the clock network's dynamic power on the free clock and
    behind gates."""
    groups = read_json(folder / "power.json")
    try:
        total = sum(groups[name]["total"] for name in ("Sequential", "Combinational", "Clock")) * 1e3
        clock = groups["Clock"]["total"] * 1e3
    except (KeyError, TypeError) as error:
        raise BreakdownError(f"{folder}/power.json not understood: {error}")

    index_of = {path: index for index, (path, *_) in enumerate(connectivity.cells)}
    table = collections.defaultdict(lambda: dict.fromkeys(KINDS, 0.0))
    network = {key: [0, 0.0] for key in CLOCK_PARTS}
    seen = set()
    for entry in read_json(folder / "instances.json"):
        name = entry["name"].replace("\\", "")
        index = index_of.get(name)
        if index is None:
            raise BreakdownError(f"{folder}: instance {name} is not in the netlist")
        view = connectivity.cells[index][2]
        if connectivity.cells[index][1] in MACROS:
            continue
        seen.add(index)
        row = table[units[index]]
        dynamic = (entry["internal"] + entry["switching"]) * 1e3
        row[kind_of(view, index, tree)] += dynamic
        row["leakage"] += entry["leakage"] * 1e3
        if index in tree or index in gates:
            part = ("tree" if index in tree else "gates") + (", behind a gate" if index in behind_gate else ", free")
            network[part][0] += 1
            network[part][1] += dynamic
    missing = [connectivity.cells[index][0] for index in range(len(connectivity.cells))
               if index not in seen and connectivity.cells[index][1] not in MACROS]
    if missing:
        raise BreakdownError(f"{folder}: {len(missing)} cells without power, first {missing[0]}")

    # Fill and tap cells have no view and so no power
    physical = 0
    for line in (folder / "unviewed.txt").read_text().splitlines():
        fields = line.split()
        if len(fields) != 3 or not fields[2].isdigit():
            raise BreakdownError(f"{folder}/unviewed.txt: {line!r} not understood")
        if fields[1] not in ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL"):
            raise BreakdownError(f"{folder}: {fields[0]} ({fields[1]}) has no power view")
        physical += int(fields[2])
    table.setdefault(PHYSICAL, dict.fromkeys(KINDS, 0.0))
    return dict(table), total, clock, physical, network


# -----------------------------------------------------------------------------
# Register loads and lines
# -----------------------------------------------------------------------------

def register_loads(connectivity, units, design, activity):
    """Rising clock edges at the clock pins of the flops of each unit."""
    aliases = net_aliases(design, activity)
    edges = collections.Counter()
    flops = collections.Counter()
    for index, (path, cell, view, inputs, outputs) in enumerate(connectivity.cells):
        if not view.sequential or view.clock_gate or cell in MACROS:
            continue
        pins = [pin for pin in view.clocks if pin in inputs]
        if len(pins) != 1 or len(inputs[pins[0]]) != 1:
            raise BreakdownError(f"{path}: no single clock pin")
        states = pin_states(design, activity, inputs[pins[0]][0], aliases)
        if states is None:
            raise BreakdownError(f"{path}/{pins[0]} has no activity")
        edges[units[index]] += states[3] / 2.0
        flops[units[index]] += 1
    return edges, flops


TRACE = re.compile(r"^TRACE (\d+) (req|rsp|cmd[01])\s+tag (\w+)(?: (read|write) raw (\d))?")
ANCHOR = re.compile(r"^NOTE ([0-9.]+) ns cycle (\d+):", re.MULTILINE)


def lines_handled(log, window):
    """Responses in the window, pass-through and paired. A request is
    pass-through when a command with raw 0 carries its own tag, so a map
    error, which sends no command, counts as paired."""
    text = log.read_text()
    anchor = ANCHOR.search(text)
    if anchor is None:
        raise BreakdownError(f"{log}: no NOTE line to time the trace")
    anchor_ns, anchor_cycle = float(anchor.group(1)), int(anchor.group(2))
    start, end = window
    kinds = {}
    counts = collections.Counter()
    traced = 0
    for line in text.splitlines():
        match = TRACE.match(line)
        if match is None:
            continue
        traced += 1
        cycle, what, tag = int(match.group(1)), match.group(2), match.group(3)
        if what == "req":
            kinds[int(tag)] = "paired"
        elif what.startswith("cmd"):
            value = int(tag, 16)
            if match.group(5) == "0" and value < 64 and value in kinds:
                kinds[value] = "pass-through"
        else:
            kind = kinds.pop(int(tag), None)
            if kind is None:
                raise BreakdownError(f"{log}: response to tag {tag} without a request")
            if start <= anchor_ns + (cycle - anchor_cycle) * CLOCK_PERIOD_NS < end:
                counts[kind] += 1
    if traced == 0:
        raise BreakdownError(f"{log}: no trace lines; the run needs +trace")
    return counts


# -----------------------------------------------------------------------------
# Bench runs
# -----------------------------------------------------------------------------

def traced_window_run(listing, load, prefix, window, work):
    log = work / f"{load}_window.log"
    saif = work / f"{load}.saif"
    start, end = window
    status = run(["tools/activity.sh", str(listing), TOPS, str(log), str(saif), ".".join(SCOPE), str(start),
                  str(end), str(TICK_FS), "--", f"+test={load}", "+trace"], log.with_suffix(".call"))
    if status != 0:
        raise PowerError(f"the {load} window run wrote no activity, see {log.with_suffix('.call')}")
    if not re.search(rf"^FIGURE {prefix}_start_ns {start}$", log.read_text(), re.MULTILINE):
        raise PowerError(f"the {load} window run did not start its window at {start} ns, see {log}")
    return saif, log


def simulate(listing, load, prefix, work):
    window = bench_run(listing, load, prefix, work)
    saif, log = traced_window_run(listing, load, prefix, window, work)
    return window, saif, log


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def unit_order(found):
    lanes = sorted(unit for unit in found if unit.startswith(("u_dec[", "u_enc[")))
    first = ["u_map"] + [f"u_tracker.{block}" for block in TRACKER_BLOCKS] + ["u_tracker, rest", "u_hold_a",
                                                                              "u_hold_b"]
    last = ["u_csr", "u_ahb", "u_mbist"]
    ends = [TOP_LEVEL, LOGIC_SHARED, TREE_SHARED, PHYSICAL]
    others = sorted(set(found) - set(first) - set(lanes) - set(last) - set(ends))
    return [unit for unit in first + lanes + last + others + ends if unit in found]


def power_table(result, cells):
    table, total, clock, physical = result["table"], result["total"], result["clock"], result["physical"]
    lines = [f"{'Unit':<26} {'Cells':>7} " + " ".join(f"{title:>13}" for title in KIND_TITLES)
             + f" {'Total':>9} {'Share':>6}"]
    sums = dict.fromkeys(KINDS, 0.0)
    for unit in unit_order(table):
        row = table[unit]
        count = physical if unit == PHYSICAL else cells.get(unit, 0)
        row_total = sum(row.values())
        lines.append(f"{unit:<26} {count:>7} " + " ".join(f"{row[kind]:>13.3f}" for kind in KINDS)
                     + f" {row_total:>9.3f} {100.0 * row_total / total:>5.1f}%")
        for kind in KINDS:
            sums[kind] += row[kind]
    grouped = sum(sums.values())
    lines.append(f"{'Total':<26} {sum(cells.values()) + physical:>7} "
                 + " ".join(f"{sums[kind]:>13.3f}" for kind in KINDS) + f" {grouped:>9.3f} {100.0:>5.1f}%")
    lines.append(f"Report total {total:.3f} mW, grouped {grouped:.3f} mW, difference {grouped - total:+.4f} mW "
                 f"({100.0 * (grouped - total) / total:+.3f}%); clock group {clock:.3f} mW, "
                 f"tree and gates {sums['tree'] + sums['gate']:.3f} mW dynamic")
    return lines, grouped


# Rounding first keeps a figure of -0.04 from showing as -0.0
def figure(value, width, digits=1):
    return f"{'-':>{width}}" if value is None else f"{round(value, digits) + 0.0:>{width}.{digits}f}"


def load_table(loads, flops):
    idle = loads.get("idle")
    partial = loads.get("partial_load")
    full = loads.get("full_load")
    header = (f"{'Unit':<26} {'Flops':>6} {'Idle/cycle':>11} {'Partial/line':>13} {'Full/line':>10} "
              f"{'Pass-through':>13} {'Paired':>8}")
    lines = [header]
    rows = {}
    units = unit_order(flops)

    def per_line(entry, unit):
        return entry["edges"][unit] / entry["lines"] if entry and entry["lines"] else None

    def above_idle(entry, unit):
        floor = idle["edges"][unit] / idle["cycles"] if idle else 0.0
        return entry["edges"][unit] - floor * entry["cycles"] if entry else None

    for unit in units + ["Total"]:
        pick = units if unit == "Total" else [unit]
        row = {"flops": sum(flops[name] for name in pick)}
        if idle:
            row["idle_per_cycle"] = sum(idle["edges"][name] for name in pick) / idle["cycles"]
        for key, entry in (("partial_per_line", partial), ("full_per_line", full)):
            values = [per_line(entry, name) for name in pick]
            row[key] = None if None in values else sum(values)
        paired = pass_through = None
        if full and full["lines"]:
            paired = sum(above_idle(full, name) for name in pick) / full["lines"]
        if partial and paired is not None and partial["pass-through"]:
            pass_through = (sum(above_idle(partial, name) for name in pick)
                            - partial["paired"] * paired) / partial["pass-through"]
        row["paired_line"] = paired
        row["pass_through_line"] = pass_through
        rows[unit] = row
        lines.append(f"{unit:<26} {row['flops']:>6} {figure(row.get('idle_per_cycle'), 11, 2)} "
                     f"{figure(row['partial_per_line'], 13)} {figure(row['full_per_line'], 10)} "
                     f"{figure(pass_through, 13)} {figure(paired, 8)}")
    return lines, rows


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def pairs(items, option):
    given = {}
    for item in items:
        load, _, path = item.partition("=")
        if load not in dict(LOADS) or not path:
            raise BreakdownError(f"{option} {item}: expected LOAD=FILE with LOAD one of {', '.join(dict(LOADS))}")
        given[load] = pathlib.Path(path)
        if not given[load].is_file():
            raise BreakdownError(f"{path} not found")
    return given


def main():
    parser = argparse.ArgumentParser(description="Cell power by unit and kind, and register loads per line.")
    parser.add_argument("--def", dest="design", required=True, type=pathlib.Path, help="layout (DEF)")
    parser.add_argument("--netlist", type=pathlib.Path, help="netlist of that layout; written from it if absent")
    parser.add_argument("--spef", type=pathlib.Path, help="parasitics; estimated from the placement if absent")
    parser.add_argument("--views", type=pathlib.Path, default=ROOT / "build/views", help="SRAM power views")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build/power_breakdown", help="output folder")
    parser.add_argument("--threads", type=int, default=THREADS, help="threads of each load's session")
    parser.add_argument("--activity", action="append", default=[], metavar="LOAD=SAIF",
                        help="a load's activity, in place of its simulation")
    parser.add_argument("--trace", action="append", default=[], metavar="LOAD=LOG",
                        help="the traced window run that wrote that activity")
    arguments = parser.parse_args()

    for path in (arguments.design, arguments.netlist, arguments.spef):
        if path is not None and not path.is_file():
            raise BreakdownError(f"{path} not found")
    given = pairs(arguments.activity, "--activity")
    traces = pairs(arguments.trace, "--trace")
    for load in given:
        if load != "idle" and load not in traces:
            raise BreakdownError(f"--activity {load} needs --trace {load}=LOG for its lines")

    out = arguments.out.resolve()
    work = out / "work"
    work.mkdir(parents=True, exist_ok=True)
    settings = {"VLS_VIEWS": str(arguments.views.resolve()), "VLS_DEF": str(arguments.design.resolve()),
                "VLS_POWER_DIR": str(out), "VLS_BREAKDOWN_DIR": str(out), "VLS_THREADS": str(arguments.threads)}

    netlist = arguments.netlist
    if netlist is None:
        netlist = work / "layout.v"
        side_by_side(ROOT / "flow/power.tcl", [(work / "netlist.log", dict(settings, VLS_NETLIST_OUT=str(netlist)))])
    listing = file_list(netlist.resolve(), work)

    # Bench runs of the loads side by side
    with concurrent.futures.ThreadPoolExecutor(len(LOADS)) as pool:
        runs = {load: pool.submit(simulate, listing, load, prefix, work)
                for load, prefix in LOADS if load not in given}
        design = read_netlist(netlist)
        views = kit_views(arguments.views.resolve())
        connectivity = Connectivity(design, views)
        simulated = {load: future.result() for load, future in runs.items()}

    clock_ports = [clock["port"] for clock in json.loads((ROOT / "design.json").read_text())["clocks"]]
    tree, gates, sinks, below, behind_gate = clock_network(connectivity, design, clock_ports)
    units = assign_units(connectivity, tree, gates, below)
    cells = collections.Counter(unit for index, unit in enumerate(units)
                                if connectivity.cells[index][1] not in MACROS)
    flops_total = sum(1 for _, cell, view, *_ in connectivity.cells
                      if view.sequential and not view.clock_gate and cell not in MACROS)
    flops_clocked = sum(1 for index in sinks if connectivity.cells[index][1] not in MACROS)
    print(f"clock network: {len(tree)} tree cells, {len(gates)} gates, {flops_clocked} of {flops_total} flops "
          f"reached from {', '.join(clock_ports)}", flush=True)
    if flops_clocked != flops_total:
        raise BreakdownError(f"{flops_total - flops_clocked} flops are not reached from the clock ports")

    # Activity of each load, pin by pin, and its register loads
    jobs, loads = [], {}
    for load, prefix in LOADS:
        if load in given:
            saif, log = given[load], traces.get(load)
        else:
            window, saif, log = simulated[load]
        activity = read_activity(saif, SCOPE)
        if load in given:
            start = None
            if log is not None:
                match = re.search(rf"^FIGURE {prefix}_start_ns (\d+)$", log.read_text(), re.MULTILINE)
                if match is None:
                    raise BreakdownError(f"{log} gives no {prefix}_start_ns")
                start = int(match.group(1))
            window = None if start is None else (start, start + activity.duration_ns)
            check_activity(activity, load, None)
        else:
            check_activity(activity, load, window)
        edges, flops = register_loads(connectivity, units, design, activity)
        counts = lines_handled(log, window) if log is not None else collections.Counter()
        loads[load] = {"edges": edges, "cycles": activity.duration_ns / CLOCK_PERIOD_NS,
                       "lines": sum(counts.values()), "paired": counts["paired"],
                       "pass-through": counts["pass-through"], "window": window}
        pins = out / load / "activity.saif"
        pins.parent.mkdir(parents=True, exist_ok=True)
        written, missing = write_pin_activity(design, activity, pins, SCOPE)
        if written == 0:
            raise BreakdownError(f"{load}: no pin of the netlist has activity")
        jobs.append((work / f"breakdown_{load}.log", dict(settings, VLS_LOAD=load, VLS_ACTIVITY=str(pins))))
        print(f"{load}: {written} pins with activity, {len(missing)} without, {loads[load]['lines']} lines "
              f"({counts['paired']} paired) in {loads[load]['cycles']:.0f} cycles", flush=True)

    # Power of each instance, one session a load
    if arguments.spef is not None:
        for _, job in jobs:
            job["VLS_SPEF"] = str(arguments.spef.resolve())
    side_by_side(ROOT / "flow/power_breakdown.tcl", jobs)

    report = [
        "Standard-cell power by unit and kind, and register loads per line",
        "",
        f"Layout      {arguments.design}",
        f"Netlist     {netlist}",
        f"Wires       {arguments.spef if arguments.spef else 'estimated from the placement'}",
        "Corner      typical (TT, 0.7 V); SRAM macros left out",
        "",
        "Power in mW. Tree, gates, sequential and combinational are internal and switching power, leakage is",
        "that of all cells. A net's switching power belongs to its driver.",
    ]
    results, misses = {}, []
    for load, _ in LOADS:
        folder = out / load
        table, total, clock, physical, network = breakdown(folder, connectivity, units, tree, gates, behind_gate)
        annotated = annotation(folder / "annotation.txt")
        result = {"table": table, "total": total, "clock": clock, "physical": physical, "annotated": annotated,
                  "network": network}
        lines, grouped = power_table(result, cells)
        lines += ["", "Clock network      Cells  Dynamic (mW)"]
        lines += [f"{part:<20} {count:>5} {power:>13.3f}" for part, (count, power) in network.items()]
        difference = 100.0 * abs(grouped - total) / total
        window = loads[load]["window"]
        span = f"{window[0]}-{window[1]:.0f} ns" if window else "window not known"
        report += ["", f"{load}: {span}, {loads[load]['lines']} lines ({loads[load]['paired']} paired), "
                   f"{annotated:.2f}% of pins annotated", ""] + lines
        print(f"FIGURE {load}_cell_power_mw {total:.3f}")
        print(f"FIGURE {load}_unaccounted_pct {difference:.3f}")
        print(f"FIGURE {load}_annotated_pin_pct {annotated:.2f}")
        if difference > UNACCOUNTED_MAX_PCT:
            misses.append(f"{load}: the groups miss {difference:.2f}% of the total")
        if annotated < ANNOTATED_MIN_PCT:
            misses.append(f"{load}: only {annotated:.1f}% of pins annotated")
        results[load] = dict(result, grouped=grouped)

    lines, rows = load_table(loads, flops)
    report += ["", "Register loads: rising clock edges at flop clock pins, per cycle at idle and per line handled.",
               "Pass-through and paired: edges above the idle floor, per line, from the partial and full loads.", ""]
    report += lines
    (out / "breakdown.txt").write_text("\n".join(report) + "\n")
    (out / "breakdown.json").write_text(json.dumps({
        "power_mw": {load: {"total": result["total"], "grouped": result["grouped"], "clock": result["clock"],
                            "annotated_pct": result["annotated"], "units": result["table"],
                            "clock_network": result["network"]}
                     for load, result in results.items()},
        "cells": cells,
        "loads": loads,
        "register_loads": rows}, indent=1))

    if misses:
        print(f"power-breakdown: FAIL, {'; '.join(misses)}; see {out / 'breakdown.txt'}")
        return 1
    print(f"power-breakdown: PASS, every load accounted within {UNACCOUNTED_MAX_PCT}%, see {out / 'breakdown.txt'}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (BreakdownError, PowerError, ActivityError, NetlistError, SessionError, OSError) as error:
        print(f"power-breakdown: ERROR, {error}", file=sys.stderr)
        sys.exit(2)
    except Exception as error:
        print(f"power-breakdown: ERROR, internal: {error!r}", file=sys.stderr)
        sys.exit(2)
