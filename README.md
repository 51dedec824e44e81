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

## Status

The base revision is **signed off**: the whole sign-off run on the routed
layout ended with `SIGNOFF PASS` in both modes at all three corners (see
[runs/signoff.rst](runs/signoff.rst)), and the project's own checks pass on the
final netlist and layout. [signoff/pending](signoff/pending) holds no row.

The RTL is frozen at commit e79df2c. Later RTL changes need a reason from a
report, a review or a failing test. The outline, computed from the frozen
netlist for 52% utilization of the L-shaped core, is 2,141.28 x 1,338.12 um
with a notch of 856.32 x 601.02 um, which gives a die of 2,865,290 um2 as a
bounding box and 2,350,624 um2 as drawn.

The ECO revision for the outdoor stepping (utr_eco) is **signed off** too. A
script on the routed base database (`eco/eco.tcl`, `make eco-gds`) repairs it
against 60 ps of hold uncertainty and a transition limit of 0.8 ns, and its own
sign-off configuration, with the base layout as the start of its frozen table,
ended with `SIGNOFF PASS` (see [runs/eco.rst](runs/eco.rst)). Its limits file
repeats the locked base limits with those two changes, because the sign-off
command lets no included limits file override another.

| ECO target | specification | measured | run |
|---|---|---|---|
| maximum transition | 0.8 ns | 0.694 ns (base layout: 1.155 ns, 66 pins over) | ECO whole sign-off |
| hold, fast, 60 ps | at least 0 | +0.047 ns | ECO whole sign-off |
| setup, slow, budgets unchanged | at least 0 | +0.671 ns | ECO whole sign-off |
| hold buffers | under 8% of cell area | 2.35% (1,637 cells) | own check on the ECO layout |
| instances moved | at most 3% | 2 of 38,053 | ECO whole sign-off (frozen) |
| frozen RTL, clock tree, pins, outline, grid top straps | unchanged | unchanged | ECO whole sign-off (frozen) |
| equivalence with the base RTL | proved | proved | ECO whole sign-off and `make equiv-eco` |

| target | specification | measured | run |
|---|---|---|---|
| placed cells | about 32,000 (estimate), planned 38,000 | 38,053 with the trees and repairs, TAPS 6 | own check on the final layout |
| TAPS | 6 to 10 | 6, the value nearest 32,000 placed cells | placement at TAPS 8 (36,521 cells) and 6 |
| utilization of the L-shaped core | 52% at the floorplan | 51.8% at synthesis, 55.2% routed | hold also on extracted wires |
| core_clk setup, slow, 5% OCV, 225 ps | at least 0 | +0.663 ns | whole sign-off |
| setup in shift, slow | at least 0 | +1.78 ns | whole sign-off |
| hold, fast and slow, 40 ps | at least 0 | +0.099 ns fast, +0.249 ns slow | whole sign-off |
| maximum transition | 1.2 ns | 1.155 ns | whole sign-off |
| static IR drop per rail | 3% | 0.053% (VDD), 0.038% (VSS) | whole sign-off |
| hold buffers | at most 6% of cell area | 2.25% (1,555 cells) | own check on the final layout |
| throughput, cycles per 1000 outputs | at most 1000 | 1000 | bench run `+test=workload` |
| grant switch, idle cycles | at most 16 | 10 | bench run `+test=workload` |
| coverage, lines and branches | at least 90% | 99.7% and 99.0% | whole sign-off |
| DRC and LVS | no marker | none | whole sign-off |

Figures are from the base layout built at commit 42da9de and the ECO layout
built at commit ff22307 (the base layout did not change between them), the two
whole sign-off runs recorded in [runs/signoff.csv](runs/signoff.csv) and the
runs named in the tables. The requirements estimated about 32,000 placed cells. The design places at
38,053 because the library's fanout limit of 8 binds every net: the scan enable
tree, placement repair and the clock trees add about 7,500 buffers to the 28,720
cells that synthesis leaves after repair, and hold repair adds 1,555. The plan's
section Sizes and margins corrects the planned size to 38,000 with that
breakdown, at TAPS 6, the smallest allowed value.

## Known weaknesses

- A COEF or TABLE write that the core took just before a core reset can still
  land in its SRAM while the register port answers it with `csr_err`.
- PREAMBLE and THRESHOLD are read live by the estimator, so a write while
  grants are in flight changes the estimate under way.
- The late, ready, overrun and silent-channel decisions come up to 4 cycles
  after their condition first holds, because one checker serves the four
  channels in turn.
- The lag budget was not worked through for the case in which the resampler
  and the estimator read the same channel's buffer in one slice.
- With the seed 2 draw, two mutants survive the testbench: a stuck-at-0 on
  bit 14 of the NCO's remaining-output count where it feeds the hold of a
  burst's last beat, and a stuck read-done flag in the coefficient unit's
  second macro. Neither changes what the ports show, by the reasoning in
  [tb/README.rst](tb/README.rst), which is an argument and not a proof, so no
  test targets them. The default draw, which the sign-off runs, catches every
  mutant.
- The testbench does not cover scan_en, the 16-bit wrap of a channel count,
  bursts of the full 32,640 outputs or TAPS other than 6 (see
  [tb/README.rst](tb/README.rst)). TAPS 9 and 10 are compared with the model
  in the TAPS test only.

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
`12 passed, 0 failed`. From a clean clone of commit 4d01e2d, `.ci/run` with an
empty HOME passed in 3 minutes 47 seconds.

`make signoff` rebuilds every result from a clean checkout: both revisions to
GDS, their hand-off views, the whole sign-off of each, the project's own checks
on both layouts and the ECO's equivalence proof. It runs outside CI and takes
about two and a half hours on eight threads, most of it in the two DRC runs.

Other targets: `make synth`, `make place` (detailed placement, the default),
`make place-report` (timing, counts and the picture), `make check-layout`,
`make gds`, `make route-report`, `make handoff` (base views, pin orders and
abstract in `build/handoff`), `make eco-gds`, `make handoff-eco`, `make checks`
and `make checks-eco`. Results go to `build/`, which you should make a link to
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
| tools/ | everything that names the team's tools |
| signoff/ | the sign-off configuration, the locked limits and the open items |
| doc/ | specification, review table and integration notes |
| runs/ | the table of runs and a record of each run that decided something |
