include = ["signoff/gavdos_lin.limits.toml", "signoff/power_sources.toml"]
name = "gavdos_lin-m1"

# The design, bench, model and specification are the patched copy that make
# m1-src writes. The base is the routed layout of build/pnr, M1 the metal-only
# ECO on it.
design = "build/m1/src/design.json"

[vars]
base = "build/pnr"
m1 = "build/m1"

# files.synth is the base's synthesized netlist with the cones of M1 mapped
# as in the layout, proved equal to the patched RTL by make m1-reference-equivalence.
[files]
synth = "$m1/reference/gavdos_lin.v"
def = "$m1/5_final.def"
gds = "$m1/5_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"

# ECO
# A metal-only change. Every cell, fill and decap of the base stays where it
# is with its master, and so do the clock tree, the ports, the pins and the
# outline.
[frozen]
start = "$base/5_final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "metal revision M1 maps its logic onto the base's spare cells and adds a VDD feed, on the metal layers only"

[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 0
