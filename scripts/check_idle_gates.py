#!/usr/bin/env python3
# =============================================================================
# check_idle_gates.py : clock edges of every gate while idle
# =============================================================================

import argparse
import os
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent

BENCH_FILES = ROOT / "tb/vls_tb.f"
MONITOR = ROOT / "tb/idle/vls_gate_edges.sv"
BENCH_TOP = "vls_tb"
DUT_PREFIX = "vls_tb.dut."
MONITOR_SUFFIX = ".u_gate_edges"
RTL_TOP = "vls"
GATE_MODULE = "vls_clock_gate"
RUN_TIMEOUT_S = 300

WINDOW = re.compile(r"^FIGURE idle_(start|end)_ns (\S+)$", re.MULTILINE)
VERDICT = re.compile(r"^BENCH (PASS|FAIL).*$", re.MULTILINE)
GATE_LINE = re.compile(r"^GATE_EDGES (\S+) from (\d+) to (\d+) ns: (\d+) edges, (\d+) in the run$")


class IdleError(Exception):
    pass


# -----------------------------------------------------------------------------
# Gates that the RTL instantiates
# -----------------------------------------------------------------------------

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    return re.sub(r"//[^\n]*", "", text)


def skip_parentheses(text, position):
    depth = 0
    for index in range(position, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    raise IdleError("unbalanced parentheses in a parameter list")


def block_end(body, position):
    depth = 1
    for match in re.finditer(r"\b(begin|end)\b", body[position:]):
        depth += 1 if match.group(1) == "begin" else -1
        if depth == 0:
            return position + match.start()
    raise IdleError("a generate loop has no end")


def read_modules(sources):
    modules = {}
    constants = {}
    for source in sources:
        text = strip_comments(source.read_text())
        for name, value in re.findall(r"\blocalparam\s+(?:int\s+)?(\w+)\s*=\s*(\d+)\s*;", text):
            constants[name] = int(value)
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule\b", text, re.MULTILINE | re.DOTALL):
            modules[match.group(1)] = match.group(2)
    return modules, constants


def value_of(word, constants):
    if word.isdigit():
        return int(word)
    if word not in constants:
        raise IdleError(f"generate bound {word} is neither a number nor a known localparam")
    return constants[word]


def instances(body, modules, constants):
    """(module, instance path) of each instantiation, generate loops unrolled."""
    loops = []
    loop = re.compile(r"\bfor\s*\(\s*genvar\s+(\w+)\s*=\s*(\w+)\s*;\s*\1\s*<\s*(\w+)\s*;[^)]*\)\s*begin\s*:\s*(\w+)")
    for match in loop.finditer(body):
        first = value_of(match.group(2), constants)
        bound = value_of(match.group(3), constants)
        loops.append((match.end(), block_end(body, match.end()), match.group(4), range(first, bound)))

    names = "|".join(re.escape(name) for name in modules)
    found = []
    for match in re.finditer(rf"(?<![\w$.:])({names})(?![\w$])\s*(#)?", body):
        if re.search(r"\bmodule\s*$", body[:match.start()]):
            continue
        position = match.end()
        if match.group(2):
            opening = body.find("(", position)
            if opening < 0:
                continue
            position = skip_parentheses(body, opening)
        instance = re.match(r"\s*(\w+)\s*\(", body[position:])
        if instance is None:
            continue
        paths = [instance.group(1)]
        for start, end, label, indices in reversed(loops):
            if start <= match.start() < end:
                paths = [f"{label}[{index}].{path}" for index in indices for path in paths]
        found.extend((match.group(1), path) for path in paths)
    return found


def expected_gates(sources):
    modules, constants = read_modules(sources)
    if RTL_TOP not in modules or GATE_MODULE not in modules:
        raise IdleError(f"the RTL defines no {RTL_TOP} or no {GATE_MODULE}")
    gates = []

    def walk(module, prefix, depth):
        if depth > 20:
            raise IdleError(f"instance tree deeper than 20 at {prefix}")
        for child, path in instances(modules[module], modules, constants):
            if child == GATE_MODULE:
                gates.append(prefix + path)
            else:
                walk(child, f"{prefix}{path}.", depth + 1)

    walk(RTL_TOP, "", 0)
    if not gates:
        raise IdleError(f"no {GATE_MODULE} found below {RTL_TOP}")
    return gates


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

def file_list(replacements, work):
    """The bench's files with replaced RTL files and the edge monitor."""
    sources, rtl = [], []
    used = set()
    for line in BENCH_FILES.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        path = ROOT / line
        if line.startswith("rtl/"):
            for replacement in replacements:
                if replacement.name == path.name:
                    path = replacement
                    used.add(replacement)
            rtl.append(path)
        if not path.is_file():
            raise IdleError(f"{path} not found")
        sources.append(path)
    unused = [str(path) for path in replacements if path not in used]
    if unused:
        raise IdleError(f"no RTL file of the bench to replace by {', '.join(unused)}")
    sources.append(MONITOR)
    listing = work / "files.f"
    listing.write_text("".join(f"{path}\n" for path in sources))
    return listing, rtl


def bench_run(listing, log, plusargs):
    environment = dict(os.environ, ACTIVITY_TIMEOUT=str(RUN_TIMEOUT_S))
    log.unlink(missing_ok=True)
    command = [str(ROOT / "tools/activity.sh"), str(listing), BENCH_TOP, str(log), "--", "+test=idle", *plusargs]
    with open(log.with_suffix(".call"), "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT,
                                env=environment).returncode
    if status == 2 or not log.is_file():
        raise IdleError(f"the simulator did not run, see {log.with_suffix('.call')}")
    text = log.read_text()
    verdicts = VERDICT.findall(text)
    if verdicts != ["PASS"] or status != 0:
        raise IdleError(f"the idle run does not pass the bench (exit {status}), see {log}")
    return text


def idle_window(text, log):
    figures = {}
    for edge, value in WINDOW.findall(text):
        if edge in figures or not value.isdigit():
            raise IdleError(f"idle_{edge}_ns repeated or not a whole number in {log}")
        figures[edge] = int(value)
    if len(figures) != 2:
        raise IdleError(f"no idle_start_ns or idle_end_ns in {log}")

    # Both figures are truncated to whole nanoseconds, so the count starts
    # 1 ns after the printed start to stay inside the stretch
    start, end = figures["start"] + 1, figures["end"]
    if end <= start:
        raise IdleError(f"idle stretch from {start} to {end} ns is empty, see {log}")
    return start, end


def gate_counts(text, window, log):
    counts = {}
    for line in text.splitlines():
        if not line.startswith("GATE_EDGES"):
            continue
        match = GATE_LINE.match(line)
        if match is None:
            raise IdleError(f"gate line not understood in {log}: {line}")
        path = match.group(1)
        if not (path.startswith(DUT_PREFIX) and path.endswith(MONITOR_SUFFIX)):
            raise IdleError(f"monitor outside {DUT_PREFIX.rstrip('.')}: {path}")
        gate = path[len(DUT_PREFIX):-len(MONITOR_SUFFIX)]
        if gate in counts:
            raise IdleError(f"{gate} reported twice in {log}")
        if (int(match.group(2)), int(match.group(3))) != window:
            raise IdleError(f"{gate} counted from {match.group(2)} to {match.group(3)} ns, "
                            f"not over the idle stretch from {window[0]} to {window[1]} ns")
        counts[gate] = (int(match.group(4)), int(match.group(5)))
    if not counts:
        raise IdleError(f"no gate lines in {log}")
    return counts


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Clock edges that each clock gate passes in the bench's idle run.")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build/idle_gates", help="work folder")
    parser.add_argument("--replace", type=pathlib.Path, action="append", default=[], metavar="FILE",
                        help="RTL file that stands in for the one of the same name")
    parser.add_argument("--log", type=pathlib.Path, help="judge this log of a counting run, without simulating")
    arguments = parser.parse_args()
    started = time.monotonic()

    replacements = [path.resolve() for path in arguments.replace]
    for path in replacements:
        if not path.is_file():
            raise IdleError(f"{path} not found")
    work = arguments.out.resolve()
    work.mkdir(parents=True, exist_ok=True)
    listing, rtl = file_list(replacements, work)
    expected = expected_gates(rtl)

    # The first run finds the stretch and the second counts inside it
    if arguments.log is None:
        text = bench_run(listing, work / "window.log", [])
        window = idle_window(text, work / "window.log")
        log = work / "gates.log"
        text = bench_run(listing, log, [f"+gate_edges_from_ns={window[0]}", f"+gate_edges_to_ns={window[1]}"])
        if idle_window(text, log) != window:
            raise IdleError(f"the counting run moved the idle stretch, see {log}")
    else:
        log = arguments.log
        text = log.read_text()
        if VERDICT.findall(text) != ["PASS"]:
            raise IdleError(f"{log} holds no single BENCH PASS")
        window = idle_window(text, log)
    counts = gate_counts(text, window, log)

    missing = sorted(set(expected) - set(counts))
    unknown = sorted(set(counts) - set(expected))
    if missing or unknown or len(expected) != len(set(expected)):
        raise IdleError(f"{len(counts)} gates counted against {len(expected)} instances of {GATE_MODULE} "
                        f"in the RTL; not counted: {', '.join(missing) or 'none'}; "
                        f"not in the RTL: {', '.join(unknown) or 'none'}")

    # No gate runs at idle by design, because the free-running branch of the
    # clock tree holds none. A gate that passes no edge in the whole run, not
    # even in reset, would leave its count without meaning.
    silent = [gate for gate in expected if counts[gate][1] == 0]
    if silent:
        raise IdleError(f"no clock edge in the whole run, so the monitor is not seen to work: {', '.join(silent)}")
    open_gates = [gate for gate in expected if counts[gate][0] > 0]
    for gate in open_gates:
        print(f"FAIL  {gate}: {counts[gate][0]} clock edges from {window[0]} to {window[1]} ns")
    print(f"FIGURE idle_open_gates {len(open_gates)}")

    summary = (f"{len(expected) - len(open_gates)} of {len(expected)} clock gates closed from {window[0]} to "
               f"{window[1]} ns, {time.monotonic() - started:.0f} s")
    print(f"idle gates: {'FAIL' if open_gates else 'PASS'}, {summary}")
    return 1 if open_gates else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (IdleError, OSError, RecursionError) as error:
        print(f"check_idle_gates.py: {error}", file=sys.stderr)
        sys.exit(2)
    except Exception as error:
        print(f"check_idle_gates.py: internal error: {error!r}", file=sys.stderr)
        sys.exit(2)
