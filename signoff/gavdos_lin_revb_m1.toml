include = ["signoff/gavdos_lin.limits.toml", "signoff/power_sources.toml"]
name = "gavdos_lin-revb-m1"

# The design, bench, model and specification are metal revision M1's patched
# copy (make m1-src). Its start is the M1 layout of build/m1, and revision B on
# M1 the ECO on it.
design = "build/m1/src/design.json"

[vars]
base = "build/m1"
revb = "build/revb_m1"

# files.synth is M1's final netlist, with its scan chains. equiv then proves
# revision B on M1 equal to M1, and rtl proves it equal to the patched RTL.
[files]
synth = "$base/5_final.v"
def = "$revb/5_final.def"
gds = "$revb/5_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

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
reason = "scan flops and chains are added by the layout flow, and revision B on M1 keeps M1's"

# ECO
# A metal-only change on M1. Every cell, fill and decap stays where it is with
# its master, and so do the clock tree, the outline, the ports, the pins (but
# wave_out) and the TopMetal1 grid with the feed of M1.
[frozen]
start = "$base/5_final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1"]
except = [
  "wave_out*",                     # the waveform exit, moved to the north edge
]
reason = "revision B on M1 moves wave_out from the east edge to the east end of the north edge, on the metal layers only"

[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 0
