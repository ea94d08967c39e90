#!/usr/bin/env python3
import re
import sys

# The named clock gate of the unit's RTL gets an enable tied to 1, so its
# registers are clocked in every cycle.
instance, source, target = sys.argv[1:4]
with open(source) as handle:
    text = handle.read()
pattern = r"(gavdos_clock_gate\s+" + re.escape(instance) + r"\s*\([^;]*?\.enable\s*\()[^()]*(?:\([^()]*\)[^()]*)*(\))"
text, count = re.subn(pattern, r"\g<1>1'b1\2", text, count=1, flags=re.S)
if count != 1:
    sys.exit(f"gate_held_open: no gate {instance} in {source}")
with open(target, "w") as handle:
    handle.write(text)
