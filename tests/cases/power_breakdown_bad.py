#!/usr/bin/env python3
import re
import sys

# power_total_changed: the first LMS accumulator flop gains 0.1 mW, about
# 0.16 % of the block, so the rows no longer sum to power_mw. power_row_cut:
# the arbiter's first row loses its total_w column.
ROW = r"[^\t\n]*(?:\t[^\t\n]*){4}"
CASES = {
    "power_total_changed": (rf"^(u_lms\.acc\[{ROW}\t)([^\t\n]+)$",
                            lambda match: f"{match.group(1)}{float(match.group(2)) + 1e-4!r}"),
    "power_row_cut": (rf"^(u_arbiter\.{ROW})\t[^\t\n]+$", r"\1"),
}

case, source, target = sys.argv[1:4]
pattern, replacement = CASES[case]
with open(source) as handle:
    text = handle.read()
text, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"{case}: nothing to change in {source}")
with open(target, "w") as handle:
    handle.write(text)
