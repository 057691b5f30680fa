#!/usr/bin/env python3
# =============================================================================
# ir_drop.py : static drop per rail at 1.25 times full-load power
# =============================================================================

import argparse
import csv
import json
import pathlib
import re
import subprocess
import sys

from sessions import ROOT, SessionError, side_by_side

NETS = ("VDD", "VSS")
SUPPLY_V = 0.7
LOAD_FACTOR = 1.25
LIMIT_PCT = 3.0

# Specified SRAM power
ENABLED_MW = 1.5
DISABLED_MW = 0.1
MACRO_TOLERANCE = 0.01
POWER_TOLERANCE = 0.02


class IrError(Exception):
    pass


def result(log, name):
    text = pathlib.Path(log).read_text()
    figures = {}
    for key, label in (("power_w", "Total power"), ("worst_v", "Worstcase IR drop"),
                       ("average_v", "Average IR drop")):
        match = re.search(rf"^{label}\s*:\s*([-0-9.eE+]+)\s*[WV]\s*$", text, re.MULTILINE)
        if match is None:
            raise IrError(f"{log} gives no '{label}' for {name}")
        figures[key] = float(match.group(1))
    match = re.search(r"^Bumps: (\d+) on", text, re.MULTILINE)
    if match is None:
        raise IrError(f"{log} gives no bump count")
    figures["bumps"] = int(match.group(1))
    return figures


def worst_instance(path, net):
    """Instance and place of the worst drop, from the analysis's voltages."""
    worst = None
    try:
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle):
                volts = float(row["Voltage"])
                drop = SUPPLY_V - volts if net == "VDD" else volts
                if worst is None or drop > worst[0]:
                    worst = (drop, row["Instance"], float(row["X location"]), float(row["Y location"]))
    except (OSError, KeyError, ValueError) as error:
        raise IrError(f"cannot read {path}: {error}")
    if worst is None:
        raise IrError(f"{path} lists no instance")
    return worst


def check_macros(path, duties):
    """Each SRAM at 0.1 mW plus 1.4 mW times its enable duty."""
    try:
        entries = {entry["name"]: entry["total"] * 1e3 for entry in json.loads(path.read_text())}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise IrError(f"cannot read {path}: {error}")
    rows = []
    for name, item in sorted(duties.items()):
        target = DISABLED_MW + (ENABLED_MW - DISABLED_MW) * item["duty"]
        measured = entries.get(name)
        if measured is None or abs(measured - target) > MACRO_TOLERANCE * target:
            raise IrError(f"{name} draws {measured} mW in the analysis, {target:.3f} mW intended")
        rows.append((name, item["cell"], item["duty"], measured))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Static drop per rail at 1.25 times full-load power.")
    parser.add_argument("--def", dest="design", required=True, type=pathlib.Path, help="layout (DEF)")
    parser.add_argument("--spef", type=pathlib.Path, help="parasitics; estimated from the placement if absent")
    parser.add_argument("--views", type=pathlib.Path, default=ROOT / "build/views", help="SRAM power views")
    parser.add_argument("--power", type=pathlib.Path, default=ROOT / "build/power",
                        help="folder of the power run, whose full-load activity is used")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build/power/ir", help="report folder")
    parser.add_argument("--sources", action="append", default=[], metavar="NET=FILE",
                        help="bump file of a net (x,y,size,volts a line, um), in place of the bump array")
    arguments = parser.parse_args()

    activity = arguments.power / "full_load/activity.saif"
    enables = arguments.power / "full_load/enables.json"
    for path in (arguments.design, arguments.spef, activity, enables):
        if path is not None and not path.is_file():
            raise IrError(f"{path} not found; the power run writes the full-load activity")
    sources = {}
    for item in arguments.sources:
        net, _, path = item.partition("=")
        if net not in NETS or not path:
            raise IrError(f"--sources {item}: expected NET=FILE with NET one of {', '.join(NETS)}")
        if not pathlib.Path(path).is_file():
            raise IrError(f"{path} not found")
        sources[net] = str(pathlib.Path(path).resolve())
    try:
        duties = json.loads(enables.read_text())
    except ValueError as error:
        raise IrError(f"cannot read {enables}: {error}")

    out = arguments.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    array = subprocess.run([sys.executable, str(ROOT / "scripts/bump_array.py"), "--def", str(arguments.design),
                            "--vsrc-dir", str(out / "bumps")], capture_output=True, text=True)
    if array.returncode != 0:
        raise IrError(f"bump array: {array.stderr.strip() or array.stdout.strip()}")
    for net in NETS:
        sources.setdefault(net, str(out / "bumps" / f"{net}.vsrc"))
    duty_file = out / "macro_duties.txt"
    duty_file.write_text("".join(f"{name} {item['duty']:.6f}\n" for name, item in sorted(duties.items())))
    base = {"VLS_DEF": str(arguments.design.resolve()), "VLS_VIEWS": str(arguments.views.resolve()),
            "VLS_ACTIVITY": str(activity.resolve()), "VLS_MACRO_DUTIES": str(duty_file),
            "VLS_IR_DIR": str(out)}
    if arguments.spef is not None:
        base["VLS_SPEF"] = str(arguments.spef.resolve())

    jobs = []
    for net in NETS:
        settings = dict(base, VLS_NET=net)
        settings["VLS_SOURCES"] = sources[net]
        jobs.append((out / f"{net}.log", settings))
    side_by_side(ROOT / "flow/ir.tcl", jobs)

    figures = {net: result(out / f"{net}.log", net) for net in NETS}
    macros = check_macros(out / "VDD_macros.json", duties)

    # The grid must carry the power run's cells and the SRAMs at their duty
    try:
        groups = json.loads((arguments.power / "full_load/power.json").read_text())
        cells_mw = sum(groups[name]["total"] for name in ("Sequential", "Combinational", "Clock")) * 1e3
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise IrError(f"cannot read the full-load power: {error}")
    expected_mw = cells_mw + sum(row[3] for row in macros)
    for net in NETS:
        carried = figures[net]["power_w"] * 1e3
        if abs(carried - expected_mw) > POWER_TOLERANCE * expected_mw:
            raise IrError(f"the {net} grid carries {carried:.2f} mW, the full load draws {expected_mw:.2f} mW")
    for net in NETS:
        figures[net]["pct"] = 100.0 * LOAD_FACTOR * figures[net]["worst_v"] / SUPPLY_V
        figures[net]["worst"] = worst_instance(out / f"{net}.voltage.csv", net)

    lines = [
        "Static IR drop of the vls block at 1.25 times full-load power (estimate)",
        "",
        f"Layout      {arguments.design}",
        f"Wires       {arguments.spef if arguments.spef else 'estimated from the placement'}",
        f"Activity    {activity}",
        "Corner      typical (TT, 0.7 V); M8 and M9 at the extraction rules' resistance",
        "Bumps       one array at a 50 um pitch, VDD and VSS alternating in both directions,",
        "            16 um pads, each on an M9 strap of its own rail (scripts/bump_array.py)",
        "",
        "The drop is solved at full-load power and scaled by 1.25, as the static grid is linear.",
        "",
        "Rail  Bumps  Power (mW)  Worst at 1.0 (mV)  Average at 1.0 (mV)  Worst at 1.25 (%)  Limit (%)",
    ]
    for net in NETS:
        figure = figures[net]
        lines.append(f"{net:<5} {figure['bumps']:>5}  {figure['power_w'] * 1e3:>10.3f}  {figure['worst_v'] * 1e3:>17.3f}"
                     f"  {figure['average_v'] * 1e3:>19.3f}  {figure['pct']:>17.3f}  {LIMIT_PCT:>9.1f}")
    lines += ["", "Rail  Worst instance at 1.0, place (um)"]
    for net in NETS:
        drop, name, x, y = figures[net]["worst"]
        lines.append(f"{net:<5} {name} at {x:.1f}, {y:.1f} ({drop * 1e3:.1f} mV)")
    lines += ["", "SRAM power in the analysis (1.5 mW enabled, 0.1 mW disabled, at the full-load enable duty)",
              "Instance                         Cell                  Duty   Power (mW)"]
    for name, cell, duty, measured in macros:
        lines.append(f"{name:<32} {cell:<21} {duty:>5.3f}  {measured:>10.3f}")
    report = out / "ir.txt"
    report.write_text("\n".join(lines) + "\n")

    worst = max(NETS, key=lambda net: figures[net]["pct"])
    for net in NETS:
        print(f"FIGURE ir_drop_{net.lower()}_pct {figures[net]['pct']:.3f}")
    print(f"FIGURE ir_drop_at_sram_power_pct {figures[worst]['pct']:.3f}")
    summary = (f"worst {worst} {figures[worst]['pct']:.2f}% of {SUPPLY_V} V at {LOAD_FACTOR} times full load "
               f"(limit {LIMIT_PCT}%), estimate, see {report}")
    if figures[worst]["pct"] > LIMIT_PCT:
        print(f"ir: FAIL, {summary}")
        return 1
    print(f"ir: PASS, {summary}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (IrError, SessionError, OSError) as error:
        print(f"ir: ERROR, {error}", file=sys.stderr)
        sys.exit(2)
    except Exception as error:
        print(f"ir: ERROR, internal: {error!r}", file=sys.stderr)
        sys.exit(2)
