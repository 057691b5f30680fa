#!/usr/bin/env python3
# =============================================================================
# scan_swap_links.py : netlist copy with two scan flops' SI nets swapped
# =============================================================================

import re
import sys

SI_PIN = re.compile(r"\.SI\(([^)]*)\)")

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

# The first two scan flops in the file, which are neighbours on a chain or
# on two chains; either way a chain loses flops into a loop
found = list(SI_PIN.finditer(text, 0))[:2]
if len(found) < 2:
    sys.exit(f"{source}: fewer than two SI pins")
first, second = found
text = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)]
        + first.group(1) + text[second.end(1):])

with open(target, "w") as handle:
    handle.write(text)
print(f"swapped SI nets {first.group(1)} and {second.group(1)}")
