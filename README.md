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
| mainline, drops into the 140 MHz block's place | 2.2 | 2,606,716 µm² | eight | `gavdos_lin_170`, `gavdos_lin_170-revb` |
| compact derivative | 3.1 | 2,140,074 µm² | eight | `gavdos_lin_170c`, `gavdos_lin_170c-revb` |
| derivative with one residual table | 4.0 | 1,984,983 µm² | five | `gavdos_lin_170m`, `gavdos_lin_170m-revb` |

In each product the base has the waveform exit on the east edge. Revision B,
an ECO on the routed base, moves it to the east end of the north edge and
tightens the corrected-sample output delay to 3.9 ns. Every layout carries
metal fill up to TopMetal1. Releases 2.2 and 3.1 share one RTL; release 4.0
holds the four residual tables in one SRAM, with RTL of its own whose ports
equal release 3.1's at every edge for every input sequence in the functional
mode.

**Every level is signed off.** Release 4.0's base and revision B end in
SIGNOFF PASS from a clean checkout in `make signoff-single`, and `signoff run
--release` passes on both with nothing open (runs/65 and 66). Releases 2.2
and 3.1 were signed off in runs/58 and 59; their synthesized netlist and
their filled DEF and GDS rebuild byte-equal from this commit (runs/65), so
their sign-off stands. The kit's density deck runs in a configuration of its
own for each level (`signoff/NAME_density.toml`, drc only): every density
rule is met but the global TopMetal2 density (TM2.c, at least 25 %), which
reads 0.00 % because TopMetal2 belongs to the chip. That item stays open,
under the density configurations' names alone, and the chip must meet it
(integration notes, Left to the chip).

## Targets and results, release 4.0 (derivative with one residual table)

Sign-off figures come from the whole sign-off runs of the base
(`gavdos_lin_170m`) and revision B (`gavdos_lin_170m-revb`) in `make
signoff-single` from a clean checkout of `02429c6` (runs/65), whose layouts
and figures equal those of the runs with --record (runs/64), unless a row
names another source. Sign-off's extraction leaves the fill out; the clock
figures are taken with the fill.

| target | specification | base | revision B | source |
|---|---|---|---|---|
| die area | at most 2,000,000 µm², 1.6:1, long side east-west | 1,984,983 µm² (1,774.08 x 1,118.88 µm), core 1.600:1 in 290 rows | same | sign-off goals, floorplan check |
| function | every port equal to release 3.1's at every edge | locked bench, 12 of 12 runs; lockstep against release 3.1's RTL equal over 4 million cycles (CI) and 6 x 20 million (sign-off make); both bad cases refused | same RTL | sign-off bench, `make lockstep-short lockstep-long lockstep-cases` |
| power, workload run, typical corner | at most 48.0 mW | 40.8 mW | 40.8 mW | sign-off power |
| mission-mode power, after the table load | for the chip's budget | 49.6 mW typical (73.0 pJ per corrected sample at 680 MS/s), 60.2 mW fast | 49.7 mW typical (73.1 pJ), 60.2 mW fast | `make mission-power`; release 3.1 47.3 mW (69.6 pJ) |
| throughput, latency, waveform bus | 4 samples per cycle; at most 10, 7 kept; exactly 2 | 4.0, 7, 2 | same RTL | bench workload run |
| setup at 170 MHz, slow corner, 5 % OCV, 210 ps uncertainty, extracted | met | +0.126 ns (a flag of the residual wrapper's holding registers) | +0.126 ns | sign-off slack |
| hold, fast corner | met | +0.131 ns | +0.131 ns | sign-off slack |
| SRAM read paths | met | +0.143 ns (residual table), +0.243 ns (coefficient tables) | same | endpoint sorter on sign-off's timing |
| corr_samples output delay | 3.2 ns (revision B 3.9 ns) | +1.001 ns at 3.2 ns | +0.301 ns at 3.9 ns | endpoint sorter, `make check-revb-sdc` |
| west-edge inputs | sens_* 2.9 ns, wave_in 3.6 ns, ref_* 2.9 ns | +0.358 ns (sens), +0.571 ns (wave_in), +1.303 ns (ref) | same | endpoint sorter |
| scan shift at 25 MHz | met | +4.174 ns setup | same | sign-off slack, mode shift |
| clock insertion and skew, every register and SRAM clock pin, with the fill | at most 2.7 ns and 0.6 ns | 1.764 ns, 0.589 ns | the base's tree, 1.764 ns, 0.589 ns | own clock figures script |
| SRAM clock advance over its read registers, with the fill | at least 0.368 ns | 0.410 to 0.448 ns | same tree | own clock figures script |
| clock gates | enabled no more often than release 2.0 loads the group | 32 gates pass, the residual wrapper's six with exactly release 2.0's counts of the four tables' loads | same | gate activity check, own table |
| utilization | about 60 % | 60.8 % | same | sign-off placement |
| pins | the mainline's names, edges and bit order; west ports beside the LMS strip | 391 pins as the pin plan, every corr pin over its lane, 120 µm reserve free | wave_out in the reserve, bit 0 west-most | `make check-pin-plan`, `check-revb-pin-plan` |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 | same | sign-off routing |
| static IR drop | 3 % per rail | 0.20 % (2.36 mV) on VDD, 0.24 % (2.93 mV) on VSS | same | sign-off ir |
| supply-grid current density | the technology LEF's DC average limit | worst 0.50 of the limit, on a 0.26 µm Metal1 supply pin of a NAND gate | worst 0.50 of the limit | `make current-density`, at the mission-mode power |
| metal density | the kit's density rules | `gavdos_lin_170m_density.toml`, drc only: SIGNOFF PARTIAL, drc OPEN, 3 of 4 items passed; every rule met (Metal1 to Metal5 38.0 to 43.4 % over the die, Activ 38.5 %, GatPoly 24.0 %, TopMetal1 35.0 %), TM2.c open (TopMetal2 0.00 % against 25 %) | `gavdos_lin_170m_revb_density.toml`: SIGNOFF PARTIAL, drc OPEN, 3 of 4 items passed; the same densities within 0.04 %, TM2.c open | density configurations in `make signoff-single`; TM2.c in tb/pending under their names |
| DRC and LVS | clean | 0 markers, 118,100 instances matched | same | sign-off drc, lvs |
| spare cells | every register within 150 µm of a group | 80 groups, 1,220 cells, farthest register 138.5 µm | kept | floorplan check, [doc/spare_cells_single.rst](doc/spare_cells_single.rst) |
| ECO size | at most 3 % of the base's 48,727 instances | | 0 cells touched | sign-off goals and frozen |
| equivalence | netlist equal to the RTL | proof of the placed and final netlists against the derivative's RTL; sign-off's rtl check proves 14,045 of 14,737 points, 692 on random cycles | sign-off equiv against the base, own proof against the RTL | `make equivalence`, sign-off |

## Releases 3.1 and 2.2

Their tables of targets against results stand in the specification's release
history, as they were signed off in runs/58 and 59: release 3.1 at 39.3 mW
with setup +0.195 ns, hold +0.121 ns and skew 0.506 ns, and release 2.2 at
40.4 mW with setup +0.198 ns, hold +0.070 ns and skew 0.541 ns (revision B
+0.100 ns at 3.9 ns). Release 4.0 changed the layout scripts only behind
settings of its own, and the layout identity check holds both releases'
filled DEF and GDS to runs/layouts_2_2_3_1.sha256 in `make signoff` and
`make signoff-compact`.

## Releases

| release | what | commit | signed off by |
|---|---|---|---|
| 4.0 | derivative with one residual table: the four residual tables in one 256x64 SRAM, in a die of 1,984,983 µm²; base and revision B | this README's commit (layouts of `c0cde12`) | runs/61 to 66 |
| 3.1 | compact derivative with metal fill, the kit's density rules, current density and mission-mode power; base and revision B | `969070a` and later, layouts of `23be5f7` | runs/58 and 59 (whole and release runs SIGNOFF PASS; density configurations open on TM2.c alone); fill and first runs 55 to 57 |
| 2.2 | mainline with metal fill, the kit's density rules, current density and mission-mode power; base and revision B | `969070a` and later, layouts of `23be5f7` | runs/58 and 59 (whole and release runs SIGNOFF PASS; density configurations open on TM2.c alone); fill and first runs 55 to 57 |
| 3.0 | compact derivative of release 2.1: the same RTL in a die of 2,140,074 µm², base and revision B | `5ca1c7f` (figures of `6779b6b`) | runs/49 to 54 |
| 2.1 | 170 MHz with clock gating, at most 48.0 mW on the workload run, base and revision B | `5ca1c7f` (figures of `3836c4c`); also `c6b78a1` | runs/43 to 48, rebuilt in runs/53 |
| 2.0 | 170 MHz speed grade, base and revision B, M1's function | `d1cd8e8` (figures of `b9dcc5a`) | runs/40 to 42 |
| 1.2 | 140 MHz, metal revision M1 on the base and on revision B | `c582ee7` | runs/28 to 33 |
| 1.1 | 140 MHz, spare cells, decaps, stand-alone hand-off SDC | `a40b2bb` (layouts of `ca6fa0b`) | runs/25 to 27 |
| 1.0 | 140 MHz, base and revision B | `76a03e9` | runs/20 to 23 |

Each release builds from a checkout of its own commit with `make signoff`,
`make signoff-compact` or `make signoff-single`, and its sign-off records
stand in its runs. Releases 2.1 and 3.0 build from `5ca1c7f` without fill.
A sign-off of a commit older than release 2.0 fails the lock check alone,
since the lock holds M1's testbench and the 170 MHz limits (design review,
G2). The 140 MHz receiver is served by release 1.2, and every bar of the
140 MHz limits (`signoff/gavdos_lin.limits.toml`) is equal to or looser than
the 170 MHz one, which is stated, not signed off separately.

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
the ECO touched 58 cells; the two derivatives are laid out against 3.9 ns
already, and there it touched none.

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
case; and the short lockstep run against release 3.1's RTL with its two bad
cases. It ends with a line `N passed, N failed`. On clean clones with an
empty environment, `.ci/run` passed its 34 steps in 9 minutes 20 seconds at
`02429c6`, beside a whole sign-off run (runs/65), and in 6 minutes 57
seconds at `71752b8`.

`make signoff`, `make signoff-compact` and `make signoff-single` each
rebuild their product through the filled GDS, apply revision B and fill it,
and then run two groups side by side, one for each layout, the whole
sign-off runs taking turns: the whole run, mission-mode power, current
density, power breakdown, gate activity, scan shift, clock figures, the
floorplan, pin and spare checks, the proofs, the density run and the
hand-off views (GDS, LEF, Liberty at three corners, netlist, SPEF, and one
SDC for each mode), each own check with its bad cases. `make signoff` also
runs the RTL's own checks, the release 2.0 proof and the layout identity
check; `make signoff-single` runs the four-state reset, the counter
saturation run and the gate activity check on its own RTL, and the long
lockstep run with its bad cases. Keep to two whole runs on a machine of
48 GB. From a clean checkout of `02429c6`, with only PATH, HOME, PDK_ROOT, FLOW_HOME and PYTHON_EXE set, `make signoff-single` ran for 84 minutes with THREADS of 4: both whole runs ended in SIGNOFF PASS and 41 of 44 steps passed. The power breakdown, its case and revision B's breakdown failed on the residual wrapper's name, which the script did not know; mended in `5bf2268`, the three passed in the same clone, whose layouts rebuilt byte-equal (runs/65). Outputs go to `build/` (`build/compact/` and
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

- The global TopMetal2 density (TM2.c) stays open in every density
  configuration, since TopMetal2 belongs to the chip; the chip's straps and
  fill must meet it.
- Release 4.0's clock margins are thin: the skew over every register and
  SRAM clock pin is 0.589 ns against 0.6 ns, because the upper channels'
  registers arrive late and the SRAM clock pins lead their read registers by
  at least 0.368 ns. The tree stage cannot set the SRAM pins on its
  placement estimate, which the routes move by up to 0.3 ns, so the hold ECO
  trims them on the extracted routes (runs/63). No delay buffer size moves
  table 2's pin into the trim's window with its 0.03 ns margins, and it
  passes the figures with the fill with less than that.
- Release 4.0's ports equal release 3.1's only in the functional mode:
  scan_en raised without test_mode while the tables are in use makes the
  holding registers take the last word read (verification note, Derivative
  with one residual table). The lockstep comparison is an equivalence check
  and passes a fault that both RTL sets share.
- Release 4.0's global route leaves 208 tracks over capacity at the mouth of
  the residual table's channel, within the layer reserves; the detailed
  router ends with no violation.
- Mission-mode power at the typical corner is over the 48.0 mW that the
  chip set for the workload run, which every product meets, in the mainline
  (48.4 mW) and in release 4.0 (49.6 mW, against release 3.1's 47.3 mW).
  On the workload run release 4.0 draws 1.45 mW more than release 3.1, of
  which 1.44 mW is in repair buffers and 0.80 mW in the input port buffers,
  which now stand at the pins and drive the wires to the ring node, the
  interpolator and waveform stage 1 (power breakdown beside run 58's,
  runs/65). Release 1.2 draws 54.1 mW in the same window (runs/60).
  These figures go to the chip's power budget as they are. Release 1.2's
  fast corner was not run.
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
- The flow's own timing reads about 0.1 to 0.3 ns worse than sign-off's and
  is used for trends only (runs/35).
- The workload power rests on the locked bench's workload run, most of which
  is a table load over the ring, and leaves out glitches.
- Sign-off's rtl check leaves the lanes' product registers to random cycles
  (675 points in releases 2.2 and 3.1, 692 in release 4.0); the own proofs of
  the placed and final netlists are complete.
- Sign-off's mutant draws leave survivors within the bars in some runs
  (verification note, Clock gating); survivor 102 needs a property that the
  update's step stays at most 42 while granted, which was not written.
- The hand-off SDC files name each port budget's reference pin, picked on
  the router's extraction, so they must come from the same run as the
  netlist (integration notes, Hand-off views).
- The derivatives are not drop-ins for the mainline, nor for each other:
  outlines, pin positions and the west ports' layer (Metal5) differ. The
  compact derivative's west ports cross the table column as unbuffered
  Metal5 wires of about 800 µm; release 4.0's enter beside the LMS strip,
  buffered at the pins.
- Weaknesses of the bench are listed in the verification note: test mode
  before the first update is judged only in Verilator, test_mode raised part
  way through an update is not run, and KERNEL_TERMS = 4 is not checked.
