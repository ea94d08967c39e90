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
through two pipeline stages.

<img src="doc/images/single_routed.png" width="480" alt="Routed layout of the derivative with one residual table: two facing pairs of coefficient tables and the residual table stacked on the west side, the LMS unit over them, the lanes to the east, the spare groups marked by squares">

The block is delivered as three products, each in two layouts:

| product | release | die | SRAMs | sign-off levels |
|---|---|---|---|---|
| mainline, drops into the 140 MHz block's place | 2.3 | 2,606,716 µm² | eight | `gavdos_lin_170`, `gavdos_lin_170-revb` |
| compact derivative | 3.2 | 2,140,074 µm² | eight | `gavdos_lin_170c`, `gavdos_lin_170c-revb` |
| derivative with one residual table | 4.1 | 1,984,983 µm² | five | `gavdos_lin_170m`, `gavdos_lin_170m-revb` |

In each product the base has the waveform exit on the east edge. Revision B,
an ECO on the routed base, moves it to the east end of the north edge and
tightens the corrected-sample output delay to 3.9 ns. Every layout carries
metal fill up to TopMetal1. Releases 2.3 and 3.2 share one RTL; release 4.1
holds the four residual tables in one SRAM, with RTL of its own whose ports
equal the mainline RTL's at every edge for every input sequence in the
functional mode. Each release keeps the outline and the pins of the release
before it (2.2, 3.1 and 4.0).

**The design is not signed off: the clock skew target is missed on every
level, while sign-off's own runs pass at every level.** The bases and
revisions B of all three products end in SIGNOFF PASS from clean checkouts in
`make signoff`, `make signoff-compact` and `make signoff-single` (runs/68);
the project's clock figures script, which those makes run, misses the skew on
every level and the least SRAM clock advance on two. The figures and their
cause stand under Open items and in tb/pending.
The kit's density deck runs in a configuration of its own for each level
(`signoff/NAME_density.toml`, drc only): every density rule is met but the
global TopMetal2 density (TM2.c, at least 25 %), which reads 0.00 % because
TopMetal2 belongs to the chip. That item stays open, under the density
configurations' names alone, and the chip must meet it (integration notes,
Left to the chip).

## Targets and results, releases 2.3, 3.2 and 4.1

Sign-off figures come from the whole sign-off runs in the makes of runs/68,
from clean checkouts, and equal runs/signoff.csv, which the record check holds
them to. A figure for revision B stands in parentheses where it differs from
the base's. Sign-off's extraction leaves the fill out. The clock figures are
taken with the fill.

| target | specification | mainline 2.3 | compact 3.2 | one residual table 4.1 | source |
|---|---|---|---|---|---|
| die area | 2.3: the 140 MHz block's outline; 3.2: at most 2,150,000 µm²; 4.1: at most 2,000,000 µm²; 1.6:1 | 2,606,716 µm² | 2,140,074 µm² | 1,984,983 µm² | sign-off goals, floorplan check |
| function | the locked bench; 4.1: every port equal to the mainline RTL's at every edge | 12 of 12 runs | 12 of 12 runs | 12 of 12 runs; lockstep equal over 4 million cycles (CI) and 6 x 20 million, both bad cases refused | sign-off bench, `make lockstep-short lockstep-long lockstep-cases` |
| LMS at a swap | the specification's LMS rules | directed tests pass with 3 and 4 terms, the unit before the mend refused | same RTL | pass, the unit before the mend refused | `make lms-swap lms-swap-cases` |
| power, workload run, typical corner | at most 48.0 mW | 41.1 mW (41.2 mW) | 39.5 mW (39.6 mW) | 41.0 mW | sign-off power |
| mission-mode power, after the table load | for the chip's budget | 49.2 mW typical (72.3 pJ), 60.0 mW fast (49.3 mW, 60.1 mW) | 47.6 mW typical (70.0 pJ per corrected sample), 58.1 mW fast (47.7 mW, 58.2 mW) | 49.8 mW typical (73.2 pJ), 60.4 mW fast (49.8 mW, 60.4 mW) | `make mission-power` |
| throughput, latency, waveform bus | 4 samples per cycle; at most 10, 7 kept; exactly 2 | 4.0, 7, 2 | 4.0, 7, 2 | 4.0, 7, 2 | bench workload run |
| setup at 170 MHz, slow corner, 5 % OCV, 210 ps uncertainty, extracted | met | +0.091 ns (+0.079 ns) | +0.232 ns | +0.157 ns | sign-off slack |
| hold, fast corner | met | +0.106 ns | +0.094 ns | +0.120 ns | sign-off slack |
| SRAM read paths | met | +0.129 ns | +0.232 ns | +0.170 ns | endpoint sorter on sign-off's timing |
| corr_samples output delay | 3.2 ns (revision B 3.9 ns) | +0.340 ns (+0.198 ns at 3.9 ns) | +1.007 ns (+0.307 ns) | +1.314 ns (+0.614 ns) | endpoint sorter, `make check-revb-sdc` |
| sensor, reference and wave_in inputs | 2.9, 2.9 and 3.6 ns | +0.475, +0.824, +0.948 ns | +0.398, +0.598, +0.899 ns | +0.275, +0.738, +0.592 ns | endpoint sorter |
| scan shift at 25 MHz | met | +4.049 ns | +3.701 ns | +4.309 ns | sign-off slack, mode shift |
| clock insertion and skew, slow corner with OCV, every register and SRAM clock pin, with the fill | at most 2.7 ns and 0.6 ns | 1.651 ns, **0.632 ns, missed** | 1.638 ns, **0.634 ns, missed** | 1.757 ns, **0.642 ns, missed** | own clock figures (runs/67) |
| SRAM clock advance over its read registers | at least 0.368 ns (the project's) | **0.298 ns, missed** | 0.462 ns | **0.360 ns, missed** | own clock figures |
| clock gates | enabled no more often than release 2.0 loads the group | 38 gates pass | 38 gates pass | 32 gates pass | gate activity check |
| utilization | about 60 % (mainline: its outline) | 51.7 % | 62.8 % | 60.6 % | sign-off placement |
| pins | each release's predecessor's | 391 pins equal to release 1.2's | 391 pins as the pin plan | 391 pins as the pin plan | `make check-pins`, `check-pin-plan` |
| static IR drop | 3 % per rail | 0.12 % (1.41 mV) VDD, 0.13 % (1.56 mV) VSS | 0.11 % (1.32 mV) VDD, 0.17 % (2.00 mV) VSS | 0.13 % (1.53 mV) VDD, 0.12 % (1.45 mV) VSS | sign-off ir |
| supply-grid current density | the technology LEF's DC average limit | worst 0.34 of the limit, on a Metal1 supply pin of a buffer (at the mission power of the old window, runs/68) | worst 0.56 of the limit, on a Metal1 supply pin of a buffer | worst 0.36 of the limit, on a Metal1 supply pin of a buffer | `make current-density` |
| metal density | the kit's density rules | every rule met but TM2.c | same | same | density configurations |
| DRC and LVS | clean | 0 markers, 153,177 instances matched | 0 markers, 118,649 instances matched | 0 markers, 118,086 instances matched | sign-off drc, lvs |
| spare cells | every register within 150 µm of a group | 101 groups, 1,516 cells, farthest register 140.0 µm | 72 groups, 1,072 cells, farthest register 141.7 µm | 80 groups, 1,220 cells, farthest register 137.6 µm | floorplan check, spare cell lists |
| ECO size | at most 3 % of the base's instances | 328 cells by sign-off's count | 0 | 0 | sign-off goals |
| equivalence | netlist equal to the RTL | own proofs of the placed and final netlists complete on all three; sign-off's rtl check proves 3,916 of 4,598 register next states (3,698 of 4,384 on 4.1), the rest on random cycles | | | `make equivalence`, sign-off |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | Liberty timed with the block's trees and extraction: corr_samples[0] 2.40 ns from clk (sign-off 2.45 ns) | 2.32 ns (2.57 ns) | 2.46 ns (2.56 ns) | `make handoff`, scripts/view_arcs.py (runs/68) |

## Releases

| release | what | commit | signed off by |
|---|---|---|---|
| 4.1, 3.2, 2.3 | the LMS unit's handling of a swap mended in both RTL sets, hand-off views timed with the block's trees and extraction, clock figures with OCV, new layouts of every product with the outlines and pins of 4.0, 3.1 and 2.2; base and revision B | this README's commit (layouts of `7f1e0f7`) | not signed off (runs/67 and 68): sign-off's whole runs SIGNOFF PASS, the clock skew target missed on every level |
| 4.0 | derivative with one residual table: the four residual tables in one 256x64 SRAM, in a die of 1,984,983 µm²; base and revision B | `36939f9` (layouts of `c0cde12`) | runs/61 to 66 |
| 3.1 | compact derivative with metal fill, the kit's density rules, current density and mission-mode power; base and revision B | `969070a` to `36939f9`, layouts of `23be5f7` | runs/58 and 59 (whole and release runs SIGNOFF PASS; density configurations open on TM2.c alone); fill and first runs 55 to 57 |
| 2.2 | mainline with metal fill, the kit's density rules, current density and mission-mode power; base and revision B | `969070a` to `36939f9`, layouts of `23be5f7` | runs/58 and 59 (whole and release runs SIGNOFF PASS; density configurations open on TM2.c alone); fill and first runs 55 to 57 |
| 3.0 | compact derivative of release 2.1: the same RTL in a die of 2,140,074 µm², base and revision B | `5ca1c7f` (figures of `6779b6b`) | runs/49 to 54 |
| 2.1 | 170 MHz with clock gating, at most 48.0 mW on the workload run, base and revision B | `5ca1c7f` (figures of `3836c4c`); also `c6b78a1` | runs/43 to 48, rebuilt in runs/53 |
| 2.0 | 170 MHz speed grade, base and revision B, M1's function | `d1cd8e8` (figures of `b9dcc5a`) | runs/40 to 42 |
| 1.2 | 140 MHz, metal revision M1 on the base and on revision B | `c582ee7` | runs/28 to 33 |
| 1.1 | 140 MHz, spare cells, decaps, stand-alone hand-off SDC | `a40b2bb` (layouts of `ca6fa0b`) | runs/25 to 27 |
| 1.0 | 140 MHz, base and revision B | `76a03e9` | runs/20 to 23 |

Each release builds from a checkout of its own commit with `make signoff`,
`make signoff-compact` or `make signoff-single`, and its sign-off records
stand in its runs. Releases 2.1 and 3.0 build from `5ca1c7f` without fill.
The tables of targets against results of releases 4.0, 3.1 and 2.2 stand in
the specification's release history. A sign-off of a commit older than
release 2.0 fails the lock check alone, since the lock holds M1's testbench
and the 170 MHz limits (design review, G2). The 140 MHz receiver is served by
release 1.2, and every bar of the 140 MHz limits
(`signoff/gavdos_lin.limits.toml`) is equal to or looser than the 170 MHz
one, which is stated, not signed off separately. The scripts and patch of
release 1.2's metal revision M1 stand in eco/release_1_2/, outside the build
and CI. The later layouts do not need them, and they run from a checkout of
`c582ee7`, where they sit in eco/ (runs/28 to 33).

## Revision B

`make revb` runs `eco/revb.tcl` on a copy of the base's routed database. It
moves the 72 wave_out pins to Metal2 at the east end of the north edge (bit 0
west-most), reroutes their nets, and times the result with
`constraints/revb/`, whose corr output delay is 3.9 ns. Cells are repaired
only where that leaves a miss, with every other cell locked and the clock
network untouched, and the result is filled from its own database. The
revision's sign-off configuration freezes ports, logic, clock tree, outline
and pins against the filled base and bounds the touched cells at 3 % of the
base's instances; `make check-revb-sdc` confirms the 3.9 ns. On the mainline
the ECO resized and moved two output buffers, and sign-off's frozen check
counts 328 cells added, resized or moved against the filled base, within the
bound of 1,490; the two derivatives are laid out against 3.9 ns already, and
there nothing was touched.

## Using the repository

The project needs the machine's EDA installation: the sign-off command
`signoff`, the tools listed in [tools/README.rst](tools/README.rst), OpenROAD,
KLayout, Verilator and ngspice. Which tool runs each step, with versions, is
in tools/. The build reads two environment variables:

| variable | must point to | read for |
|---|---|---|
| `PDK_ROOT` | the folder that holds the IHP SG13G2 kit as `ihp-sg13g2/libs.ref` | cell and SRAM Liberty, LEF, GDS and models |
| `FLOW_HOME` | the OpenROAD flow scripts' `flow` folder, which holds `platforms/ihp-sg13g2` | the platform's LEF views, RC settings, extraction rules and layer map |

`HOME` may be an empty folder, and `make tools-check` names any missing
command, variable or file. The test command, which CI runs through `.ci/run`:

    make ci

It runs sign-off's function checks of the mainline and of the derivative
with one residual table (`signoff run ... --only
lock,design,bench,coverage,mutants`), and for each product the flow through
global placement, the proof of the placed netlist, early sign-off, the
floorplan check and the pin check with their bad cases; for the mainline also
scan shift, four-state reset, gate activity, revision B's SDC, decap
capacitance and the current density check's small case, each with its bad
case; the short lockstep run against the mainline RTL with its two bad
cases; and the directed LMS tests on both RTL sets with their bad case. It
ends with a line `N passed, N failed`. On a clean clone with an empty
environment, `.ci/run` passed its 36 steps in 15 minutes 38 seconds at `c55e35b`, beside two sign-off makes, and in 10 minutes 15 seconds at `56d89d7` (runs/68).

`make signoff`, `make signoff-compact` and `make signoff-single` each
rebuild their product through the filled GDS, apply revision B and fill it,
and then run two groups side by side, one for each layout, the whole
sign-off runs taking turns: the whole run, mission-mode power, current
density, power breakdown, gate activity, scan shift, clock figures, the
floorplan, pin and spare checks, the proofs, the density run and the
hand-off views (GDS, LEF, Liberty at three corners, netlist, SPEF, and one
SDC for each mode), each own check with its bad cases. `make signoff` also
runs the RTL's own checks, the directed LMS tests, the release 2.0 proof and
the layout identity check; `make signoff-single` runs the four-state reset,
the counter saturation run, the directed LMS tests and the gate activity
check on its own RTL, and the long lockstep run with its bad cases. Keep to
two whole runs on a machine of 48 GB. From clean checkouts, with only PATH,
HOME, PDK_ROOT, FLOW_HOME and PYTHON_EXE set and THREADS of 4, the three
makes ran side by side (runs/68): `make signoff-compact` for 121 minutes,
`make signoff-single` for 142 minutes and `make signoff` for 179
minutes. All six whole runs end in SIGNOFF PASS. The compact derivative's
revision B run was ended by the kernel for memory, with three whole runs on
the machine, and passed when run again alone in the same clone. Besides the clock figures, which miss on every level, two own
steps failed on files that the new layouts changed: the spare cell lists,
regenerated in `011e91d`, and the mission window, whose end `c55e35b`
corrected. Both passed afterwards, in the same clones, and for the mainline's
mission window in the working build on equal layouts. Outputs go to `build/` (`build/compact/` and
`build/single/` for the derivatives). Each flow stage is redone when the
content of its inputs changes; `flow/` holds one script for each stage.

## Documents

- [Specification](doc/spec.rst), with the floorplan, clocking and the
  budgets at 5.882 ns, both derivatives and the release history.
- [Interface](doc/interface.rst): ports, register ring, registers, and the
  outcome where requests meet.
- [Design review](doc/design_review.rst).
- [Verification](doc/verification.rst): the testbench runs and what they leave
  out.
- [Integration notes](doc/integration.rst).
- Spare cells of the [mainline](doc/spare_cells.rst), the
  [compact derivative](doc/spare_cells_compact.rst) and the
  [derivative with one residual table](doc/spare_cells_single.rst), generated
  from the final layouts.

## Open items

- The clock figures, taken at the slow corner with the derates and the
  common path's credit, miss the 0.6 ns skew target on every level: 0.632 ns
  on the mainline, 0.634 ns on the compact derivative and 0.642 ns on the
  derivative with one residual table, revision B's trees being the bases'.
  The least SRAM clock advance of 0.368 ns is missed on the mainline
  (0.298 ns, table 3's residual SRAM) and on the derivative with one residual
  table (0.360 ns), though sign-off's timing of every SRAM read path is met.
  The SRAM clock pins lead their read registers by design and the latest
  registers lag the read registers by 0.1 to 0.2 ns; the trees, bounds and
  trims tried are in runs/67. The rows stand in tb/pending.
- The global TopMetal2 density (TM2.c) stays open in every density
  configuration, since TopMetal2 belongs to the chip; the chip's straps and
  fill must meet it.
- Release 4.1's ports equal the mainline RTL's only in the functional mode:
  scan_en raised without test_mode while the tables are in use makes the
  holding registers take the last word read (verification note, Derivative
  with one residual table). The lockstep comparison is an equivalence check
  and passes a fault that both RTL sets share; the directed LMS tests judge
  both sets on their own.
- Release 4.1's global route leaves 191 tracks over capacity at the mouth of
  the residual table's channel, within the layer reserves; the detailed
  router ends with no violation.
- Mission-mode power at the typical corner is over the 48.0 mW that the
  chip set for the workload run, which every product meets: 49.2 mW on the
  mainline, 47.6 mW on the compact derivative and 49.8 mW on the derivative
  with one residual table (runs/68).
  Release 1.2 draws 54.1 mW in the same window (runs/60). These figures go
  to the chip's power budget as they are. Release 1.2's fast corner was not
  run.
- Sign-off's extraction leaves the fill out, so its slacks are those without
  fill; the fill's effect is measured with the router's extraction only, and
  in the functional mode only (runs/55).
- The current density limits hold, by the kit's process specification, for
  eleven years at 105 °C; the slow corner is 125 °C and the kit gives no
  derating. Only DC current on the supply grid is judged.
- The mission window's times hold for sign-off's own build of the workload
  run; the bench's same-edge races make the project's simulator end the
  stream earlier (tools/README.rst).
- The kit's extraction rules are nominal only, so the hand-off SPEF files of
  the three corners carry the same parasitics. Dynamic drop is not checked.
- The hand-off Liberty views carry each corner's delays without the
  constraints' derates and clock uncertainty; against sign-off's timing of
  the same layout, an input's setup arc reads up to 0.27 ns less than
  sign-off asks (runs/68), so the chip must apply its own derates to the
  block's arcs.
- The flow's own timing reads up to 0.13 ns worse and up to 0.04 ns better
  than sign-off's (runs/67) and is used for trends only.
- The workload power rests on the locked bench's workload run, most of which
  is a table load over the ring, and leaves out glitches.
- Sign-off's rtl check leaves the lanes' product registers to random cycles
  (682 of 4,598 register next states in releases 2.3 and 3.2, 686 of 4,384 in release 4.1); the own proofs of the placed and final netlists are complete.
- Sign-off's mutant draws leave survivors within the bars in some runs
  (verification note, Clock gating and LMS picks at a swap); survivor 102
  needs a property that the update's step stays at most 42 while granted,
  and the survivor in the LMS unit's table request needs a ring access at
  the cycle after a swap that makes an apply pending. Neither was written.
- The hand-off SDC files name each port budget's reference pin, picked on
  the router's extraction, so they must come from the same run as the
  netlist (integration notes, Hand-off views).
- The derivatives are not drop-ins for the mainline, nor for each other:
  outlines, pin positions and the west ports' layer (Metal5) differ. The
  compact derivative's west ports cross the table column as unbuffered
  Metal5 wires of about 800 µm; release 4.1's enter beside the LMS strip,
  buffered at the pins.
- Weaknesses of the bench are listed in the verification note: test mode
  before the first update is judged only in Verilator, test_mode raised part
  way through an update is not run, and KERNEL_TERMS = 4 is run only by the
  directed LMS tests.
