#!/usr/bin/env python3
# =============================================================================
# power_loads.py : standard-cell power at full, partial and idle load
# =============================================================================

import argparse
import json
import os
import pathlib
import re
import subprocess
import sys

from activity import (ActivityError, clock_check, macro_duties, read_activity,
                      write_pin_activity)
from netlist import NetlistError, read_netlist
from sessions import ROOT, SessionError, side_by_side

# Bench runs and the prefix of their window figures
LOADS = (("full_load", "load"), ("partial_load", "partial"), ("idle", "idle"))
RATIO_LIMITS_PCT = {"idle": 15.0, "partial_load": 35.0}
ANNOTATED_MIN_PCT = 95.0

# Reads of unwritten SRAM words are unknown in the macro models and carry
# into the data path; beyond this share of net time the activity is suspect
UNKNOWN_MAX_PCT = 1.0

CLOCK = "clk"
CLOCK_PERIOD_NS = 0.909
SCOPE = ("vls_tb", "dut")

# The bench's finest time precision (vls_tb.sv), in which the simulator
# counts the window; a wrong value shows as a window of the wrong length
TICK_FS = 100

KIT_CELLS = "platforms/asap7/verilog/stdcell"
FLAVOURS = ("L", "SL")
RUN_TIMEOUT_S = 3600


class PowerError(Exception):
    pass


def run(command, log, environment=None, timeout=RUN_TIMEOUT_S):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT,
                                    env=environment, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise PowerError(f"{command[0]} timed out after {timeout} s, see {log}")
    return result.returncode


# -----------------------------------------------------------------------------
# Bench on the netlist
# -----------------------------------------------------------------------------

TOPS = "vls_tb"


def file_list(netlist, work):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise PowerError("FLOW_HOME is not set")
    cells = pathlib.Path(flow_home) / KIT_CELLS
    models = sorted(cells.glob("asap7sc7p5t_*.v")) + [cells / "empty.v"]
    if len(models) < 2 or not all(model.is_file() for model in models):
        raise PowerError(f"no cell models in {cells}")

    bench = []
    for line in (ROOT / "tb/vls_tb.f").read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        if line.endswith("_pkg.sv") or line.startswith(("model/", "tb/", "sim/fake")):
            bench.append(str(ROOT / line))

    # The kit has RVT models only; LVT and SLVT cells behave alike
    copies = []
    for flavour in FLAVOURS:
        for model in models:
            text = re.sub(r"(module\s+\w+_ASAP7_75t_)R\b", rf"\g<1>{flavour}", model.read_text())
            copy = work / f"{model.stem}_{flavour}.v"
            copy.write_text(text)
            copies.append(str(copy))

    packages = [path for path in bench if path.endswith("_pkg.sv") and "/rtl/" in path]
    others = [path for path in bench if path not in packages]
    files = packages + [str(netlist)] + [str(model) for model in models] + copies + others
    listing = work / "files.f"
    listing.write_text("\n".join(files) + "\n")
    return listing


def bench_run(listing, load, prefix, work):
    log = work / f"{load}.log"
    status = run(["tools/activity.sh", str(listing), TOPS, str(log), "--", f"+test={load}"],
                 log.with_suffix(".call"))
    text = log.read_text() if log.is_file() else ""
    lines = [line for line in text.splitlines() if line.strip()]
    if status != 0 or not lines or lines[-1] != "BENCH PASS":
        failures = [line for line in lines if line.startswith(("CHECK FAILED", "BENCH FAIL"))][:5]
        raise PowerError(f"the netlist fails the bench's {load} run (exit {status}), see {log}: "
                         + " | ".join(failures))
    window = []
    for edge in ("start", "end"):
        match = re.search(rf"^FIGURE {prefix}_{edge}_ns (\d+)$", text, re.MULTILINE)
        if match is None:
            raise PowerError(f"the {load} run prints no {prefix}_{edge}_ns, see {log}")
        window.append(int(match.group(1)))
    return window


def window_run(listing, load, prefix, window, work):
    log = work / f"{load}_window.log"
    saif = work / f"{load}.saif"
    start, end = window
    status = run(["tools/activity.sh", str(listing), TOPS, str(log), str(saif), ".".join(SCOPE),
                  str(start), str(end), str(TICK_FS), "--", f"+test={load}"], log.with_suffix(".call"))
    if status != 0:
        raise PowerError(f"the {load} window run wrote no activity, see {log.with_suffix('.call')}")
    if not re.search(rf"^FIGURE {prefix}_start_ns {start}$", log.read_text(), re.MULTILINE):
        raise PowerError(f"the {load} window run did not start its window at {start} ns, see {log}")
    return saif


# -----------------------------------------------------------------------------
# Activity
# -----------------------------------------------------------------------------

def check_activity(activity, load, window):
    # The window's figures are whole nanoseconds, and the activity ends at the
    # last event before the window's end
    if window is not None:
        length = window[1] - window[0]
        if abs(activity.duration_ns - length) > CLOCK_PERIOD_NS:
            raise PowerError(f"{load}: activity spans {activity.duration_ns:.4f} ns, the window {length} ns")
    try:
        clock_check(activity, CLOCK, CLOCK_PERIOD_NS)
    except ActivityError as error:
        raise PowerError(f"{load}: {error}")
    unknown = 100.0 * activity.x_share()
    if unknown > UNKNOWN_MAX_PCT:
        raise PowerError(f"{load}: nets are unknown for {unknown:.2f}% of the window")
    return unknown


# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

def read_json(path):
    try:
        return json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise PowerError(f"cannot read {path}: {error}")


def annotation(path):
    counts = {}
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"\s*(\w+)\s+(\d+)\s*", line)
        if match:
            counts[match.group(1)] = int(match.group(2))
    if "saif" not in counts:
        raise PowerError(f"{path} gives no SAIF count")
    return 100.0 * counts["saif"] / sum(counts.values())


def load_figures(folder):
    groups = read_json(folder / "power.json")
    macros = read_json(folder / "macros.json")
    try:
        cells = {name: groups[name]["total"] * 1e3 for name in ("Sequential", "Combinational", "Clock")}
        figures = {
            "cells_mw": sum(cells.values()),
            "macro_mw": groups["Macro"]["total"] * 1e3,
            "pad_mw": groups["Pad"]["total"] * 1e3,
            "total_mw": groups["Total"]["total"] * 1e3,
            "macros": {entry["name"]: entry["total"] * 1e3 for entry in macros},
        }
        figures.update({f"{name.lower()}_mw": value for name, value in cells.items()})
        figures["leakage_mw"] = sum(groups[name]["leakage"] for name in cells) * 1e3
    except (KeyError, TypeError) as error:
        raise PowerError(f"{folder}/power.json not understood: {error}")
    if abs(figures["cells_mw"] + figures["macro_mw"] + figures["pad_mw"] - figures["total_mw"]) \
            > 0.01 * figures["total_mw"]:
        raise PowerError(f"{folder}: the groups do not add up to the total")
    if abs(sum(figures["macros"].values()) - figures["macro_mw"]) > 0.01 * max(figures["macro_mw"], 1e-6):
        raise PowerError(f"{folder}: the macros do not add up to the macro group")
    figures["annotated_pct"] = annotation(folder / "annotation.txt")
    return figures


def write_report(path, figures, windows, unknowns, ratios, duties, design_file, spef, netlist):
    lines = [
        "Standard-cell power of the vls block at three loads",
        "",
        f"Layout      {design_file}",
        f"Netlist     {netlist}",
        f"Wires       {spef if spef else 'estimated from the placement'}",
        "Corner      typical (TT, 0.7 V), SRAMs by the views with the specified power",
        "",
        "Load            Window (ns)     Cells (mW)  Sequential  Combinational  Clock   Leakage  SRAMs (mW)  Annotated  Unknown",
    ]
    for load, _ in LOADS:
        figure = figures[load]
        window = windows.get(load)
        span = f"{window[0]}-{window[1]}" if window else "given"
        lines.append(f"{load:<15} {span:<15} {figure['cells_mw']:>10.3f}  {figure['sequential_mw']:>10.3f}  "
                     f"{figure['combinational_mw']:>13.3f}  {figure['clock_mw']:>5.3f}  {figure['leakage_mw']:>7.3f}  "
                     f"{figure['macro_mw']:>10.3f}  {figure['annotated_pct']:>8.2f}%  {unknowns[load]:>6.3f}%")
    lines += ["", "Ratio to full load       Measured   Limit"]
    for load, limit in RATIO_LIMITS_PCT.items():
        lines.append(f"{load:<24} {ratios[load]:>7.2f}%   {limit:.0f}%")
    lines += ["", "SRAM power at full load (estimate: the specified 1.5 mW enabled, 0.1 mW disabled)",
              "Instance                         Cell                  Enable duty  View (mW)  From duty (mW)"]
    full = figures["full_load"]["macros"]
    for name, (cell, duty) in sorted(duties.items()):
        lines.append(f"{name:<32} {cell:<21} {duty:>11.3f}  {full.get(name, float('nan')):>9.3f}  "
                     f"{0.1 + 1.4 * duty:>14.3f}")
    path.write_text("\n".join(lines) + "\n")


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of the three bench loads.")
    parser.add_argument("--def", dest="design", required=True, type=pathlib.Path, help="layout (DEF)")
    parser.add_argument("--netlist", type=pathlib.Path, help="netlist of that layout; written from it if absent")
    parser.add_argument("--spef", type=pathlib.Path, help="parasitics; estimated from the placement if absent")
    parser.add_argument("--views", type=pathlib.Path, default=ROOT / "build/views", help="SRAM power views")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build/power", help="work and report folder")
    parser.add_argument("--activity", action="append", default=[], metavar="LOAD=SAIF",
                        help="a load's activity, in place of its simulation")
    arguments = parser.parse_args()

    for path in (arguments.design, arguments.netlist, arguments.spef):
        if path is not None and not path.is_file():
            raise PowerError(f"{path} not found")
    given = {}
    for item in arguments.activity:
        load, _, saif = item.partition("=")
        if load not in dict(LOADS) or not saif:
            raise PowerError(f"--activity {item}: expected LOAD=SAIF with LOAD one of {', '.join(dict(LOADS))}")
        given[load] = pathlib.Path(saif)
        if not given[load].is_file():
            raise PowerError(f"{saif} not found")

    out = arguments.out.resolve()
    work = out / "work"
    work.mkdir(parents=True, exist_ok=True)
    settings = {"VLS_VIEWS": str(arguments.views.resolve()), "VLS_DEF": str(arguments.design.resolve()),
                "VLS_POWER_DIR": str(out)}

    netlist = arguments.netlist
    if netlist is None:
        netlist = work / "layout.v"
        side_by_side(ROOT / "flow/power.tcl", [(work / "netlist.log", dict(settings, VLS_NETLIST_OUT=str(netlist)))])
    design = read_netlist(netlist)

    # Activity of each load in its window
    listing = file_list(netlist.resolve(), work)
    windows, unknowns, activities = {}, {}, []
    duties = None
    for load, prefix in LOADS:
        if load in given:
            saif = given[load]
        else:
            windows[load] = bench_run(listing, load, prefix, work)
            saif = window_run(listing, load, prefix, windows[load], work)
        activity = read_activity(saif, SCOPE)
        unknowns[load] = check_activity(activity, load, windows.get(load))
        pins = out / load / "activity.saif"
        pins.parent.mkdir(parents=True, exist_ok=True)
        written, missing = write_pin_activity(design, activity, pins, SCOPE)
        if written == 0:
            raise PowerError(f"{load}: no pin of the netlist has activity")
        if load == "full_load":
            duties = macro_duties(design, activity)
            (out / load / "enables.json").write_text(
                json.dumps({name: {"cell": cell, "duty": duty} for name, (cell, duty) in duties.items()}, indent=1))
        activities.append((load, pins))
        print(f"{load}: {written} pins with activity, {len(missing)} without", flush=True)

    # Power of each load
    if arguments.spef is not None:
        settings["VLS_SPEF"] = str(arguments.spef.resolve())
    side_by_side(ROOT / "flow/power.tcl",
                 [(work / f"power_{load}.log", dict(settings, VLS_LOAD=load, VLS_ACTIVITY=str(pins)))
                  for load, pins in activities])
    figures = {load: load_figures(out / load) for load, _ in LOADS}

    full = figures["full_load"]["cells_mw"]
    if full <= 0:
        raise PowerError("full-load cell power is not positive")
    ratios = {load: 100.0 * figures[load]["cells_mw"] / full for load in RATIO_LIMITS_PCT}
    annotated = min(figure["annotated_pct"] for figure in figures.values())
    report = out / "power.txt"
    write_report(report, figures, windows, unknowns, ratios, duties, arguments.design, arguments.spef, netlist)

    print(f"FIGURE full_load_cell_power_mw {full:.3f}")
    print(f"FIGURE partial_load_cell_power_mw {figures['partial_load']['cells_mw']:.3f}")
    print(f"FIGURE idle_cell_power_mw {figures['idle']['cells_mw']:.3f}")
    print(f"FIGURE idle_power_ratio_pct {ratios['idle']:.2f}")
    print(f"FIGURE partial_power_ratio_pct {ratios['partial_load']:.2f}")
    print(f"FIGURE annotated_pin_pct {annotated:.2f}")

    misses = [f"{load} {ratios[load]:.1f}% over {limit:.0f}%" for load, limit in RATIO_LIMITS_PCT.items()
              if ratios[load] > limit]
    if annotated < ANNOTATED_MIN_PCT:
        misses.append(f"only {annotated:.1f}% of pins annotated")
    summary = (f"idle {ratios['idle']:.1f}% and partial {ratios['partial_load']:.1f}% of full load "
               f"({full:.2f} mW), {annotated:.1f}% annotated, see {report}")
    if misses:
        print(f"power: FAIL, {'; '.join(misses)}; {summary}")
        return 1
    print(f"power: PASS, {summary}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (PowerError, ActivityError, NetlistError, SessionError, OSError) as error:
        print(f"power: ERROR, {error}", file=sys.stderr)
        sys.exit(2)
    except Exception as error:
        print(f"power: ERROR, internal: {error!r}", file=sys.stderr)
        sys.exit(2)
