include = ["signoff/gavdos_lin_170m.limits.toml", "signoff/power_sources_170m.toml"]
design = "designs/gavdos_lin_170m.json"

# The layout folder can be pointed at another build (-D pnr=DIR), such as the
# 140 MHz release timed at the grade's period.
[vars]
pnr = "build/single/pnr"

[files]
synth = "build/single/synth/gavdos_lin.v"
def = "$pnr/6_fill.def"
gds = "$pnr/6_fill.gds"

# The layout carries metal fill up to TopMetal1. The kit's density deck is left out of this configuration,
# the sign-off of record: its global TopMetal2 rule (TM2.c, at least 25 %) judges the chip's layer, which the
# block may not draw (specification, Metal fill). drc, lvs and routing still read the filled GDS and DEF.
# signoff/gavdos_lin_170m_density.toml adds the deck to this configuration,
# and make signoff runs its drc on the same GDS.

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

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
