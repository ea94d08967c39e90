# Gavdos-LIN

Gavdos-LIN is the digital linearizer behind the four-way time-interleaved
12-bit ADC of a radar receiver, in the IHP SG13G2 kit. At 140 MHz it takes one
word of four samples per cycle and returns four corrected 16-bit samples,
without stalls. Each sample passes a polynomial kernel whose coefficients are
interpolated from per-phase tables by temperature and supply, plus a residual
that an LMS unit learns from a slow reference converter. The block also
carries the chirp generator's 72-bit waveform bus through two pipeline
stages. Eight SRAMs hold the tables.

<img src="doc/images/placed.png" width="480" alt="Placed layout: SRAM column on the west, interpolator and LMS strips, four lane regions">

The block is **not signed off**. It is placed and checked through global
placement. The clock tree, routing, GDS and the full sign-off run have not
been done yet.

## Targets and results

Figures come from commit `COMMIT` unless a row says otherwise. The run
numbers refer to [runs/](runs/README.rst).

| target | specification | measured | source |
|---|---|---|---|
| throughput | 4 samples per cycle | 4.000 | bench workload run, sign-off bench check |
| latency, ADC word to corrected word | at most 10 cycles | 7 | bench workload run |
| waveform bus latency | exactly 2 cycles | 2 | bench workload run |
| core clock at the slow corner, 5 % OCV, 210 ps uncertainty | 140 MHz (7.142 ns) | setup WNS +0.291 ns, TNS 0, at global placement with ideal clocks | run 07 |
| hold, fast corner | met | not run | |
| cells | 31,000 planned, 62,000 ceiling | 38,731 without synthesis buffers and ties (KERNEL_TERMS 3) | synthesis |
| outline | 1.6:1, 50 % utilization | core 2,099.04 x 1,311.66 µm (1.600), 45.2 % placed, 49.6 % with the growth still to come | run 07, floorplan check |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 in the flow settings, not yet routed | floorplan check |
| clock insertion delay and skew | 2.7 ns and 0.6 ns | not run (no clock tree yet) | |
| static IR drop | 3 % per rail | not run | |
| equivalence of the placed netlist with scan to the RTL | proved | equivalent | CI |
| early sign-off (constraints and taps) on the placed layout | pass | SIGNOFF PARTIAL, no failure | CI |

## Using the repository

The project needs the machine's EDA installation: the sign-off command
`signoff`, the tools listed in [tools/README.rst](tools/README.rst), OpenROAD,
Verilator and the IHP SG13G2 kit under `$PDK_ROOT`. Which tool runs each step,
with versions, is in tools/.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/gavdos_lin.toml --only lock,design,bench,mutants`, the
flow from synthesis through global placement (`make ci-flow`), the
equivalence proof of the placed netlist (`make eqcheck`), early sign-off on
the placed layout (`make signoff-early`), the floorplan and scan check with
its two bad cases (`make check-floorplan check-floorplan-cases`), a scan
shift through all eight chains of the placed netlist (`make scan-shift`) and a
four-state reset simulation of the RTL (`make four-state`), each with a bad
case. It ends with a line `N passed, N failed`.

Outputs go to `build/`. Each flow stage is redone when the content of its
inputs changes.

## Documents

- [Specification](doc/spec.rst), with the floorplan and clocking.
- [Interface](doc/interface.rst): ports, register ring, registers, and the
  outcome where requests meet.
- [Design review](doc/design_review.rst).
- [Verification](doc/verification.rst): the testbench runs and what they leave
  out.
- [Integration notes](doc/integration.rst).

## Open items

- The clock tree, routing, antenna repair, fill, GDS, power and IR drop, and
  the full sign-off in both modes are not built yet.
- Two mutants survive: a clock gate's test pin, whose effect the specification leaves open, and a counter's saturation at 65,535 (see doc/verification.rst).
- Coverage is added to CI at RTL freeze.
- Revision B is not built.
