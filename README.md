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
| mainline, drops into the 140 MHz block's place | 2.2 | 2,606,716 µm² | `gavdos_lin_170`, `gavdos_lin_170-revb` | this README's commit, layouts of `23be5f7` |
| compact derivative | 3.1 | 2,140,074 µm² | `gavdos_lin_170c`, `gavdos_lin_170c-revb` | this README's commit, layouts of `23be5f7` |

In each product the base has the waveform exit on the east edge. Revision B,
an ECO on the routed base, moves it to the east end of the north edge and
tightens the corrected-sample output delay to 3.9 ns. Releases 2.2 and 3.1
are releases 2.1 and 3.0 made ready for tapeout: every layout carries metal
fill up to TopMetal1, the kit's density rules run on it, the supply
grid's current density is checked, and the power of the block's mission is
measured beside that of the workload run. Every DEF through routing is
byte-equal to release 2.1's and 3.0's.

**All four levels are signed off** on the filled layouts, with the sign-off
configurations of record (`signoff/gavdos_lin_170.toml`, `gavdos_lin_170_revb.toml`,
`gavdos_lin_170c.toml`, `gavdos_lin_170c_revb.toml`): every check of the
specification's limits, drc, lvs and the routing check's trace of the fill
among them, ends in SIGNOFF PASS from clean checkouts (runs/58; revision
B's groups were run again whole in the same clones, all steps passed, after
the machine ran out of memory in the first makes), and
`signoff run --release` passes on all four with nothing open (runs/59). The
kit's density deck runs in a configuration of its own for each level
(`signoff/NAME_density.toml`, drc only, on the same GDS): every density rule
is met but the global TopMetal2 density (TM2.c, at least 25 %), which reads
0.00 % because TopMetal2 belongs to the chip and the block carries none. That
item stays open, under the density configurations' names alone, and must be
met at chip level (integration notes, Left to the chip). The filled DEF and GDS
are those of runs/56, so the releases keep their numbers.

## Targets and results, release 3.1 (compact derivative)

Release 3.1 is release 2.1's RTL in a die 17.5 % smaller, a level beside
the mainline, with metal fill. Sign-off figures come from the whole sign-off
runs of the base (`gavdos_lin_170c`) and revision B (`gavdos_lin_170c-revb`)
in `make signoff-compact` from a clean checkout of `b6d9d43` (runs/58), on
the layouts of runs/56, unless a row names another source. Sign-off's extraction leaves the fill
out, so beside each slack stands the change that the fill makes in the
router's extraction of the same layout (reports/6_fill_summary.rpt, runs/55);
the clock figures are taken with the fill.

| target | specification | base | revision B | source |
|---|---|---|---|---|
| die area | at most 2,150,000 µm², 1.6:1, long side east-west | 2,140,074 µm² (1,844.16 x 1,160.46 µm), core 1.603:1 in 301 rows | same | sign-off goals, floorplan check |
| power, workload run, typical corner | at most 48.0 mW | 39.3 mW | 39.4 mW | sign-off power, power breakdown |
| mission-mode power, after the table load (673,575 to 707,159 ns of the workload run) | for the chip's budget | 47.3 mW typical (69.6 pJ per corrected sample), 57.7 mW fast; release 1.2: 54.1 mW (96.6 pJ) | 47.4 mW typical (69.7 pJ), 57.8 mW fast | sign-off power on the window, `make mission-power`; release 1.2 `make release-1-2-mission-power` (runs/60) |
| throughput, latency, waveform bus | 4 samples per cycle; at most 10, release 2.1's 7 kept; exactly 2 | 4.0, 7, 2 | same RTL | bench workload run |
| setup at 170 MHz, slow corner, 5 % OCV, 210 ps uncertainty, extracted | met | +0.195 ns (sens_valid across the column); fill -0.029 ns | +0.195 ns; fill -0.029 ns | sign-off slack; fill stage |
| hold, fast corner | met | +0.121 ns; fill -0.001 ns | +0.121 ns; fill -0.001 ns | sign-off slack; fill stage |
| SRAM read paths | met | +0.240 ns; fill +0.004 ns | +0.240 ns; fill +0.004 ns | sign-off timing table; fill stage |
| corr_samples output delay | 3.2 ns (revision B 3.9 ns) | +1.165 ns at 3.2 ns; fill -0.054 ns | +0.465 ns at 3.9 ns; fill -0.054 ns | sign-off timing table, `make check-revb-sdc`; fill stage |
| west-edge inputs across the column | ref_*, sens_* 2.9 ns; wave_in 3.6 ns | +0.195 ns (sens), +0.903 ns (wave_in); fill at most -0.029 ns | same | sign-off timing table; fill stage |
| scan shift at 25 MHz | met | +3.616 ns setup; fill not timed in shift mode | +3.616 ns setup | sign-off slack, mode shift |
| clock insertion delay, every register and SRAM clock pin, with the fill | at most 2.7 ns | 1.734 ns (without fill 1.701 ns) | the base's tree, 1.734 ns | own clock figures script |
| clock skew, same pins, with the fill | at most 0.6 ns | 0.506 ns (without fill 0.497 ns) | 0.506 ns | own clock figures script |
| SRAM clock advance over its read registers, with the fill | at least 0.368 ns | 0.378 to 0.401 ns (without fill 0.373 to 0.398 ns) | 0.378 to 0.401 ns | own clock figures script |
| clock gates | enabled no more often than release 2.0 loads the group | 38 gates, each enabled in at most 2.2 % of the cycles | same | gate activity check |
| utilization | about 62 % | 62.3 % | 62.3 % | floorplan check |
| pins | the mainline's names, edges and bit order | 391 pins as the pin plan, every corr pin over its lane, 120 µm reserve free | wave_out in the reserve, bit 0 west-most | `make check-pin-plan`, `make check-revb-pin-plan` |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 | same | sign-off routing |
| static IR drop | 3 % per rail | 0.13 % (1.51 mV) on VDD, 0.17 % (2.01 mV) on VSS | same | sign-off ir, feeds at the assumed TopMetal2 crossings |
| supply-grid current density | the technology LEF's DC average limit on every VDD and VSS wire and via | worst 0.41 of the limit, on a 0.25 µm Metal1 supply pin of a buffer; rails 0.31, vias 0.04, TopMetal1 straps 0.02 | worst 0.41 | `make current-density`, at the mission-mode power |
| metal density | the kit's density rules | `gavdos_lin_170c_density.toml`, drc only: SIGNOFF PARTIAL gavdos_lin_170c-density, drc OPEN, 3 of 4 items passed; every rule met (Metal1 to Metal5 37.2 to 42.1 % over the die, Activ 37.8 %, GatPoly 22.9 %, TopMetal1 35.0 %), TM2.c open (TopMetal2 0.00 % against 25 %) | `gavdos_lin_170c_revb_density.toml`: SIGNOFF PARTIAL gavdos_lin_170c-revb-density, drc OPEN, 3 of 4 items passed; the same densities, TM2.c open | density configurations in `make signoff-compact` (runs/58); TM2.c in tb/pending under their names |
| DRC and LVS | clean | 0 markers, matched | same | sign-off drc, lvs |
| spare cells | every register within 150 µm of a group | 72 groups (7 x 8 grid and 16 in the channels), 1,072 cells, farthest register 142.1 µm | kept | floorplan and spare check, [doc/spare_cells_compact.rst](doc/spare_cells_compact.rst) |
| ECO size | at most 3 % of the base's 49,164 instances | | 0 cells touched, 72 nets rerouted | sign-off goals and frozen |
| equivalence | netlist equal to the RTL | proof of the placed and final netlists; sign-off rtl proves 15,534 of 16,209 points, 675 on random cycles | sign-off equiv against the base, own proof against the RTL | `make equivalence`, sign-off |

## Targets and results, release 2.2 (mainline)

The mainline drops into the place of the 140 MHz block of release 1.2: the
same outline, the same pins by name, edge, layer, shape and position, and
the same behaviour cycle for cycle. Release 2.2 is release 2.1 with metal
fill. Sign-off figures come from the whole sign-off runs of the base
(`gavdos_lin_170`) and revision B (`gavdos_lin_170-revb`) in `make signoff`
from a clean checkout of `b6d9d43` (runs/58), on the layouts of runs/56,
unless a row names another source. Beside each slack stands the change that the fill makes in the
router's extraction, as for the derivative; the clock figures are taken
with the fill. Run numbers refer to [runs/](runs/README.rst).

| target | specification | base | revision B | source |
|---|---|---|---|---|
| power, workload run, typical corner | at most 48.0 mW | 40.4 mW (release 2.0: 61.5 mW) | 40.5 mW | sign-off power, power breakdown |
| mission-mode power, after the table load (673,575 to 707,159 ns of the workload run) | for the chip's budget | 48.4 mW typical (71.1 pJ per corrected sample at 680 MS/s), 59.0 mW fast; release 1.2, the 140 MHz block, in the same window of its run: 54.1 mW (96.6 pJ at 560 MS/s) | 48.4 mW typical (71.2 pJ), 59.0 mW fast | sign-off power on the window, `make mission-power`; release 1.2 `make release-1-2-mission-power` (runs/60) |
| throughput | 4 samples per cycle | 4.0 | same RTL | bench workload run |
| latency, ADC word to corrected word | at most 10 cycles, release 1.2's 7 kept | 7 | same RTL | bench workload run |
| waveform bus latency | exactly 2 cycles | 2 | same RTL | bench workload run |
| setup at 170 MHz (5.882 ns), slow corner, 5 % OCV, 210 ps uncertainty, extracted | met | +0.198 ns (ring core register path); fill 0.000 ns | +0.100 ns (corr_samples at 3.9 ns); fill -0.040 ns | sign-off slack; fill stage |
| hold, fast corner | met | +0.070 ns; fill +0.008 ns | +0.119 ns; fill -0.004 ns | sign-off slack; fill stage |
| SRAM read paths | met | +0.261 ns; fill +0.006 ns | +0.261 ns; fill +0.006 ns | sign-off slack, endpoint sorter; fill stage |
| corr_samples output delay | 3.2 ns (revision B 3.9 ns) | +0.653 ns at 3.2 ns; fill -0.123 ns | +0.100 ns at 3.9 ns; fill -0.040 ns | sign-off slack, endpoint sorter, `make check-revb-sdc`; fill stage |
| scan shift at 25 MHz | met | +3.910 ns setup; fill not timed in shift mode | +3.910 ns setup | sign-off slack, mode shift |
| clock insertion delay, every register and SRAM clock pin, with the fill | at most 2.7 ns | 1.488 ns (without fill 1.456 ns) | 1.488 ns | own clock figures script |
| clock skew, same pins, with the fill | at most 0.6 ns | 0.541 ns (without fill 0.527 ns) | 0.541 ns | own clock figures script |
| SRAM clock advance over its read registers, with the fill | at least release 1.2's 0.368 ns | 0.410 to 0.467 ns (without fill 0.403 to 0.459 ns) | 0.410 to 0.467 ns | own clock figures script |
| clock gates | enabled no more often than release 2.0 loads the group | 38 gates, each enabled in at most 2.2 % of the cycles | same | gate activity check |
| cells | 31,000 planned, 62,000 ceiling | 40,956 synthesized, 38,515 without buffers and ties; 49,675 placed, 1,516 spare cells among them, fill and decaps aside | 37 hold buffers added, 14 cells resized, 7 moved | sign-off size and placement, revision B summary |
| outline | release 1.2's: core 2,014.08 x 1,258.74 µm | same, die 2,606,716 µm² | same | sign-off placement, floorplan check |
| utilization | 50 %, at most 52 % with the spares | 51.2 % | the base's cells and 37 hold buffers | floorplan check |
| pins | release 1.2's by name, edge, layer, shape and position | 391 pins equal, 6 VDD strap shapes added | 391 equal to release 1.2's revision B | `make check-pins`, `make check-revb-pins-table` |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5, no wire above | same | sign-off routing |
| static IR drop | 3 % per rail | 0.15 % (1.82 mV) on VDD, 0.11 % (1.29 mV) on VSS | 0.15 % (1.82 mV) on VDD, 0.11 % (1.35 mV) on VSS | sign-off ir, feeds at the assumed TopMetal2 crossings |
| supply-grid current density | the technology LEF's DC average limit on every VDD and VSS wire and via | worst 0.42 of the limit, on a 0.25 µm Metal1 supply pin of a buffer; rails 0.31, vias 0.04, TopMetal1 straps 0.01 | worst 0.45 | `make current-density`, at the mission-mode power |
| metal density | the kit's density rules | `gavdos_lin_170_density.toml`, drc only: SIGNOFF PARTIAL gavdos_lin_170-density, drc OPEN, 3 of 4 items passed; every rule met (Metal1 to Metal5 39.8 to 46.0 % over the die, Activ 38.0 %, GatPoly 25.3 %, TopMetal1 35.3 %), TM2.c open (TopMetal2 0.00 % against 25 %) | `gavdos_lin_170_revb_density.toml`: SIGNOFF PARTIAL gavdos_lin_170-revb-density, drc OPEN, 3 of 4 items passed; the same densities, TM2.c open | density configurations in `make signoff` (runs/58); TM2.c in tb/pending under their names |
| DRC and LVS | clean | 0 markers, LVS matched | same | sign-off drc, lvs |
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
| 3.1 | compact derivative with metal fill, the kit's density rules, current density and mission-mode power; base and revision B | this README's commit, layouts of `23be5f7` | runs/58 and 59 (whole and release runs SIGNOFF PASS; density configurations open on TM2.c alone); fill and first runs 55 to 57 |
| 2.2 | mainline with metal fill, the kit's density rules, current density and mission-mode power; base and revision B | this README's commit, layouts of `23be5f7` | runs/58 and 59 (whole and release runs SIGNOFF PASS; density configurations open on TM2.c alone); fill and first runs 55 to 57 |
| 3.0 | compact derivative of release 2.1: the same RTL in a die of 2,140,074 µm², base and revision B | `5ca1c7f` (figures of `6779b6b`) | runs/49 to 54 |
| 2.1 | 170 MHz with clock gating, at most 48.0 mW on the workload run, base and revision B | `5ca1c7f` (figures of `3836c4c`); also `c6b78a1` | runs/43 to 48, rebuilt in runs/53 |
| 2.0 | 170 MHz speed grade, base and revision B, M1's function | `d1cd8e8` (figures of `b9dcc5a`) | runs/40 to 42 |
| 1.2 | 140 MHz, metal revision M1 on the base and on revision B | `c582ee7` | runs/28 to 33 |
| 1.1 | 140 MHz, spare cells, decaps, stand-alone hand-off SDC | `a40b2bb` (layouts of `ca6fa0b`) | runs/25 to 27 |
| 1.0 | 140 MHz, base and revision B | `76a03e9` | runs/20 to 23 |

Each release builds from a checkout of its own commit with `make signoff`
(and `make signoff-compact` for the derivative), and its sign-off records
stand in its runs. Releases 2.1 and 3.0 build from `5ca1c7f` without fill
and with their sign-off as it was: the density rules are not in the locked
limits, and from release 2.2 on they run in the project's density
configurations, so an older commit's configurations leave them out. Because
the lock that sign-off compares holds M1's testbench and the 170 MHz limits
with the power goal, a sign-off of a commit older than release 2.0 fails the
lock check alone (design review, G2), and release 2.0's also fails the power
goal. The 140 MHz receiver is served by release 1.2. Every bar of the
140 MHz limits, which stay in `signoff/gavdos_lin.limits.toml`, is equal to
or looser than the 170 MHz one, so a die of release 2.1 or later also
serves a 140 MHz receiver; that is stated, not signed off separately.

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

Revision B starts from the base's routed database without fill, and the
fill stage then fills it from its own database; its TopMetal1 fill equals
the base's, which the frozen check compares against the filled base.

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
bad case, and the current density check on a small grid with one strap
narrowed, which it must refuse (`make current-density-small-case`). For the compact derivative it adds its flow through global
placement (`make compact-ci-flow`), the proof of its placed netlist, its
early sign-off, its floorplan check with eight bad cases and its pin plan
check with six. It prints each step's time and ends with a line `N passed, N
failed`. On a clean clone of commit `b8301b5` with an empty environment,
`.ci/run` passed its 25 steps in 4 minutes 48 seconds, beside two whole
sign-off runs (runs/58).

`make signoff` rebuilds the base through the filled GDS, applies the
revision B ECO to a copy of the base's database without fill and fills it,
and then runs two groups side by side, each with its steps one after
another:

- base: the whole sign-off run, the mission-mode power at the typical and
  fast corners (`make mission-power`), the current density check at the
  higher of the two powers with its bad case (`make current-density
  current-density-case`), the power breakdown by cell kind, unit and
  register group (`make power-breakdown`), the gate activity check on the
  final netlist with a fresh run of release 2.0's RTL, the scan shift on the
  routed netlist, the four-state reset, the clock figures, the floorplan
  check, the spare cell list check, the pin check against release 1.2, the
  counter saturation run (`make bench-saturation`, 5.4 million cycles, kept
  out of CI), the proof of the final netlist against the RTL, the proof of
  the RTL against release 2.0's (`make release-equivalence`), the hand-off
  views with their SDC check, the layout identity check with its case
  (`make layout-hashes-check layout-hashes-case`: the filled DEF and GDS of
  both revisions against runs/layouts_2_2_3_1.sha256) and the density
  configuration's drc (`make density-run`);
- revision B: its sign-off run, mission-mode power, current density check,
  power breakdown, gate activity check, scan shift, clock figures, floorplan
  and spare check with wave_out in the north span (`make revb-floorplan`,
  with a bad case), pin checks against the base and against release 1.2's
  revision B, SDC check, the proof of its netlist against the RTL, the check
  of both mission-mode configurations' window against a fresh run of
  sign-off's own workload build with its bad case (`make
  mission-window-check mission-window-case`), its density configuration's
  drc (`make revb-density-run`) and its hand-off views.

Each own check has its bad cases, and each group ends with a line `N passed,
N failed`. The whole sign-off runs and the density runs take turns, one at
a time. The hand-off
views (the filled GDS, LEF, Liberty at three corners, netlist, SPEF, and one
SDC for each mode, func for timing and shift for scan) go to
`build/handoff/base` and `build/handoff/revb`. From a clean checkout of
commit `b6d9d43`, with only PATH, HOME, PDK_ROOT, FLOW_HOME and PYTHON_EXE
set, `make signoff` ran for 2 hours 23 minutes on the project's build
machine (15 cores, THREADS of 4, beside the derivative's run and, for part
of it, a release run): the base's whole run ended in SIGNOFF PASS, its
group passed 22 steps, and its density run ended drc OPEN on TM2.c alone.
Revision B's whole run was ended by the machine's out-of-memory killer, with
three whole runs on the machine, so the make ended with exit 2; `make
signoff-revb` run again in the same clone passed all 19 steps, its whole run
in SIGNOFF PASS (runs/58). Keep to two whole runs on a machine of 48 GB. The filled
DEF and GDS files equal run 56's. Its longest steps are the whole sign-off
runs and the density runs (about 30 to 60 minutes each, one after the
other); synthesis and both layouts with their fill took two minutes.
`signoff run --release` passes on both configurations with nothing open
(runs/59).

`make signoff-compact` does the same for the compact derivative
(`make VARIANT=compact signoff`, outputs under `build/compact/`): the base
group runs the whole sign-off run, the mission-mode power, the current
density check with its bad case, the power breakdown, the gate activity
check on the final netlist, scan shift, clock figures, the floorplan check
with its bad cases, the spare cell list check with its bad case, the pin
plan check with its bad cases (`make check-pin-plan check-pin-plan-cases`),
the proof of the final netlist and the hand-off views with their SDC check;
the revision B group runs its sign-off run, mission-mode power, current
density check, power breakdown, gate activity check, scan shift, clock
figures, floorplan check with its bad case, pin checks against the base and
against the pin plan, SDC check, proof, the mission window check with its
bad case, its density run and hand-off views. The checks that judge the
RTL alone stay with `make signoff`. From a clean checkout of commit
`b6d9d43` it took 2 hours 7 minutes beside the mainline's run; the base's
whole run ended in SIGNOFF PASS with 19 steps passed, revision B's was
ended by the out-of-memory killer as the mainline's was, and its group,
run again in the same clone, passed all 19 steps with the whole run in
SIGNOFF PASS; both density runs ended drc OPEN on TM2.c alone (runs/58). `signoff run --release` passes on both
derivative configurations with nothing open (runs/59).

`make release-1-2-mission-power release-1-2-mission-window-check
release-1-2-mission-window-case` measures release 1.2's base with M1 in the
mission window at 140 MHz (runs/60). It builds release 1.2 from commit
`c582ee7` with that commit's own make, in a checkout of its own under
`build/release_1_2/src` (`R12_SRC`), so it needs the project's history, and
builds release 1.2's layout first when that checkout holds none.

Outputs go to `build/`. Each flow stage is redone when the content of its
inputs changes. The flow runs synthesis, floorplan, placement, clock tree,
routing, an ECO on the routed database for hold, slew and capacitance, and
finishing (filler and decap cells, checks, extraction), and metal fill;
`flow/` holds one script for each.

## Documents

- [Specification](doc/spec.rst), with the floorplan, clocking and the
  budgets at 5.882 ns, and the compact derivative.
- [Interface](doc/interface.rst): ports, register ring, registers, and the
  outcome where requests meet.
- [Design review](doc/design_review.rst).
- [Verification](doc/verification.rst): the testbench runs and what they leave
  out.
- [Integration notes](doc/integration.rst).
- Spare cells of the [mainline](doc/spare_cells.rst) and of the
  [compact derivative](doc/spare_cells_compact.rst), generated from the
  final layouts.

## Open items

- The kit's density deck runs only in the density configurations, and
  there the global TopMetal2 density (TM2.c, at least 25 %) stays open on
  every layout: it reads 0.00 %, because TopMetal2 belongs to the chip and
  the block carries none. Its rows in tb/pending name the four density
  configurations alone. Every other density rule passes with the fill. The
  chip's TopMetal2 straps and fill must meet the rule, and the density rules
  must run on the filled chip (integration notes, Left to the chip).
- The 170 MHz grade draws less in the mission window than the 140 MHz block
  that it replaces: release 1.2's base with M1 draws 54.1 mW (96.6 pJ per
  corrected sample at 560 MS/s) from the interpolator enable's rise to the
  end of the sustained stream of the same workload test (runs/60), the
  mainline 48.4 mW (71.1 pJ at 680 MS/s) and the derivative 47.3 mW
  (69.6 pJ), at the typical corner (runs/58). The mainline's 48.4 mW is
  still over the 48.0 mW that the chip set for the workload run, and 59.0 mW
  at the fast corner; the specification's limit is on the workload run
  (40.4 and 39.3 mW), which both meet. The figures go to the chip's power
  budget as they are (integration notes, Power). Release 1.2's fast corner
  was not run.
- Sign-off's extraction leaves the fill out, so its slacks are those without
  fill. The fill's effect is measured with the router's extraction only, and
  in the functional mode only. Revision B's corr outputs of the mainline
  lose 0.040 ns of their +0.100 ns there, and the derivative's sensor inputs
  0.029 ns of +0.195 ns (runs/55). The shift mode, with +3.6 ns, was not
  timed with the fill.
- The current density limits of the technology LEF hold, by the kit's
  process specification, for eleven years at 105 °C; the block's slow corner
  is 125 °C and the kit gives no derating. The check leaves out the process
  specification's absolute limits for narrow wires, judges DC current on the
  supply grid only (no AC current of signal and clock nets, no metal inside
  the cells or SRAMs), and takes each segment's narrowest width under it,
  which overstates the worst figures on cell pins (up to 0.45 of the limit) by up
  to about 1.8 times.
- The mission window's times hold for sign-off's own build of the workload
  run. The bench has same-edge races, and the project's simulator ends the
  stream 1.0 to 2.7 µs earlier, so the window's build runs in Verilator
  (tools/README.rst). `make mission-window-check` fails when the times move.
- The kit's extraction rules are nominal only, so the hand-off SPEF files of
  the three corners carry the same parasitics (sign-off scales them by 1.12
  and 0.88 itself). The hand-off SPEF files include the fill; sign-off's do
  not.
- Dynamic drop is not checked.
- The margins are thin in a few places: the mainline's clock skew is 0.541 ns
  with the fill against 0.6 ns, because the SRAM clock pins are set 0.41 to
  0.47 ns ahead of their read registers for the read path; revision B's corr
  outputs keep +0.100 ns at 3.9 ns without the fill; the hold slack is
  +0.070 ns at the fast corner (release 2.0: +0.115 ns); the derivative's
  SRAM clock pins lead their read registers by 0.378 to 0.401 ns with the
  fill against the least of 0.368 ns (0.373 to 0.398 ns without it, runs/50
  and 55). The flow's own timing reads about 0.1 to 0.3 ns worse than
  sign-off's, so its figures are used for trends and changes only (runs/35).
- The workload power figure rests on the locked bench's workload run, most of
  which is a table load over the ring, and leaves out glitches.
- Sign-off's rtl check proves 15,534 of 16,209 compare points and runs
  random cycles on the other 675; the project's own proofs of the placed and
  final netlists are complete. The proof of the RTL against release 2.0's
  covers the units one by one, not the top, and leaves glitches on the gated
  clocks to the timing of the gates' enables (verification note, Clock
  gating).
- Sign-off's mutants leave survivors within the bars: the residual table 1
  wrapper's en_q stuck at 1 in every run, and in some runs the interpolator's
  coef_en stuck at 1 and the upper bound of its coefficient gate's enable held
  at 1. The first two change no output, only the macros' reads, and the gate
  activity check fails on each. The third the gate activity check passes: it
  needs a property that the update's step stays at most 42 while granted,
  which was not written (verification note, Clock gating). The locked bench
  cannot take a test for any of them.
- The hand-off SDC files name each port budget's reference pin, picked on
  the router's extraction; sign-off picks its own at each corner, so the SDC
  files must come from the same run as the netlist (integration notes,
  Hand-off views).
- The two VDD straps of release 2.0 are supply pins beside release 1.2's. A
  chip made for release 1.2 connects to releases 2.0 to 2.2 as they stand;
  the drop figures assume via stacks at their 18 TopMetal2 crossings too
  (runs/38).
- Weaknesses of the bench are listed in the verification note: test mode
  before the first update is judged only in Verilator, test_mode raised part
  way through an update is not run, KERNEL_TERMS = 4 is not checked, and the
  counter saturation run is outside sign-off and CI.
- The derivative is not a drop-in for the mainline: its outline, pin
  positions and the west ports' layer (Metal5) differ (integration notes,
  Compact derivative). Its west-edge ports cross the table column as
  unbuffered Metal5 wires of about 800 µm. Its clock insertion is 1.734 ns
  with the fill against the mainline's 1.488 ns.
- The derivative's global route leaves 126 gcells over capacity at the
  channel mouths of pairs 2 and 3, within the layer reserves; the detailed
  router ends with no violation. No reserve of the derivative's own was
  added (runs/49).
- The derivative's power breakdown beside release 2.1's needs a sign-off
  folder of release 2.1 as its reference, so `make signoff-compact` runs it
  without one; runs/52 gives the comparison.
