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
delay to 3.9 ns. Both revisions are signed off: the whole sign-off run of each ends in
**SIGNOFF PASS** (the base with 29 checks passed, revision B with 30, its
frozen check included), in both modes at the slow, typical and fast
corners, and the project's own checks pass on both.

## Targets and results

Base figures come from the whole sign-off run on commit `5770eb8`
(runs/20) and revision B's from its whole run on the same commit (runs/21),
unless a row names another source. Run numbers refer to
[runs/](runs/README.rst).

| target | specification | base | revision B | source |
|---|---|---|---|---|
| throughput | 4 samples per cycle | 4.0 | same RTL | bench workload run |
| latency, ADC word to corrected word | at most 10 cycles | 7 | same RTL | bench workload run |
| waveform bus latency | exactly 2 cycles | 2 | same RTL | bench workload run |
| setup at 140 MHz, slow corner, 5 % OCV, 210 ps uncertainty, extracted | met | +0.811 ns | +0.811 ns | sign-off slack |
| hold, fast corner | met | +0.104 ns | +0.104 ns | sign-off slack |
| corr_samples output delay | 3.2 ns (revision B 3.9 ns) | met at 3.2 ns | met at 3.9 ns, confirmed in its SDC by `make check-revb-sdc` | sign-off slack, own check |
| scan shift at 25 MHz | met | +5.168 ns setup | +5.168 ns setup | sign-off slack, mode shift |
| clock insertion delay, every register and SRAM clock pin | at most 2.7 ns | 1.451 ns | 1.451 ns (tree frozen) | own clock figures script |
| clock skew, same pins | at most 0.6 ns | 0.473 ns | 0.473 ns | own clock figures script |
| cells | 31,000 planned, 62,000 ceiling | 40,967 synthesized, 38,511 without buffers and ties (SRAMs aside) | no cell added, resized or moved | sign-off size; revision B frozen check |
| die area | at most 2,620,000 µm² (goal) | 2,606,716 µm² | same outline | sign-off goals |
| outline | 1.6:1, 50 % utilization | core 2,014.08 x 1,258.74 µm (1.600), 50.1 % | same | floorplan check |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5, no wire above | same | sign-off routing |
| static IR drop | 3 % per rail | 0.12 % (1.4 mV), worst rail | 0.12 % (1.45 mV) | sign-off ir, feeds at the assumed TopMetal2 crossings |
| DRC and LVS | clean | 0 DRC violations, LVS matched | 0 DRC violations, LVS matched | sign-off drc, lvs |
| metal density | kit's density rules | not checked, no fill in the block | not checked | left to the chip |
| power, workload run | not specified | 49.2 mW at the typical corner | 49.2 mW | sign-off power |
| ECO size | at most 3 % of the base's 47,429 instances | | 0 cells, 72 nets rerouted | revision B goal and frozen check |
| equivalence | proved | placed netlist proved equal to the RTL | equal to the base's netlist and to the RTL | sign-off equiv and rtl, `make equivalence` |

The design is one flat level, so there is no flat timing across a hierarchy.
The RTL is frozen at commit `d3834aa` (see the specification).

## Release 1.0

Release 1.0 is the layouts of commit `76a03e9` (flow and RTL as at
`5770eb8`). In a clean checkout of that commit, after `make signoff`,
`signoff run --release` passed on both configurations, `gavdos_lin` and
`gavdos_lin-revb`, with nothing open and every figure within 2 % of
runs/signoff.csv (runs/23). `make handoff` writes the views of both
revisions.

## Revision B

`make revb` runs `eco/revb.tcl` on a copy of the base's routed database. It
moves the 72 wave_out pins to Metal2 in the east-most 300 µm of the
north edge (bit 0 west-most), reroutes only their nets, and times the result
with `constraints/revb/`, which source the base's constraints and set the corr
output delay to 3.9 ns. Cells are repaired only where that leaves a miss,
with every other cell locked and the clock network untouched; on this base
none was needed. `signoff/gavdos_lin_revb.toml` freezes ports, logic, clock
tree, outline and pins against the base and bounds the touched cells at 3 %.
Because the locked corr_* budget of 3.2 ns binds first in the sign-off
command, `make check-revb-sdc` confirms the 3.9 ns in the revision's SDC.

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
placement (`make ci-flow`), the equivalence proof of the placed netlist
(`make equivalence`), early sign-off on the placed layout (`make
signoff-early`), the floorplan and scan check with its three bad cases
(`make check-floorplan check-floorplan-cases`), a scan shift through all
eight chains of the placed netlist (`make scan-shift`), a four-state reset
simulation of the RTL (`make four-state`) and revision B's 3.9 ns SDC check
(`make check-revb-sdc`), each with a bad case. It ends with a line
`N passed, N failed`.

`make signoff` rebuilds every stage of the base through the GDS, applies the
revision B ECO to a copy, and runs the whole sign-off and the project's own
checks on both: for the base the scan shift on the routed netlist, the
four-state reset, the clock figures and the floorplan check, and for
revision B the scan shift, clock figures, pin check, SDC check and the
equivalence proof of its netlist, each own check with its bad cases.
From a clean checkout of commit `76a03e9` it took about an hour and ended in
SIGNOFF PASS for both revisions with every own step passed (runs/22). `make handoff` writes, for each revision, the GDS, LEF,
Liberty at three corners, netlist, SPEF and the SDC of each mode to
`build/handoff/base` and `build/handoff/revb`.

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
- The hand-off SDC files keep the line that sources the sign-off command's
  SDC helper, which places the port budgets at the register nearest the
  clock's mean arrival. A chip top without that helper must state those
  reference points itself.
- The flow's final timing report picks that register before extraction, so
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
