# =============================================================================
# activity.py : SAIF reading, checks and pin-level rewriting
# =============================================================================

import re

MACROS = ("fakeram7_256x32", "fakeregfile_128x64")

# Enable pins of each macro, active high
MACRO_ENABLES = {
    "fakeram7_256x32": ("ce_in",),
    "fakeregfile_128x64": ("ren_in", "wen_in"),
}

STATES = ("T0", "T1", "TX", "TC")
SCALE_FS = {"fs": 1, "ps": 1000, "ns": 1000000, "us": 1000000000}


class ActivityError(Exception):
    pass


# -----------------------------------------------------------------------------
# Reading
# -----------------------------------------------------------------------------

TOKEN = re.compile(r'"[^"]*"|\(|\)|[^\s()"]+')
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)


def parse(text):
    tokens = TOKEN.findall(COMMENT.sub(" ", text))
    stack = [[]]
    for token in tokens:
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                raise ActivityError("unbalanced ')'")
            group = stack.pop()
            stack[-1].append(group)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1 or not isinstance(stack[0][0], list):
        raise ActivityError("not one SAIF group")
    root = stack[0][0]
    if not root or root[0] != "SAIFILE":
        raise ActivityError("no SAIFILE group")
    return root


def unescape(name):
    return name.replace("\\", "")


class Activity:
    """Durations of the nets under one scope, in ticks of timescale_fs."""

    def __init__(self, duration, timescale_fs, nets):
        self.duration = duration
        self.timescale_fs = timescale_fs
        self.nets = nets

    @property
    def duration_ns(self):
        return self.duration * self.timescale_fs / 1e6

    def x_share(self):
        """Share of net time spent unknown."""
        total = sum(states[2] for states in self.nets.values())
        return total / (self.duration * len(self.nets)) if self.nets else 1.0


def header_value(root, key):
    for item in root[1:]:
        if isinstance(item, list) and item and item[0] == key:
            return item[1:]
    raise ActivityError(f"no {key} in the SAIF header")


def net_states(entry):
    states = {}
    for item in entry[1:]:
        if not isinstance(item, list) or len(item) != 2 or item[0] not in STATES + ("IG",):
            raise ActivityError(f"net {entry[0]}: state {item!r} not understood")
        states[item[0]] = int(item[1])
    missing = [state for state in STATES if state not in states]
    if missing:
        raise ActivityError(f"net {entry[0]} lacks {', '.join(missing)}")
    return tuple(states[state] for state in STATES)


def read_activity(path, scope):
    """Nets directly under the instance path scope (a list of names)."""
    root = parse(open(path).read())
    duration = header_value(root, "DURATION")
    timescale = header_value(root, "TIMESCALE")
    if len(duration) != 1 or not duration[0].isdigit():
        raise ActivityError(f"DURATION {duration} not understood")
    text = "".join(timescale)
    match = re.fullmatch(r"([0-9]+)(fs|ps|ns|us)", text)
    if match is None:
        raise ActivityError(f"TIMESCALE {text} not understood")
    timescale_fs = int(match.group(1)) * SCALE_FS[match.group(2)]

    found = None
    level = [item for item in root[1:] if isinstance(item, list)]
    for name in scope:
        matches = [item for item in level if item[0] == "INSTANCE" and len(item) > 1 and unescape(item[1]) == name]
        if len(matches) != 1:
            raise ActivityError(f"scope {'/'.join(scope)} not found in {path}")
        found = matches[0]
        level = [item for item in found[2:] if isinstance(item, list)]

    nets = {}
    for item in level:
        if item[0] not in ("NET", "PORT"):
            continue
        for entry in item[1:]:
            nets[unescape(entry[0])] = net_states(entry)
    if not nets:
        raise ActivityError(f"no nets under {'/'.join(scope)} in {path}")
    return Activity(int(duration[0]), timescale_fs, nets)


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def clock_check(activity, clock, period_ns, tolerance=0.01):
    """Transitions of a clock port against its period over the window."""
    if clock not in activity.nets:
        raise ActivityError(f"clock {clock} has no activity")
    transitions = activity.nets[clock][3]
    expected = 2.0 * activity.duration_ns / period_ns
    if expected <= 0 or abs(transitions - expected) > tolerance * expected:
        raise ActivityError(f"{clock} made {transitions} transitions in {activity.duration_ns:.0f} ns, "
                            f"{expected:.0f} expected at {period_ns} ns")
    return transitions


# -----------------------------------------------------------------------------
# Pin-level rewriting
# -----------------------------------------------------------------------------

def pin_states(design, activity, bit, aliases):
    states = activity.nets.get(bit)
    if states is not None:
        return states
    root = design.find(bit)
    if root == "'0":
        return (activity.duration, 0, 0, 0)
    if root == "'1":
        return (0, activity.duration, 0, 0)
    for name in aliases.get(root, ()):
        if name in activity.nets:
            return activity.nets[name]
    return None


def net_aliases(design, activity):
    aliases = {}
    for bit in activity.nets:
        aliases.setdefault(design.find(bit), []).append(bit)
    return aliases


def write_pin_activity(design, activity, path, scope):
    """Writes each cell pin and top port under scope with its net's states.

    OpenSTA's read_saif takes a NET entry as the pin of that name on the
    instance that encloses it, so a flat netlist's nets annotate only the top
    ports. Each cell therefore gets an instance of its own here.
    """
    aliases = net_aliases(design, activity)

    written = 0
    missing = []
    lines = [
        "(SAIFILE",
        '(SAIFVERSION "2.0")',
        '(DIRECTION "backward")',
        "(DIVIDER / )",
        f"(TIMESCALE {activity.timescale_fs} fs)",
        f"(DURATION {activity.duration})",
    ]
    lines += [f"(INSTANCE {name}" for name in scope]

    def entry(name, states):
        return f"({name} (T0 {states[0]}) (T1 {states[1]}) (TX {states[2]}) (TC {states[3]}))"

    lines.append("(NET")
    for port, bits in design.port_bits.items():
        for index, bit in enumerate(bits):
            states = pin_states(design, activity, bit, aliases)
            name = port if len(bits) == 1 else f"{port}[{len(bits) - 1 - index}]"
            if states is None:
                missing.append(name)
                continue
            lines.append(entry(name, states))
            written += 1
    lines.append(")")

    for cell_path, _, pins in design.cells:
        entries = []
        for pin, bits in pins.items():
            for index, bit in enumerate(bits):
                name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                states = pin_states(design, activity, bit, aliases)
                if states is None:
                    missing.append(f"{cell_path}/{name}")
                    continue
                entries.append(entry(name, states))
        if entries:
            lines.append(f"(INSTANCE {cell_path}")
            lines.append("(NET")
            lines += entries
            lines.append(")")
            lines.append(")")
            written += len(entries)

    lines += [")"] * (len(scope) + 1)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return written, missing


# -----------------------------------------------------------------------------
# Macro enables
# -----------------------------------------------------------------------------

def macro_duties(design, activity):
    """Enable duty of each macro, with its cell name. A port pair counts as
    enabled in the sum of its duties, at most 1, since a cycle with both a
    read and a write is one enabled cycle and the SAIF cannot tell them apart.
    """
    aliases = net_aliases(design, activity)
    duties = {}
    for cell_path, cell, pins in design.cells:
        if cell not in MACROS:
            continue
        total = 0.0
        for pin in MACRO_ENABLES[cell]:
            bits = pins.get(pin)
            if not bits or len(bits) != 1:
                raise ActivityError(f"{cell_path} has no single-bit {pin}")
            states = pin_states(design, activity, bits[0], aliases)
            if states is None:
                raise ActivityError(f"{cell_path}/{pin} has no activity")
            total += states[1] / activity.duration
        duties[cell_path] = (cell, min(1.0, total))
    if not duties:
        raise ActivityError("no macro found in the netlist")
    return duties
