#!/usr/bin/env python3
# =============================================================================
# port_skew.py : clock insertion at the port registers, slow and fast
# =============================================================================

import argparse
import pathlib
import statistics
import sys

from sessions import ROOT, SessionError, side_by_side

CORNERS = ("slow", "fast")
PERIODS_PS = {"clk": 909.0, "hclk": 2500.0}


class SkewError(Exception):
    pass


def read_arrivals(path):
    rows = []
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise SkewError(f"cannot read {path}: {error}")
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            raise SkewError(f"{path}: line not understood: {line}")
        side, clock, register, arrival = fields
        try:
            rows.append((side, clock, register, float(arrival)))
        except ValueError:
            raise SkewError(f"{path}: arrival {arrival!r} of {register} is not a number")
    return rows


def spread(values):
    mean = statistics.fmean(values)
    return {
        "count": len(values),
        "min": min(values),
        "max": max(values),
        "mean": mean,
        "spread": max(values) - min(values),
        "from_mean": max(abs(value - mean) for value in values),
    }


def main():
    parser = argparse.ArgumentParser(description="Clock insertion at the registers behind and ahead of ports.")
    parser.add_argument("--def", dest="design", required=True, type=pathlib.Path, help="layout (DEF)")
    parser.add_argument("--spef", type=pathlib.Path, help="parasitics; estimated from the placement if absent")
    parser.add_argument("--views", type=pathlib.Path, default=ROOT / "build/views", help="SRAM views")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build/power/port_skew", help="report folder")
    arguments = parser.parse_args()

    for path in (arguments.design, arguments.spef):
        if path is not None and not path.is_file():
            raise SkewError(f"{path} not found")
    out = arguments.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    base = {"VLS_DEF": str(arguments.design.resolve()), "VLS_VIEWS": str(arguments.views.resolve()),
            "VLS_SKEW_DIR": str(out)}
    if arguments.spef is not None:
        base["VLS_SPEF"] = str(arguments.spef.resolve())
    for corner in CORNERS:
        (out / f"port_registers_{corner}.tsv").unlink(missing_ok=True)
    side_by_side(ROOT / "flow/port_skew.tcl",
                 [(out / f"{corner}.log", dict(base, VLS_CORNER=corner)) for corner in CORNERS])

    table = {}
    for corner in CORNERS:
        rows = read_arrivals(out / f"port_registers_{corner}.tsv")
        for clock in PERIODS_PS:
            picked = {side: [row[3] for row in rows if row[1] == clock and row[0] == side]
                      for side in ("input", "output")}
            picked["both"] = list({row[2]: row[3] for row in rows if row[1] == clock}.values())
            if not picked["both"]:
                raise SkewError(f"no port register on {clock} at the {corner} corner")
            for side, values in picked.items():
                if values:
                    table[(clock, corner, side)] = spread(values)
        strays = {row[1] for row in rows} - set(PERIODS_PS)
        if strays:
            raise SkewError(f"port registers on unexpected clocks: {', '.join(sorted(strays))}")

    lines = [
        "Clock insertion at the port registers of the vls block",
        "",
        f"Layout      {arguments.design}",
        f"Wires       {arguments.spef if arguments.spef else 'estimated from the placement'}",
        "Arrival     rising edge, propagated clocks, late at the slow corner and early at the fast one,",
        "            with the constraints' derates; registers reached from or reaching a data port",
        "            through logic alone (clock, reset and scan ports left out)",
        "",
        "Clock  Corner  Side    Registers  Min (ps)  Max (ps)  Mean (ps)  Spread (ps)  From mean (ps)  From mean (% of period)",
    ]
    for (clock, corner, side), figure in sorted(table.items(), key=lambda item: (
            list(PERIODS_PS).index(item[0][0]), CORNERS.index(item[0][1]), item[0][2])):
        lines.append(f"{clock:<6} {corner:<7} {side:<7} {figure['count']:>9}  {figure['min']:>8.1f}  "
                     f"{figure['max']:>8.1f}  {figure['mean']:>9.1f}  {figure['spread']:>11.1f}  "
                     f"{figure['from_mean']:>14.1f}  {100.0 * figure['from_mean'] / PERIODS_PS[clock]:>23.2f}")
    report = out / "port_skew.txt"
    report.write_text("\n".join(lines) + "\n")

    for (clock, corner, side), figure in table.items():
        if side == "both":
            print(f"FIGURE port_insertion_mean_{clock}_{corner}_ps {figure['mean']:.1f}")
            print(f"FIGURE port_insertion_spread_{clock}_{corner}_ps {figure['spread']:.1f}")
    worst = max((key for key in table if key[2] == "both"), key=lambda key: table[key]["from_mean"])
    print(f"port-skew: MEASURED, widest {worst[0]} at {worst[1]}: {table[worst]['spread']:.1f} ps spread, "
          f"{table[worst]['from_mean']:.1f} ps from the mean, see {report}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (SkewError, SessionError, OSError) as error:
        print(f"port-skew: ERROR, {error}", file=sys.stderr)
        sys.exit(2)
    except Exception as error:
        print(f"port-skew: ERROR, internal: {error!r}", file=sys.stderr)
        sys.exit(2)
