import sys

import pya

# Set by klayout -rd: source, target. The moved instance is the first
# sg13g2_nand2_1 of the top cell by instance name, one site (0.48 um) east.
TOP_CELL = "gavdos_lin"
MASTER = "sg13g2_nand2_1"
SITE = 0.48


# KLayout ends with status 0 on sys.exit with a message, so the message is
# printed and the status given as a number.
def stop(message):
    print(f"xor_cell_moved: {message}")
    sys.exit(1)


layout = pya.Layout()
layout.read(source)
top = layout.cell(TOP_CELL)
if top is None:
    stop(f"{source} has no cell {TOP_CELL}")

candidates = [inst for inst in top.each_inst()
              if inst.cell.name == MASTER and not inst.is_regular_array() and inst.property(1)]
if not candidates:
    stop(f"no named {MASTER} instance in {TOP_CELL}")
inst = min(candidates, key=lambda candidate: str(candidate.property(1)))

before = inst.dcplx_trans.disp
inst.transform(pya.DTrans(SITE, 0))
after = inst.dcplx_trans.disp
layout.write(target)
print(f"xor_cell_moved: {inst.property(1)} ({MASTER}) moved from {before} to {after}, wrote {target}")
