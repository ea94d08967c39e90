# Revision B's sign-off configuration without its name. An included file's name can't be changed, so the
# configuration of record (signoff/gavdos_lin_170m_revb.toml) and the one with the density deck
# (signoff/gavdos_lin_170m_revb_density.toml) each include this file under a name of their own.
include = ["signoff/gavdos_lin_170m.limits.toml", "signoff/power_sources_170m.toml"]
design = "designs/gavdos_lin_170m.json"

# The base is the routed layout of build/pnr, revision B the ECO on it.
[vars]
base = "build/single/pnr"
revb = "build/single/revb"

# files.synth is the base's final netlist, with its scan chains. equiv then
# proves revision B equal to the base, and rtl proves it equal to the RTL.
[files]
synth = "$base/5_final.v"
def = "$revb/6_fill.def"
gds = "$revb/6_fill.gds"

# The layout carries metal fill up to TopMetal1. The kit's density deck is left out of this configuration,
# the sign-off of record: its global TopMetal2 rule (TM2.c, at least 25 %) judges the chip's layer, which the
# block may not draw (specification, Metal fill). drc, lvs and routing still read the filled GDS and DEF.
# signoff/gavdos_lin_170m_revb_density.toml adds the deck to this configuration,
# and make signoff runs its drc on the same GDS.

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# MODES
# Both are the base's constraints with the corr output delay at 3.9 ns. The
# locked corr_* entry binds at 3.2 ns, so scripts/check_revb_sdc.tcl checks
# the 3.9 ns.
[[mode]]
name = "func"
sdc = ["constraints/revb/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/revb/shift.sdc"]

# PORT BUDGETS BEYOND THE LIMITS
# scan_in only reaches scan data pins in func, where scan_en holds the muxes on
# functional data. It is timed like the other south-edge inputs so that no pin
# is left unconstrained.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 2.9]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken through its own domain's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.xreq"]
reason = "ring request level, two-flop synchronizer in the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_core.xack"]
reason = "core acknowledge level, two-flop synchronizer in the ring node"

[[crossing]]
scheme = "synchroniser"
from = ["u_io_reset.copy"]
reason = "the core's synchronized reset (the copy that serves the ring core), seen by the ring node through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.xreq_write", "u_ring_node.xreq_addr", "u_ring_node.xreq_data"]
reason = "request words held by the ring node while the request is up, copied by the core on the synchronized request edge"

[[crossing]]
scheme = "qualified"
from = ["u_ring_core.xrsp_status", "u_ring_core.xrsp_data"]
reason = "response words held by the core while the acknowledge is up, taken by the ring node on the synchronized acknowledge edge"

# SCAN
# The base's netlist already holds the chains, so equiv compares them too.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "scan flops and chains are added by the layout flow, and revision B keeps the base's"

# ECO
# Cells may be added, resized and moved, and nets routed again. The logic, the
# clock tree, the outline, the ports, the pins and the top of the power grid
# stay the base's. The start is the filled base: revision B is filled from its
# own database, and its TopMetal1 fill equals the base's.
[frozen]
start = "$base/6_fill.def"
keep = ["ports", "logic", "clock_tree", "outline", "pins", "pin_order"]
layers = ["TopMetal1", "TopVia1"]
except = [
  "wave_out*",                     # the waveform exit, moved to the north edge
]
reason = "revision B moves wave_out from the east edge to the east end of the north edge"

# Cells added, resized and moved by the ECO, together at most 3 % of the
# base's instances. The derivative's routed base has 48,727 instances without
# fill and decaps (the 1,220 spare cells and the 5 SRAMs among them), as
# eco/revb.tcl counts them in reports/revb_summary.rpt. 3 % of that is
# 1,461.81.
[[goal]]
figure = "eco_cells_touched"
value = "cells_added + cells_resized + cells_moved"
max = 1461
