# Gavdos-LIN

Gavdos-LIN is the digital linearizer behind the four-way time-interleaved
12-bit ADC of a radar receiver, in the IHP SG13G2 kit. At 140 MHz it takes one
word of four samples per cycle and returns four corrected 16-bit samples,
without stalls. Each sample passes a polynomial kernel whose coefficients are
interpolated from per-phase tables by temperature and supply, plus a residual
that an LMS unit learns from a slow reference converter. The block also
carries the chirp generator's 72-bit waveform bus through two pipeline
stages. Eight SRAMs hold the tables.

<img src="doc/images/routed.png" width="480" alt="Routed layout: SRAM column of four facing pairs on the west, the lane row to the east">

The block is routed and streamed in two revisions. The base revision has the
waveform exit on the east edge. Revision B, an ECO on the routed base, moves
it to the east end of the north edge and tightens the corrected-sample output
delay to 3.9 ns. Since release 1.1 the base carries 810 spare cells for
metal-only fixes and 3.03 nF of decap cells, and its hand-off constraints
stand alone. Both revisions are signed off: the whole sign-off run of each
ends in **SIGNOFF PASS** (the base with 29 checks passed and its record
written, revision B with 31, its frozen check included), in both modes at the
slow, typical and fast corners, and the project's own checks pass on both.

## Targets and results

Figures come from the whole sign-off runs of both revisions on the layouts
of commit `ca6fa0b` (runs/25), unless a row names another source. The flow
has not changed since that commit. Run numbers refer to
[runs/](runs/README.rst).

| target | specification | base | revision B | source |
|---|---|---|---|---|
| throughput | 4 samples per cycle | 4.0 | same RTL | bench workload run |
| latency, ADC word to corrected word | at most 10 cycles | 7 | same RTL | bench workload run |
| waveform bus latency | exactly 2 cycles | 2 | same RTL | bench workload run |
| setup at 140 MHz, slow corner, 5 % OCV, 210 ps uncertainty, extracted | met | +0.882 ns | +0.882 ns | sign-off slack |
| hold, fast corner | met | +0.106 ns | +0.106 ns | sign-off slack |
| corr_samples output delay | 3.2 ns (revision B 3.9 ns) | met at 3.2 ns | met at 3.9 ns, confirmed in its SDC by `make check-revb-sdc` | sign-off slack, own check |
| scan shift at 25 MHz | met | +5.178 ns setup | +5.178 ns setup | sign-off slack, mode shift |
| clock insertion delay, every register and SRAM clock pin | at most 2.7 ns | 1.357 ns | 1.357 ns (tree frozen) | own clock figures script |
| clock skew, same pins | at most 0.6 ns | 0.476 ns | 0.476 ns | own clock figures script |
| cells | 31,000 planned, 62,000 ceiling | 40,967 synthesized, 38,511 without buffers and ties (SRAMs aside); 47,851 placed with 810 spare cells, fill and decaps aside | no cell added, resized or moved | sign-off size and placement; revision B frozen check |
| die area | at most 2,620,000 µm² (goal) | 2,606,716 µm² | same outline | sign-off goals |
| outline | 1.6:1, 50 % utilization | core 2,014.08 x 1,258.74 µm (1.600), 50.3 % | same | sign-off placement, floorplan check |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5, no wire above | same | sign-off routing |
| static IR drop | 3 % per rail | 0.30 % (3.56 mV) on VDD, 0.12 % on VSS | same | sign-off ir, feeds at the assumed TopMetal2 crossings |
| DRC and LVS | clean | 0 DRC violations, LVS matched, decaps in | 0 DRC violations, LVS matched | sign-off drc, lvs |
| metal density | kit's density rules | not checked, no fill in the block | not checked | left to the chip |
| power, workload run | not specified | 48.6 mW at the typical corner | 48.7 mW | sign-off power |
| decoupling on VDD | not specified | 3.03 nF typical (88,321 decap cells); dynamic drop not checked | same cells and places | flow's finishing report, own decap measurement |
| spare cells | not specified | 81 groups of 8 gates, every register east of the SRAM column within 133.8 µm | kept in place | floorplan check |
| ECO size | at most 3 % of the base's 47,859 instances (fill and decaps aside) | | 0 cells, 72 nets rerouted | revision B goal and frozen check |
| equivalence | netlist equal to the RTL | complete proof of the placed netlist against the RTL (scan_en at 0); sign-off's rtl check proves 15,514 of 16,185 points and runs 64 random runs of 20,000 cycles on the other 671 | revision B's netlist: complete proof against the base's netlist (sign-off equiv) and against the RTL (own proof); rtl check as for the base | `make equivalence`, sign-off equiv and rtl |

The design is one flat level, so there is no flat timing across a hierarchy.
The RTL is frozen at commit `d3834aa` (see the specification). How each
equivalence figure was reached is in the verification note.

## Releases

Release 1.1 adds spare cells, decaps and stand-alone hand-off SDC files to
release 1.0, with the same RTL, limits, outline and pins. Its figures are
those above (runs/25). `make signoff` from a clean checkout and the release
runs are recorded in runs/26 and runs/27.

Release 1.0 is the layouts of commit `76a03e9` (flow and RTL as at
`5770eb8`). In a clean checkout of that commit, after `make signoff`,
`signoff run --release` passed on both configurations, `gavdos_lin` and
`gavdos_lin-revb`, with nothing open (runs/23). It has no spare cells and no
decaps, and its figures are in runs/20 to runs/23.

## Revision B

`make revb` runs `eco/revb.tcl` on a copy of the base's routed database. It
moves the 72 wave_out pins to Metal2 in the east-most 300 µm of the
north edge (bit 0 west-most), reroutes only their nets, and times the result
with `constraints/revb/`, which source the base's constraints and set the corr
output delay to 3.9 ns. Cells are repaired only where that leaves a miss,
with every other cell locked and the clock network untouched. On this base
none was needed. Fill and decaps are removed and placed again as in the
base, so the decaps and the spare cells stay in their base places.
`signoff/gavdos_lin_revb.toml` freezes ports, logic, clock
tree, outline and pins against the base and bounds the touched cells at 3 %.
Because the locked corr_* budget of 3.2 ns binds first in the sign-off
command, `make check-revb-sdc` confirms the 3.9 ns in the revision's SDC.

## Metal revision M1

`make m1` runs `eco/m1.tcl` on a copy of the base's routed database, and
`make revb-m1` runs the revision B ECO on a copy of M1. M1 clips every
corrected sample to -32767 to 32767, reads ID 0x4C494E02, and adds a VDD
strap with via stacks over the west end of the rows east of the SRAM column
(specification, Metal revision M1). Its logic uses 85 of the 648 spare gates
in 16 groups. No cell of the base is added, removed, resized or moved in
either variant, and the layers below Metal1 are the base's by an XOR of the
GDS (`make m1-xor revb-m1-xor`). The RTL, model, bench and document changes
are `eco/m1.patch`, which `make m1-src` applies to a copy in `build/m1/src`,
so the base still builds from its own RTL (frozen at `d3834aa`).

The masks that M1 changes, from the XOR against the base: Via1, Metal2,
Via2, Metal3, Via3, Metal4, Via4, Metal5, TopVia1 and TopMetal1, drawing
layers only. Revision B on M1 changes the same layers and, as revision B
does, the Metal2 and Metal3 pin and text layers of wave_out. Metal1 and
everything below are unchanged. `make handoff` writes the table of each
variant as `mask_layers.txt` beside its views.

## Using the repository

The project needs the machine's EDA installation: the sign-off command
`signoff`, the tools listed in [tools/README.rst](tools/README.rst), OpenROAD,
KLayout, Verilator and the IHP SG13G2 kit under `$PDK_ROOT`. Which tool runs
each step, with versions, is in tools/. `make tools-check` names any command
that is missing, and CI runs it first.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/gavdos_lin.toml --only
lock,design,bench,coverage,mutants`, the flow from synthesis through global
placement with the spare cells (`make ci-flow`), the equivalence proof of
the placed netlist (`make equivalence`), early sign-off on the placed layout
(`make signoff-early`), the floorplan, scan and spare cell check with its
five bad cases (`make check-floorplan check-floorplan-cases`), a scan shift
through all eight chains of the placed netlist (`make scan-shift`), a
four-state reset simulation of the RTL (`make four-state`), revision B's
3.9 ns SDC check (`make check-revb-sdc`) and the decap capacitance
measurement (`make decap-capacitance`), each with a bad case. It prints each
step's time and ends with a line `N passed, N failed`. On a clean clone of
commit `6db51fa` with an empty HOME, `.ci/run` passed its 14 steps in 2.5
minutes (runs/27).

`make signoff` rebuilds every stage of the base through the GDS, applies the
revision B ECO to a copy, and runs the whole sign-off and the project's own
checks on both: for the base the scan shift on the routed netlist, the
four-state reset, the clock figures, the floorplan check, the spare cell
list check and the bench's counter saturation run (`make
bench-saturation`, 5.4 million cycles, kept out of CI), and for revision B
the scan shift, clock figures, pin check, SDC check and the equivalence
proof of its netlist, each own check with its bad cases. It ends with
`make handoff`, which writes, for each revision, the GDS, LEF, Liberty at
three corners, netlist, SPEF and the SDC of each mode to `build/handoff/base`
and `build/handoff/revb`, and reads every hand-off SDC alone in a new timer
session.

From a clean checkout of commit `6db51fa`, `make signoff` took 64.5
minutes on the project's build machine (15 cores, the default THREADS of 4;
runs/26). Synthesis and the layouts of both revisions took under two
minutes. Three steps took 61 minutes: the equivalence proof of revision B's
netlist (22 minutes) and the whole sign-off runs of revision B (20 minutes)
and of the base (19 minutes), each of which runs the DRC deck. The other
fourteen steps took about two minutes together.

Outputs go to `build/`. Each flow stage is redone when the content of its
inputs changes. The flow runs synthesis, floorplan, placement, clock tree,
routing, a hold ECO on the routed database, and finishing (fill, checks,
extraction); `flow/` holds one script for each.

## Documents

- [Specification](doc/spec.rst), with the floorplan and clocking.
- [Interface](doc/interface.rst): ports, register ring, registers, and the
  outcome where requests meet.
- [Design review](doc/design_review.rst).
- [Verification](doc/verification.rst): the testbench runs and what they leave
  out.
- [Integration notes](doc/integration.rst).

## Open items

- Metal density is not checked. The block carries no metal fill, so the
  sign-off run leaves the kit's density rules out. Fill and density are left
  to the chip (integration notes, Left to the chip).
- The kit's extraction rules are nominal only, so the hand-off SPEF files of
  the three corners carry the same parasitics (sign-off scales them by 1.12
  and 0.88 itself).
- The hand-off SDC files name each port budget's reference pin: the register
  nearest the mean clock arrival at the three corners together, on the
  router's extraction. Sign-off picks its reference register at each corner
  on its own parasitics, so it can differ from the hand-off one, and the SDC
  files must come from the same run as the netlist (integration notes,
  Hand-off views).
- Dynamic drop is not checked. The decaps give 3.03 nF on VDD at the typical
  corner, gate oxide only.
- The static drop on VDD rose from 1.40 mV (release 1.0) to 3.56 mV, within
  the 3 % limit by a factor of ten. The rails east of the SRAM column are fed
  from their first VDD strap crossing at x 893.08 µm only: the TopMetal1 VDD
  strap at x 817.48 µm lies west of the rows' start at x 819.84 µm and has no
  via to them, so every rail there begins with 73 µm of Metal1 fed from one
  end. The worst nodes lie on that stretch in rows 32 and 181. In row 181
  the analysis puts 2.55 mV between two neighbouring cells at x 878 and
  879.6 µm, which the rail's resistance does not explain, and that step is
  not understood (runs/26). A strap offset that puts a VDD strap on the rows'
  west end would remove the one-sided feed; it would change the grid, so it
  is left to a later release.
- The spare groups hold no flip-flop, because sign-off refuses a register
  with its clock pin tied. The table wrapper registers in the pin channels
  are up to about 900 µm from a spare group.
- The flow's final timing report picks the port budgets' reference register
  before extraction, so
  its port-path slacks can differ from sign-off's by tens of picoseconds. The
  hold ECO stage reads the constraints after extraction, and the figures
  above are sign-off's.
- Revision B's ECO repairs antennas only when the check of the detailed wires
  finds a fault, because the repair judges every net by its global route and
  would bridge base nets. It did not run on this base (design review, B1).
- Weaknesses of the bench are listed in the verification note. Test mode
  before the first update is judged only in Verilator, test_mode raised part
  way through an update is not run, and KERNEL_TERMS = 4 is not checked. The
  saturation of SWAP_COUNT, PAIR_COUNT and MISS_COUNT is checked outside
  sign-off and CI, by `make bench-saturation`.
