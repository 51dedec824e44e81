# utr

utr is the upstream burst timing tracker and polyphase resampler of a DOCSIS
headend burst receiver, hardened as one flat partition in IHP SG13G2. It takes
four channels of 12-bit I/Q samples at two samples per symbol, finds each
granted burst's preamble, measures its timing to 1/64 sample, resamples the
burst with an NCO-driven polyphase FIR and hands one corrected sample per core
cycle to the demodulator. core_clk runs at 133.12 MHz, and seven SRAM macros sit
inside the partition.

![routed utr](runs/utr_routed.png)

The specification is in [doc/plan.rst](doc/plan.rst) and
[doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst), the integration notes in
[doc/integration.rst](doc/integration.rst), and the runs in
[runs/index.rst](runs/index.rst).

## Release 1.0

Release 1.0 of both revisions is commit 215e81a. From a clean checkout of that
commit with an empty build folder, `make signoff` rebuilt both revisions to GDS
with their hand-off views in 24 minutes on eight threads, and ran both whole
sign-offs at the release bars:

| revision | command | verdict |
|---|---|---|
| utr (base, headend) | `signoff run signoff/utr.toml --release` | `SIGNOFF PASS`, 31 checks passed |
| utr_eco (outdoor stepping) | `signoff run signoff/utr_eco.toml --release` | `SIGNOFF PASS`, 32 checks passed |

In the same run the project's own checks passed on both layouts (reset check,
scan shift through all eight chains, hold buffers, utilization, and the ECO's
supply grid against the base), and the equivalence proof of the ECO netlist
against the RTL held. The figures below are from that run and match
[runs/signoff.csv](runs/signoff.csv), which the record check compares them
with. [runs/release.rst](runs/release.rst) describes the run.
[signoff/pending](signoff/pending) holds no row. Later commits change only
documents.

Closed in this release: both revisions signed off at their targets, the
outline locked as the die area goal, the planned size corrected to 39,000
cells, the runs across the channel count wrap, through a full-length burst and
at the worst lag case, the ECO's whole supply grid held equal to the base, and
the hand-off views of both revisions (LEF, Liberty at three corners, SDC of both
modes, pin orders) kept in [handoff/](handoff) and held equal to the built ones
by every whole run. What stays open is listed under Known weaknesses.

The RTL was frozen at commit e79df2c. One change followed, at commit 0006e77,
for a fault that a testbench run found: a register write raised just after a
short core reset could be refused by the register port and still carried out by
the core. The core now shows its reset to the port until 16 core cycles after
the release. Both revisions were then built and signed off again. The outline,
computed from the frozen netlist for 52% utilization of the L-shaped core, is
2,141.28 x 1,338.12 um with a notch of 856.32 x 601.02 um, which gives a die of
2,865,290 um2 as a bounding box and 2,350,624 um2 as drawn.

### Base revision

| target | specification | measured |
|---|---|---|
| placed cells | about 32,000 (estimate), planned 39,000 | 38,860 with the trees and repairs, TAPS 6 |
| TAPS | 6 to 10 | 6, the smallest value |
| utilization of the L-shaped core | 52% at the floorplan | 51.8% at synthesis, 55.6% routed |
| die area | at most 2,865,290 um2 | 2,865,290 um2 |
| core_clk setup, slow, 5% OCV, 225 ps | at least 0 | +0.624 ns |
| setup in shift, slow | at least 0 | +5.85 ns |
| hold, fast and slow, 40 ps | at least 0 | +0.104 ns fast, +0.308 ns slow |
| maximum transition | 1.2 ns | 1.08 ns |
| static IR drop per rail | 3% | 0.041% (VDD), 0.044% (VSS) |
| hold buffers | at most 6% of cell area | 3.06% (2,151 cells), own check |
| throughput, cycles per 1000 outputs | at most 1000 | 1000 (`+test=workload`) |
| grant switch, idle cycles | at most 16 | 10 (`+test=workload`) |
| coverage, lines and branches | at least 90% | 99.7% and 99.0% |
| mutants caught, all and control | at least 85% and 70% | 100% (30 of 30) and 100% (20 of 20) |
| DRC and LVS | no marker | none |

The requirements estimated about 32,000 placed cells. The design places at
38,860 because the library's fanout limit of 8 binds every net: the scan enable
tree, placement repair and the clock trees add about 7,700 buffers to the 28,783
cells that synthesis leaves after repair, and hold repair adds 2,151. The
plan's section Sizes and margins corrects the planned size to 39,000 with that
breakdown, at TAPS 6, the smallest allowed value. Neither the function nor the
fanout limit changed.

### ECO revision

A script on the routed base database (`eco/eco.tcl`, `make eco-gds`) repairs it
against 60 ps of hold uncertainty and a transition limit of 0.8 ns. Its own
sign-off configuration has the base layout as the start of its frozen table,
and its limits file repeats the locked base limits with those two changes,
because the sign-off command lets no included limits file override another.

| ECO target | specification | measured |
|---|---|---|
| maximum transition | 0.8 ns | 0.717 ns (base layout: 1.08 ns) |
| hold, fast, 60 ps | at least 0 | +0.084 ns |
| setup, slow, budgets unchanged | at least 0 | +0.639 ns |
| hold buffers | under 8% of cell area | 3.18% (2,263 cells), own check |
| instances moved | at most 3% | 7 of 38,860 |
| frozen RTL, clock tree, pins, outline, TopMetal1 | unchanged | unchanged (sign-off) |
| frozen Metal1 rails, Metal5 straps and vias | unchanged | unchanged (own grid check) |
| equivalence with the base RTL | proved | proved, in sign-off and `make equiv-eco` |

## Known weaknesses

- A COEF or TABLE write that the core took just before a core reset can still
  land in its SRAM while the register port answers it with `csr_err`.
- PREAMBLE and THRESHOLD are read live by the estimator, so a write while
  grants are in flight changes the estimate under way.
- The late, ready, overrun and silent-channel decisions come up to 4 cycles
  after their condition first holds, because one checker serves the four
  channels in turn.
- The lag budget for the estimator and the resampler on one buffer
  (*utr plan*, section Lag budget) covers sharing on the burst's own estimate.
  With all four estimates sharing their buffers in the worst alignment it was
  only bounded, at 247 samples against the limit of 248, and no test reaches
  that case.
- The overrun part of `+test=lag` sits one or two samples past the limit, so a
  change of a few cycles in the read port's timing would change its outcome,
  and its first part is a constructed arrangement that reaches 30 of the
  budget's 75 shared cycles.
- The count wrap run reaches the wrap after a pre-roll in which the channels
  deliver a sample on every sample_clk edge before TIME is written, which the
  specification allows, instead of 6.4 ms at the nominal rate.
- With the seed 2 draw, two mutants survive the testbench: a stuck-at-0 on
  bit 14 of the NCO's remaining-output count where it feeds the hold of a
  burst's last beat, and a stuck read-done flag in the coefficient unit's
  second macro. The full-burst run takes the count through that value, and a
  cycle-by-cycle comparison of every output port over all twelve runs found no
  difference for either; the reasoning in [tb/README.rst](tb/README.rst) that
  neither can reach a port is an argument and not a proof. The default draw,
  which the sign-off runs, catches every mutant.
- The testbench does not cover scan_en or TAPS other than 6 (see
  [tb/README.rst](tb/README.rst)). TAPS 9 and 10 are compared with the model in
  the TAPS test only.
- Not run: the kit's stricter antenna deck on the GDS and the density rules
  (the partition has no metal fill). The shift mode was not searched for
  crossings, and the reset crossing from core_rst_n is listed with a reason,
  not verified. In the sign-off's comparison with the RTL, 212 of 19,542
  compare points rest on random cycles.

## Running it

The test command, which CI runs, is:

    make ci

It runs the sign-off command on the function checks (lock, design, bench,
coverage, mutants), the reference model's self-checks, the TAPS test against
the model, synthesis and the flow through global placement, the equivalence
check of that netlist against the RTL (`make equiv`), the sign-off command's
early check on the placed design, the floorplan and scan check, and the
project's own checks that need no routed layout (reset check on the RTL and
the synthesized netlist, scan shift, hold buffers and utilization of the
placed design). Each step is timed, and the run ends with a line such as
`12 passed, 0 failed`. From a clean clone of commit 215e81a, `.ci/run` with an
empty HOME passed in 4 minutes 28 seconds.

`make signoff` rebuilds every result from a clean checkout: both revisions to
GDS, their hand-off views, the whole sign-off of each at the release bars, the
project's own checks on both layouts and the ECO's equivalence proof. It runs
outside CI and took 24 minutes on eight threads for release 1.0. The DRC deck
alone took from 9 to 65 minutes a run on the same layout, as the machine's
other load changed, so allow up to two and a half hours.

Other targets: `make synth`, `make place` (detailed placement, the default),
`make place-report` (timing, counts and the picture), `make check-layout`,
`make gds`, `make route-report`, `make handoff` (base views, pin orders and
abstract in `build/handoff`), `make eco-gds`, `make handoff-eco`, `make views`
(copies the kept views to `handoff/`), `make clock-report`, `make eco-trace`,
`make checks` and `make checks-eco`. Results go to `build/`, which you should make a link to
a folder outside the checkout.

## Tools

The project needs the installed sign-off command `signoff`, OpenROAD and
OpenROAD-flow-scripts with the ihp-sg13g2 platform, the IHP SG13G2 PDK in
`$PDK_ROOT`, Verilator, Python 3 and GNU make. The tools for synthesis, place
and route, simulation and equivalence, their versions and which step each one
runs are listed in [tools/README.rst](tools/README.rst).

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file, top `utr` |
| tb/ | the self-checking top-level testbench |
| model/ | the reference model and the generator of test cases |
| tests/ | test cases, the TAPS test and the project's own checks |
| constraints/ | the SDC for the functional and scan shift modes |
| flow/ | floorplan, power grid, scan, placement and check scripts |
| eco/ | the ECO script and its hold path report |
| handoff/ | hand-off views kept for the top: LEF, Liberty, SDC, pin orders |
| tools/ | everything that names the team's tools |
| signoff/ | the sign-off configuration, the locked limits and the open items |
| doc/ | specification, review table and integration notes |
| runs/ | the table of runs and a record of each run that decided something |
