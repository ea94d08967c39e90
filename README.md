# Gavdos-LIN

Gavdos-LIN is the digital linearizer behind the four-way time-interleaved
12-bit ADC of a radar receiver, in the IHP SG13G2 kit. It runs at 170 MHz
with clock gating: each cycle it takes one word of four samples (680 MS/s
over four phases) and returns four corrected 16-bit samples, without stalls.
Each sample passes a polynomial kernel whose coefficients are interpolated
from per-phase tables by temperature and supply, plus a residual that an LMS
unit learns from a slow reference converter. Every corrected sample is
clipped symmetrically to -32767 to +32767, and the ID register reads
0x4C494E02. The block also carries the chirp generator's 72-bit waveform bus
through two pipeline stages. Eight SRAMs hold the tables.

<img src="doc/images/compact_routed.png" width="480" alt="Routed layout of the compact derivative: SRAM column of four facing pairs on the west, crossed on Metal5, the lane row to the east, the spare groups marked by squares">

The same RTL is delivered as two products, each in two layouts:

| product | release | die | sign-off levels | commit |
|---|---|---|---|---|
| mainline, drops into the 140 MHz block's place | 2.1 | 2,606,716 µm² | `gavdos_lin_170`, `gavdos_lin_170-revb` | this README's commit, layouts of `3836c4c` |
| compact derivative | 3.0 | 2,140,074 µm² | `gavdos_lin_170c`, `gavdos_lin_170c-revb` | this README's commit, layouts of `6779b6b` |

In each product the base has the waveform exit on the east edge. Revision B,
an ECO on the routed base, moves it to the east end of the north edge and
tightens the corrected-sample output delay to 3.9 ns. All four layouts are
signed off: the whole sign-off run of each ends in **SIGNOFF PASS**, in both
modes at the slow, typical and fast corners, and the project's own checks
pass on each.

## Targets and results, release 3.0 (compact derivative)

Release 3.0 is release 2.1's RTL in a die 17.5 % smaller, a new level beside
the mainline, which stays as released. Figures come from the whole sign-off
runs of the base (`gavdos_lin_170c`) and revision B (`gavdos_lin_170c-revb`)
on the layouts built at commit `6779b6b` (runs/52), unless a row names
another source.

| target | specification | base | revision B | source |
|---|---|---|---|---|
| die area | at most 2,150,000 µm², 1.6:1, long side east-west | 2,140,074 µm² (1,844.16 x 1,160.46 µm), core 1.603:1 in 301 rows | same | sign-off goals, floorplan check |
| power, workload run, typical corner | at most 48.0 mW | 39.3 mW | 39.4 mW | sign-off power, power breakdown |
| throughput, latency, waveform bus | 4 samples per cycle; at most 10, release 2.1's 7 kept; exactly 2 | 4.0, 7, 2 | same RTL | bench workload run |
| setup at 170 MHz, slow corner, 5 % OCV, 210 ps uncertainty, extracted | met | +0.195 ns (sens_valid across the column) | +0.195 ns | sign-off slack |
| hold, fast corner | met | +0.121 ns | +0.121 ns | sign-off slack |
| SRAM read paths | met | +0.240 ns | +0.240 ns | sign-off timing table |
| corr_samples output delay | 3.2 ns (revision B 3.9 ns) | +1.165 ns at 3.2 ns | +0.465 ns at 3.9 ns | sign-off timing table, `make check-revb-sdc` |
| west-edge inputs across the column | ref_*, sens_* 2.9 ns; wave_in 3.6 ns | +0.195 ns (sens), +0.903 ns (wave_in) | same | sign-off timing table |
| scan shift at 25 MHz | met | +3.616 ns setup | +3.616 ns setup | sign-off slack, mode shift |
| clock insertion delay, every register and SRAM clock pin | at most 2.7 ns | 1.701 ns (ring_clk 0.491 ns) | the base's tree | own clock figures script |
| clock skew, same pins | at most 0.6 ns | 0.497 ns | same | own clock figures script |
| SRAM clock advance over its read registers | at least 0.368 ns | 0.373 to 0.398 ns | same | own clock figures script |
| clock gates | enabled no more often than release 2.0 loads the group | 38 gates, each enabled in at most 2.2 % of the cycles | same | gate activity check |
| utilization | about 62 % | 62.3 % | 62.3 % | floorplan check |
| pins | the mainline's names, edges and bit order | 391 pins as the pin plan, every corr pin over its lane, 120 µm reserve free | wave_out in the reserve, bit 0 west-most | `make check-pin-plan`, `make check-revb-pin-plan` |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 | same | sign-off routing |
| static IR drop | 3 % per rail | 0.13 % (1.51 mV) on VDD, 0.17 % (2.01 mV) on VSS | same | sign-off ir, feeds at the assumed TopMetal2 crossings |
| DRC and LVS | clean | 0, matched | 0, matched | sign-off drc, lvs |
| spare cells | every register within 150 µm of a group | 72 groups (7 x 8 grid and 16 in the channels), farthest register 142.1 µm | kept | floorplan and spare check |
| ECO size | at most 3 % of the base's 49,164 instances | | 0 cells touched, 72 nets rerouted | sign-off goals and frozen |
| equivalence | netlist equal to the RTL | proof of the placed and final netlists; sign-off rtl proves 15,534 of 16,209 points, 675 on random cycles | sign-off equiv against the base, own proof against the RTL | `make equivalence`, sign-off |

## Targets and results, release 2.1 (mainline)

The mainline drops into the place of the 140 MHz block of release 1.2: the
same outline, the same pins by name, edge, layer, shape and position, and
the same behaviour cycle for cycle. Figures come from the whole sign-off runs
of the base (`gavdos_lin_170`) and revision B (`gavdos_lin_170-revb`) on the
layouts built at commit `3836c4c` (runs/46), which this commit rebuilds byte
for byte (runs/53), unless a row names another source. Run numbers refer to
[runs/](runs/README.rst).

| target | specification | base | revision B | source |
|---|---|---|---|---|
| power, workload run, typical corner | at most 48.0 mW | 40.4 mW (release 2.0: 61.5 mW) | 40.4 mW | sign-off power, power breakdown |
| throughput | 4 samples per cycle | 4.0 | same RTL | bench workload run |
| latency, ADC word to corrected word | at most 10 cycles, release 1.2's 7 kept | 7 | same RTL | bench workload run |
| waveform bus latency | exactly 2 cycles | 2 | same RTL | bench workload run |
| setup at 170 MHz (5.882 ns), slow corner, 5 % OCV, 210 ps uncertainty, extracted | met | +0.198 ns (ring core register path) | +0.100 ns (corr_samples at 3.9 ns) | sign-off slack |
| hold, fast corner | met | +0.070 ns | +0.119 ns | sign-off slack |
| SRAM read paths | met | +0.261 ns | +0.261 ns | sign-off slack, endpoint sorter |
| corr_samples output delay | 3.2 ns (revision B 3.9 ns) | +0.653 ns at 3.2 ns | +0.100 ns at 3.9 ns | sign-off slack, endpoint sorter, `make check-revb-sdc` |
| scan shift at 25 MHz | met | +3.910 ns setup | +3.910 ns setup | sign-off slack, mode shift |
| clock insertion delay, every register and SRAM clock pin | at most 2.7 ns | 1.456 ns | 1.456 ns | own clock figures script |
| clock skew, same pins | at most 0.6 ns | 0.527 ns | 0.527 ns | own clock figures script |
| SRAM clock advance over its read registers | at least release 1.2's 0.368 ns | 0.403 to 0.459 ns | same | own clock figures script |
| clock gates | enabled no more often than release 2.0 loads the group | 38 gates, each enabled in at most 2.2 % of the cycles | same | gate activity check |
| cells | 31,000 planned, 62,000 ceiling | 40,956 synthesized, 38,515 without buffers and ties; 49,675 placed, 1,516 spare cells among them, fill and decaps aside | 37 hold buffers added, 14 cells resized, 7 moved | sign-off size and placement, revision B summary |
| outline | release 1.2's: core 2,014.08 x 1,258.74 µm | same, die 2,606,716 µm² | same | sign-off placement, floorplan check |
| utilization | 50 %, at most 52 % with the spares | 51.2 % | the base's cells and 37 hold buffers | floorplan check |
| pins | release 1.2's by name, edge, layer, shape and position | 391 pins equal, 6 VDD strap shapes added | 391 equal to release 1.2's revision B | `make check-pins`, `make check-revb-pins-table` |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5, no wire above | same | sign-off routing |
| static IR drop | 3 % per rail | 0.15 % (1.82 mV) on VDD, 0.11 % (1.29 mV) on VSS | 0.15 % (1.82 mV) on VDD, 0.11 % (1.35 mV) on VSS | sign-off ir, feeds at the assumed TopMetal2 crossings |
| DRC and LVS | clean | 0 DRC violations, LVS matched | 0 DRC violations, LVS matched | sign-off drc, lvs |
| metal density | kit's density rules | not checked, no fill in the block | not checked | left to the chip |
| spare cells | not specified | 101 groups with nand4, nor4 and a flop on the clock tree; every register within 139 µm of a group | kept in place | floorplan and spare checks |
| ECO size | at most 3 % of the base's 49,683 instances (fill and decaps aside) | | 58 of 1,490 (37 added, 14 resized, 7 moved) | sign-off goals and frozen |
| equivalence | netlist equal to the RTL | proof of the placed and final netlists against the RTL (scan_en at 0); sign-off's rtl check proves 15,534 of 16,209 compare points and runs random cycles on the rest, registers of the lanes' kernel multipliers | proof against the base's netlist (sign-off equiv) and against the RTL (own proof) | `make equivalence`, sign-off equiv and rtl |
| RTL against release 2.0 | every register as in release 2.0, but the table wrappers' | LMS unit, interpolator and ring core proved equal with the gates as enables; the table wrappers differ only in their address, write data and read registers | same RTL | `make release-equivalence` |

The design is one flat level, so there is no flat timing across a hierarchy.
The RTL of release 2.1 is release 2.0's (metal revision M1's function) with
the clock gates, frozen at commit `c4a9b86`. How each equivalence figure was
reached is in the verification note.

## Releases

| release | what | commit | signed off by |
|---|---|---|---|
| 3.0 | compact derivative of release 2.1: the same RTL in a die of 2,140,074 µm², base and revision B | this README's commit, figures of `6779b6b` | runs/49 to 54 |
| 2.1 | 170 MHz with clock gating, at most 48.0 mW on the workload run, base and revision B | this README's commit, figures of `3836c4c`; also `c6b78a1` | runs/43 to 48, rebuilt in runs/53 |
| 2.0 | 170 MHz speed grade, base and revision B, M1's function | `d1cd8e8` (figures of `b9dcc5a`) | runs/40 to 42 |
| 1.2 | 140 MHz, metal revision M1 on the base and on revision B | `c582ee7` | runs/28 to 33 |
| 1.1 | 140 MHz, spare cells, decaps, stand-alone hand-off SDC | `a40b2bb` (layouts of `ca6fa0b`) | runs/25 to 27 |
| 1.0 | 140 MHz, base and revision B | `76a03e9` | runs/20 to 23 |

Each release builds from a checkout of its own commit with `make signoff`,
and its sign-off records stand in its runs. Because the lock that sign-off
compares now holds M1's testbench and the 170 MHz limits with the power
goal, a sign-off of an older commit fails the lock check alone (design
review, G2), and release 2.0's also fails the power goal. The 140 MHz
receiver is served by release 1.2. Every bar of the 140 MHz limits, which
stay in `signoff/gavdos_lin.limits.toml`, is equal to or looser than the
170 MHz one, so a release 2.1 die also serves a 140 MHz receiver; that is
stated, not signed off separately. Release 3.0 builds from the same commit
as release 2.1, with `make signoff-compact`.

## Revision B

`make revb` runs `eco/revb.tcl` on a copy of the base's routed database. It
moves the 72 wave_out pins to Metal2 in the east-most 300 µm of the north
edge (bit 0 west-most), reroutes only their nets, and times the result with
`constraints/revb/`, which source the base's constraints and set the corr
output delay to 3.9 ns (1.77 ns inside the block). Cells are repaired only
where that leaves a miss, with every other cell locked and the clock network
untouched. On release 2.1's base nine corr outputs missed 3.9 ns after the
pin move, by up to 0.082 ns in the flow's own timing, and the repair added 37
hold buffers, resized 14 cells and moved 7, which sign-off's goal counts as
58 of the 1,490 allowed. Fill and decaps are removed and placed again
as in the base. `signoff/gavdos_lin_170_revb.toml` freezes ports,
logic, clock tree, outline and pins against the base and bounds the touched
cells at 3 %. Because the locked corr_* budget of 3.2 ns binds first in the
sign-off command, `make check-revb-sdc` confirms the 3.9 ns in the
revision's SDC.

`make VARIANT=compact revb` runs the same script on the derivative's base,
with its settings: wave_out goes into the east-most 120 µm of the north
edge. The derivative's base is laid out against the 3.9 ns output delay
already (runs/51), so on it the ECO touched no cell and rerouted the 72
wave_out nets; `signoff/gavdos_lin_170c_revb.toml` bounds the touched cells
at 1,474, 3 % of that base's 49,164 instances.

## Using the repository

The project needs the machine's EDA installation: the sign-off command
`signoff`, the tools listed in [tools/README.rst](tools/README.rst), OpenROAD,
KLayout, Verilator and ngspice. Which tool runs each step, with versions, is
in tools/. The build reads two environment variables:

| variable | must point to | read for |
|---|---|---|
| `PDK_ROOT` | the folder that holds the IHP SG13G2 kit as `ihp-sg13g2/libs.ref` | cell and SRAM Liberty, LEF, GDS and models |
| `FLOW_HOME` | the OpenROAD flow scripts' `flow` folder, which holds `platforms/ihp-sg13g2` | the platform's LEF views, RC settings, extraction rules and layer map |

The makefiles and scripts read no other variable of the environment, and
`HOME` may be an empty folder. `make
tools-check` names any command that is missing, and any of the two variables
that is unset or lacks a file that the build reads; `make tools-check-case`
shows it refusing an unset `FLOW_HOME` and a wrong `PDK_ROOT`. CI runs both
first. `make signoff` also reads release 2.0's RTL from commit `d1cd8e8`, so
it needs a clone with the project's history.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the bad-environment case of the tool check, `signoff run
signoff/gavdos_lin_170.toml --only lock,design,bench,coverage,mutants`, the
flow from synthesis through global
placement with the spare cells (`make ci-flow`), the equivalence proof of
the placed netlist (`make equivalence`), early sign-off on the placed layout
(`make signoff-early`), the floorplan, scan and spare check with its seven
bad cases (`make check-floorplan check-floorplan-cases`), the pin check
against release 1.2 with its three bad cases (`make ci-pins`), a scan shift
through all eight chains of the placed netlist (`make scan-shift`), a
four-state reset simulation of the RTL (`make four-state`), the gate
activity check on the RTL's workload run against release 2.0's (`make
gate-activity`), revision B's 3.9 ns SDC check (`make check-revb-sdc`) and
the decap capacitance measurement (`make decap-capacitance`), each with a
bad case. For the compact derivative it adds its flow through global
placement (`make compact-ci-flow`), the proof of its placed netlist, its
early sign-off, its floorplan check with eight bad cases and its pin plan
check with six. It prints each step's time and ends with a line `N passed, N
failed`. On a clean clone of commit `5f9b29f` with an empty environment,
`.ci/run` passed its 24 steps in 6 minutes 8 seconds, beside two sign-off
runs (runs/53).

`make signoff` rebuilds the base through the GDS, applies the revision B ECO
to a copy, and then runs two groups side by side, each with its steps one
after another:

- base: the whole sign-off run, the power breakdown by cell kind, unit and
  register group (`make power-breakdown`), the gate activity check on the
  final netlist with a fresh run of release 2.0's RTL, the scan shift on the
  routed netlist, the four-state reset, the clock figures, the floorplan
  check, the spare cell list check, the pin check against release 1.2, the
  counter saturation run (`make bench-saturation`, 5.4 million cycles, kept
  out of CI), the proof of the final netlist against the RTL, the proof of
  the RTL against release 2.0's (`make release-equivalence`) and the
  hand-off views with their SDC check;
- revision B: its sign-off run, power breakdown, gate activity check, scan
  shift, clock figures, floorplan and spare check with wave_out in the north
  span (`make revb-floorplan`, with a bad case), pin checks against the base
  and against release 1.2's revision B, SDC check, the proof of its netlist
  against the RTL and its hand-off views.

Each own check has its bad cases, and each group ends with a line `N passed,
N failed`. The whole sign-off runs take turns, one at a time. The hand-off
views (GDS, LEF, Liberty at three corners, netlist, SPEF, and one SDC for
each mode, func for timing and shift for scan) go to `build/handoff/base` and
`build/handoff/revb`. From a clean checkout of commit `387821b`, with only
PATH, HOME, PDK_ROOT, FLOW_HOME and PYTHON_EXE set, `make signoff` took 53.3
minutes on the project's build machine (15 cores, THREADS of 4, beside the
derivative's run) and ended with both runs in SIGNOFF PASS, 18 and 14 own
steps passed, and DEFs byte-equal to release 2.1's of runs/46 (runs/53). Its
longest steps are the two whole sign-off runs (24 and 27 minutes, one after
the other); synthesis and both layouts take about two minutes. For release
2.1, `signoff run --release` passed on both configurations with nothing open
(runs/48).

`make signoff-compact` does the same for the compact derivative
(`make VARIANT=compact signoff`, outputs under `build/compact/`): the base
group runs the whole sign-off run, the power breakdown, the gate activity
check on the final netlist, scan shift, clock figures, the floorplan check
with its bad cases, the pin plan check with its bad cases (`make
check-pin-plan check-pin-plan-cases`), the proof of the final netlist and
the hand-off views with their SDC check; the revision B group runs its
sign-off run, power breakdown, gate activity check, scan shift, clock
figures, floorplan check with its bad case, pin checks against the base and
against the pin plan, SDC check, proof and hand-off views. The checks that
judge the RTL alone stay with `make signoff`. From a clean checkout of
commit `5f9b29f` it took 50.6 minutes beside the mainline's run and ended
with both runs in SIGNOFF PASS and 13 and 14 own steps passed (runs/53).
Its longest steps are the two whole sign-off runs (25 and 23 minutes);
every other step took under half a minute. `signoff run --release` passed
on both derivative configurations with nothing open (runs/54).

Outputs go to `build/`. Each flow stage is redone when the content of its
inputs changes. The flow runs synthesis, floorplan, placement, clock tree,
routing, an ECO on the routed database for hold, slew and capacitance, and
finishing (fill, checks, extraction); `flow/` holds one script for each.

## Documents

- [Specification](doc/spec.rst), with the floorplan, clocking and the
  budgets at 5.882 ns, and the compact derivative.
- [Interface](doc/interface.rst): ports, register ring, registers, and the
  outcome where requests meet.
- [Design review](doc/design_review.rst).
- [Verification](doc/verification.rst): the testbench runs and what they leave
  out.
- [Integration notes](doc/integration.rst).
- [Spare cells](doc/spare_cells.rst), generated from the final layout.

## Open items

- Metal density is not checked. The block carries no metal fill, so the
  sign-off run leaves the kit's density rules out. Fill and density are left
  to the chip (integration notes, Left to the chip).
- The kit's extraction rules are nominal only, so the hand-off SPEF files of
  the three corners carry the same parasitics (sign-off scales them by 1.12
  and 0.88 itself).
- Dynamic drop is not checked.
- The margins are thin in two places: the clock skew is 0.527 ns against
  0.6 ns, because the SRAM clock pins are set 0.40 to 0.46 ns ahead of their
  read registers for the read path, and revision B's corr outputs keep
  +0.100 ns at 3.9 ns. The hold slack is +0.070 ns at the fast corner
  (release 2.0: +0.115 ns). The flow's own timing reads about 0.1 to 0.3 ns
  worse than sign-off's, so its figures are used for trends only (runs/35).
- The power figure rests on the locked bench's workload run, most of which
  is a table load over the ring, and leaves out glitches. A mode in which
  the LMS unit and the interpolator run without pause opens the gates more
  often (integration notes, Power).
- Sign-off's rtl check proves 15,534 of 16,209 compare points and runs
  random cycles on the other 675; the project's own proofs of the placed and
  final netlists are complete. The proof of the RTL against release 2.0's
  covers the units one by one, not the top, and leaves glitches on the gated
  clocks to the timing of the gates' enables (verification note, Clock
  gating).
- One sign-off mutant survives within the bars: the residual table 1
  wrapper's en_q stuck at 1 changes no output, only the macro's reads. Its
  test is the gate activity check, which fails on it; the locked bench
  cannot take one (verification note, Clock gating).
- The floorplan and spare check now runs on both revisions of both
  products: its edge rule plans wave_out in the north span for revision B
  (`make revb-floorplan`, with a bad case). It was run on the mainline's
  revision B in the clean-checkout run of runs/53, not on release 2.1 before.
- The hand-off SDC files name each port budget's reference pin, picked on
  the router's extraction; sign-off picks its own at each corner, so the SDC
  files must come from the same run as the netlist (integration notes,
  Hand-off views).
- The two VDD straps of release 2.0 are supply pins beside release 1.2's. A
  chip made for release 1.2 connects to release 2.1 as it stands; the drop
  figures assume via stacks at their 18 TopMetal2 crossings too (runs/38).
- Weaknesses of the bench are listed in the verification note: test mode
  before the first update is judged only in Verilator, test_mode raised part
  way through an update is not run, KERNEL_TERMS = 4 is not checked, and the
  counter saturation run is outside sign-off and CI.
- tb/pending and signoff/pending are empty: no sign-off mutant bar was
  missed, and no locked limit was found to misstate the requirements.
- Release 3.0's margins are thin in one place: the SRAM clock pins lead
  their read registers by 0.373 to 0.398 ns against the least of 0.368 ns,
  which the tree meets only with delay buffers sized to a window of 30 to
  40 ps (runs/50). Its clock insertion is 1.701 ns against the mainline's
  1.456 ns.
- Release 3.0 is not a drop-in for the mainline: its outline, pin positions
  and the west ports' layer (Metal5) differ (integration notes, Compact
  derivative). Its west-edge ports cross the table column as unbuffered
  Metal5 wires of about 800 µm.
- The derivative's global route leaves 126 gcells over capacity at the
  channel mouths of pairs 2 and 3, within the layer reserves; the detailed
  router ends with no violation. No reserve of the derivative's own was
  added (runs/49).
- doc/spare_cells.rst lists the mainline's spare cells only. The
  derivative's 72 groups are checked by the floorplan and spare check, but
  no list of them is committed.
- The derivative's power breakdown beside release 2.1's needs a sign-off
  folder of release 2.1 as its reference, so `make signoff-compact` runs it
  without one; runs/52 gives the comparison.
